# CUT RESISTANCE
# The platform's wire values, which every step of the flow sources, leave
# 2 ohm a cut in the database. Extraction takes each cut layer's resistance
# from the technology LEF instead, as sign-off does.
set layer ""
set file [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
foreach line [split [read $file] \n] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^END\s} $line]} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {[$tech_layer getType] eq "CUT"} {
            $tech_layer setResistance $ohms
        }
    }
}
close $file
