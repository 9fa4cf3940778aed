foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}

proc missing_from {names others} {
    lmap name $names { if {$name in $others} continue; set name }
}

# PINS
# Each block's LEF and every Liberty view of it must name the same signal
# pins, bit by bit.
set out [open $::env(HANDOFF_RESULT) w]
foreach lib $::env(HANDOFF_LIBS) {
    set library [file rootname [file tail $lib]]
    set name [regsub {_(slow|typ|fast)$} $library {}]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        puts $out "missing_lef $name"
        continue
    }
    set lef_pins {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$term getName]
        }
    }
    if {[get_lib_cells -quiet $library/$name] eq ""} {
        puts $out "missing_cell $library $name"
        continue
    }
    set ports {}
    foreach port [get_lib_pins -quiet $library/$name/*] {
        if {[get_property $port direction] in {input output bidirect}} {
            lappend ports [get_property $port name]
        }
    }
    set lib_pins [lmap port $ports { if {[lsearch -glob $ports "$port\\\[*"] >= 0} continue; set port }]
    puts $out "view $library $name lef_pins [llength $lef_pins] liberty_pins [llength $lib_pins]"
    foreach pin [lsort [missing_from $lef_pins $lib_pins]] {
        puts $out "only_lef $library $pin"
    }
    foreach pin [lsort [missing_from $lib_pins $lef_pins]] {
        puts $out "only_liberty $library $pin"
    }
}
# EDGE
# The top's outline, pins and supply shapes as the chip sees them in its LEF.
set top [[ord::get_db] findMaster hag]
if {$top eq "NULL"} {
    puts $out "missing_lef hag"
} else {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts $out "outline [expr {[$top getWidth] / double($dbu)}] [expr {[$top getHeight] / double($dbu)}]"
    foreach term [$top getMTerms] {
        set kind [expr {[$term getSigType] in {POWER GROUND} ? "supply" : "pin"}]
        foreach mpin [$term getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} {
                    continue
                }
                set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
                puts $out "$kind [$term getName] [$layer getName] $corners"
            }
        }
    }
}
puts $out "end"
close $out
