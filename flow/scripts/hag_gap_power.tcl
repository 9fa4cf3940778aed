# GRID IN THE PARTITION CHANNELS
# The top's TopMetal1 stripes stand 77.52 um apart and none falls into the
# 9.6 um channels between the partitions. Without them the ADC rows under the
# partitions and the TopMetal2 straps over the partitions meet the rest of
# the grid only through the chip's own grid. One VDD and one VSS stripe run
# up each channel, from the core's bottom edge to the first strap of their
# net above the partitions' halo, with a via to every whole strap of their
# net that they cross and to the ADC rows' rails. No signal runs in these
# channels, and the stripes keep 1.7 um from the partitions' edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set stripe_layer [$tech findLayer TopMetal1]
set strap_layer [$tech findLayer TopMetal2]
set width [expr {round(2.2 * $dbu)}]
set pair [expr {round(4.0 * $dbu)}]
set strap_width [expr {round(4.8 * $dbu)}]
set halo [expr {round($::env(HAG_PART_HALO) * $dbu)}]

# The vias that the grid generator used from a TopMetal1 stripe to a
# TopMetal2 strap and down to a Metal1 rail.
set strap_via ""
set rail_vias {}
foreach via [$block getVias] {
    set name [$via getName]
    if {[string match {via6_7_2200_4800_*} $name]} {
        set strap_via $via
    }
    for {set level 1} {$level <= 5} {incr level} {
        if {[string match "via${level}_[expr {$level + 1}]_2200_440_*" $name]} {
            dict set rail_vias $level $via
        }
    }
}
if {$strap_via eq "" || [dict size $rail_vias] != 5} {
    error "gap power: the grid's vias from TopMetal1 to TopMetal2 and to Metal1 are not all in the database"
}

set parts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PART_MACRO)} {
        lappend parts [list [[$inst getBBox] xMin] $inst]
    }
}
if {[llength $parts] != 4} {
    error "gap power: expected four partitions, found [llength $parts]"
}
set parts [lmap entry [lsort -integer -index 0 $parts] {lindex $entry 1}]
set part_top [expr {[[[lindex $parts 0] getBBox] yMax] + $halo}]
set part_bottom [[[lindex $parts 0] getBBox] yMin]
set bottom [[$block getCoreArea] yMin]
set rail_layer [$tech findLayer Metal1]

# Horizontal shapes of a net on a layer, as {y_min y_max} pairs.
proc runs_of {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
                lappend found [list [$box yMin] [$box yMax]]
            }
        }
    }
    return [lsort -integer -index 0 -unique $found]
}

foreach left [lrange $parts 0 end-1] right [lrange $parts 1 end] {
    set centre [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
    foreach name {VDD VSS} side {-1 1} {
        set net [$block findNet $name]
        set x [expr {$centre + $side * $pair / 2}]
        set runs [runs_of $net $strap_layer]
        set top ""
        foreach run $runs {
            if {[lindex $run 0] > $part_top} {
                set top [lindex $run 1]
                break
            }
        }
        if {$top eq ""} {
            error "gap power: no $name strap above the partitions"
        }
        set swire [lindex [$net getSWires] 0]
        odb::dbSBox_create $swire $stripe_layer [expr {$x - $width / 2}] $bottom [expr {$x + $width / 2}] $top STRIPE
        set vias 0
        foreach run $runs {
            lassign $run low high
            if {$low >= $bottom && $high <= $top && $high - $low >= $strap_width} {
                odb::dbSBox_create $swire $strap_via $x [expr {($low + $high) / 2}] STRIPE
                incr vias
            }
        }

        # The ADC rows' rails under the partitions join the stripe through a
        # stack of the grid's vias, since their strap is cut short at the
        # core's edge.
        set stacks 0
        foreach rail [runs_of $net $rail_layer] {
            lassign $rail low high
            if {$low >= $bottom && $high <= $part_bottom} {
                dict for {level via} $rail_vias {
                    odb::dbSBox_create $swire $via $x [expr {($low + $high) / 2}] STRIPE
                }
                incr stacks
            }
        }
        puts [format "gap power: %s stripe at x %.2f um from %.2f to %.2f um, %d strap vias, %d rail stacks" \
            $name [expr {double($x) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] $vias $stacks]
    }
}

# Both nets must now be in one piece.
foreach name {VDD VSS} {
    check_power_grid -net $name
}
