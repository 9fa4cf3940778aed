# CHANNEL GATES
# The eight channel gates stand together at the centre of the channels'
# registers, where the trunk from clk_i meets the channels. Each gated branch
# then starts at the same point as the ungated restorers' branch, and the tree
# balances the nine branches from there. The tree builder moves and copies
# clock gates unless they are fixed.
set block [ord::get_db_block]

set gates {}
set sum_x 0
set sum_y 0
set sinks 0
foreach inst [$block getInsts] {
    if {![string match {g_lane*} [$inst getName]]} {
        continue
    }
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        if {[string match {g_lane*.u_gate.u_cell} [$inst getName]]} {
            lappend gates $inst
        }
    } elseif {[[$inst getMaster] isSequential]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
    }
}
if {[llength $gates] != 8} {
    error "expected eight channel gates, found [llength $gates]"
}

set width [[[lindex $gates 0] getMaster] getWidth]
set x [expr {$sum_x / $sinks - 4 * $width}]
set y [expr {$sum_y / $sinks}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    $gate setLocation $x $y
    set x [expr {$x + $width}]
}
detailed_placement

# RESTORER AND SAMPLE GATES
# Each lane's restorer and sample gates, low and high bits, stand at the
# centre of the registers that they clock, so that their branches are short.
set base_gates {}
foreach inst [$block getInsts] {
    foreach pattern {g_lane*.u_base_gate.u_cell g_lane*.u_base_high_gate.u_cell
                     g_lane*.u_adc_gate.u_cell g_lane*.u_adc_high_gate.u_cell} {
        if {[string match $pattern [$inst getName]]} {
            lappend base_gates $inst
        }
    }
}
if {[llength $base_gates] != 32} {
    error "expected sixteen restorer and sixteen sample gates, found [llength $base_gates]"
}
foreach gate $base_gates {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        error "restorer gate [$gate getName] clocks nothing"
    }
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
detailed_placement

foreach gate [concat $gates $base_gates] {
    $gate setPlacementStatus FIRM
    set_dont_touch [get_cells [$gate getName]]
}
puts "placed [llength $gates] channel gates at the centre of $sinks channel registers and [llength $base_gates] restorer and sample gates at their registers"
