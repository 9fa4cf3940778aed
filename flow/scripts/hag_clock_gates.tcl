# PLANNED GATES
# Every gate of the RTL (hag_clock_gate) moves to the centre of the
# registers that it clocks and is fixed there. The tree then reaches each
# gate from its trunk and builds the gated branch below it, balanced against
# the ungated registers. The tree builder moves and copies clock gates
# unless they are fixed; the gates that synthesis added stay free.
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match {*u_*gate.u_cell} [$inst getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] != 113} {
    error "expected 113 planned clock gates, found [llength $gates]"
}

set width [[[lindex $gates 0] getMaster] getWidth]
set moved 0
foreach gate $gates {
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr sinks
        }
    }
    if {$sinks == 0} {
        error "clock gate [$gate getName] clocks nothing"
    }
    $gate setLocation [expr {$sum_x / $sinks - $width / 2}] [expr {$sum_y / $sinks}]
    incr moved
}
detailed_placement

foreach gate $gates {
    $gate setPlacementStatus FIRM
    set_dont_touch [get_cells [$gate getName]]
}
puts "placed $moved planned clock gates at the centre of their registers"
