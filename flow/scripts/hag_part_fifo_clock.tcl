# FIFO CLOCKS
# The macros' 6.56 ns read leaves too little of the period for the read
# registers at the pins, so both macros are clocked FIFO_CLOCK_ADVANCE ahead
# of the registers' mean latency. Their inputs gain that time for their hold
# times of up to 1 ns, and lose it for setup times that are negative. One
# buffer in the FIFO channel drives the four clock pins, fed from the tree
# net whose arrival fits best.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

set fifo {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(FIFO_MACRO)} {
        lappend fifo $inst
    }
}

# Mean latency of the registers
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > 0 && $arrival < 1e10} {
        set sum [expr {$sum + $arrival}]
        incr count
    }
}
set mean [expr {$sum / $count}]
set target [expr {$mean - $::env(FIFO_CLOCK_ADVANCE)}]

# Clock pins and their centre
# The macros stay sinks while the tree is built, which keeps its trunk as
# short as with them. Their pins now leave the tree, and the buffers that
# drove only them go too.
set pins {}
set x 0
set y 0
foreach inst $fifo {
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        lappend pins $iterm
        set box [$iterm getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
        set net [$iterm getNet]
        $iterm disconnect
        while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set driver [[lindex [$net getITerms] 0] getInst]
            set next NULL
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    set next [$input getNet]
                }
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $next
        }
    }
}
set x [expr {$x / [llength $pins]}]
set y [expr {$y / [llength $pins]}]

# Tree nets with room for one more load, each priced by how far its arrival
# plus the buffer and its wire lies from the target. The first pick takes
# 0.15 ns for those, and later picks the error of the one before.
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        continue
    }
    set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    if {$arrival eq "" || $arrival < 0 || $arrival > 1e10} {
        continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {double(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / $dbu}]
    lappend candidates [list $net $arrival $distance]
}
if {[llength $candidates] == 0} {
    error "no clock net can feed the FIFO clock buffer"
}

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] fifo_clock_buffer]
set clock [odb::dbNet_create $block fifo_clock]
$clock setSigType CLOCK
[$buffer findITerm X] connect $clock
foreach iterm $pins {
    $iterm connect $clock
}
$buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
$buffer setPlacementStatus PLACED
global_connect
detailed_placement

proc fifo_clock_arrival {pins} {
    set worst 0.0
    foreach iterm $pins {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set worst [expr {max($worst, [get_property [get_pins $name] arrival_max_rise])}]
    }
    return $worst
}

set extra 0.15
set tried {}
set closest ""
for {set pick 0} {$pick < 4} {incr pick} {
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
        lassign $candidate net arrival distance
        set cost [expr {abs($arrival + $extra - $target) + $distance / 2000.0}]
        if {[$net getName] ni $tried && $cost < $best_cost} {
            lassign $candidate best best_arrival
            set best_cost $cost
        }
    }
    lappend tried [$best getName]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    set reached [fifo_clock_arrival $pins]
    puts [format "fifo clock: fed from %s at %.3f ns reaches %.3f ns, target %.3f ns" \
        [$best getName] $best_arrival $reached $target]
    if {$closest eq "" || abs($reached - $target) < abs($closest_reached - $target)} {
        set closest $best
        set closest_reached $reached
    }
    if {abs($reached - $target) < 0.06} {
        break
    }
    set extra [expr {$reached - $best_arrival}]
}
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $closest
estimate_parasitics -placement
set reached [fifo_clock_arrival $pins]
set_dont_touch [get_cells fifo_clock_buffer]
puts [format "fifo clock: registers' mean latency %.3f ns, macros at %.3f ns" $mean $reached]

source [file join [file dirname [info script]] post_cts.tcl]
