set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc microns {dbu value} {
    format %.2f [expr {double($value) / $dbu}]
}

# SOUTH EDGE
# Each lane's samples enter under the eighth of the core that its channel
# will take, lane 0 to the west.
set lanes 8
set lane_width [expr {double([$core dx]) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set bits {}
    for {set bit 0} {$bit < 10} {incr bit} {
        lappend bits "adc_i\[[expr {10 * $lane + $bit}]\]"
    }
    set start [expr {[$core xMin] + $lane * $lane_width}]
    set_io_pin_constraint -pin_names $bits \
        -region bottom:[microns $dbu $start]-[microns $dbu [expr {$start + $lane_width}]]
}

# NORTH EDGE
# The FIFO macros take the north edge from the west core edge, so the pins
# share the stretch above the corridor. Groups run from the FIFO side
# eastwards: the hit stream next to the FIFO channel's mouth, then the
# register bus, clock and reset, time and offset, and scan.
set master [[ord::get_db] findMaster $::env(FIFO_MACRO)]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set start [expr {[$core xMin] + [$master getWidth] + $halo}]
set span [expr {double([$core xMax] - $start)}]

set groups [list \
    [ports_matching $block {hit_*}] \
    [ports_matching $block {cfg_*}] \
    [ports_matching $block {clk_i rst_ni rst_done_o}] \
    [ports_matching $block {time_i* thr_offset_i*}] \
    [ports_matching $block {scan_* test_mode_i}]]
set total 0
foreach group $groups {
    incr total [llength $group]
}
foreach group $groups {
    set width [expr {$span * [llength $group] / $total}]
    set_io_pin_constraint -pin_names $group \
        -region top:[microns $dbu $start]-[microns $dbu [expr {$start + $width}]]
    set start [expr {$start + $width}]
}
