# PARTITION DIODES
# The partitions' abstracts give the router only their pins, so nets across
# their edges can break the antenna rule in the GDS while the router's own
# check passes. An sg13g2_antennanp goes beside every partition input and
# beside every gate input that a partition output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block diode net x y} {
    global diode_count
    set inst [odb::dbInst_create $block $diode "part_diode_$diode_count"]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr diode_count
}

set ::diode_count 0
set inputs 0
set gates 0
foreach part [$block getInsts] {
    if {[[$part getMaster] getName] ne $::env(PART_MACRO)} {
        continue
    }
    foreach iterm [$part getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $block $diode $net [$box xCenter] [$box yCenter]
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
                    continue
                }
                lassign [$inst getLocation] x y
                add_diode $block $diode $net $x $y
                incr gates
            }
        }
    }
}
global_connect
detailed_placement
puts "placed $::diode_count partition diodes: $inputs at partition inputs, $gates at gates behind partition outputs"
