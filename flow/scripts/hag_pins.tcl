set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
    return [lsort -dictionary $names]
}

proc microns {dbu value} {
    format %.3f [expr {double($value) / $dbu}]
}

# The blocks are placed in the next step, so the edges are found from the
# masters and the strip heights. The ADC ports are placed with the
# partitions, in flow/scripts/hag_macros.tcl.
set core [$block getCoreArea]
set part_master [[ord::get_db] findMaster $::env(PART_MACRO)]
set bank_master [[ord::get_db] findMaster $::env(BANK_MACRO)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# WEST EDGE
# The time enters just over the partitions, at the head of its pipeline,
# which runs east through the strip.
set strip_low [expr {[$core yMin] + $::env(HAG_ADC_ROWS) * $row_height + [$part_master getHeight] \
    + round($::env(HAG_PART_HALO) * $dbu)}]
set strip_high [expr {$strip_low + round(min($::env(HAG_STRIP), 120.0) * $dbu)}]
set_io_pin_constraint -pin_names [ports_matching $block {time_i* time_slice_i}] \
    -region left:[microns $dbu $strip_low]-[microns $dbu $strip_high]
set_io_pin_constraint -group -order -pin_names [concat [ports_matching $block {time_i*}] time_slice_i]

# NORTH EDGE
# The central column meets the north edge between the bank blocks. From
# west to east: AXI, clocks and resets in the middle, readout, then test.
set west [expr {[$core xMin] + 2 * [$bank_master getWidth]}]
set east [expr {[$core xMax] - 2 * [$bank_master getWidth]}]
set inset [expr {round(5 * $dbu)}]
set start [expr {$west + $inset}]
set span [expr {double($east - $west - 2 * $inset)}]

set groups [list \
    [ports_matching $block {axi_*}] \
    [ports_matching $block {clk_i clk_axi_i rst_ni rst_axi_ni}] \
    [ports_matching $block {ro_*}] \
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
