# CLOCK SCHEDULE
# The tree balances every register, gate, bank and partition pin (the
# partitions by the insertion delay in their views). Two clocks then move
# on purpose: each bank's clock by its read and write slack, and axi_clk to
# the registers of clk, since the handshake between them is timed as
# synchronous.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(HAG_SDC)
estimate_parasitics -placement

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc worst_slack {paths} {
    set worst 1e9
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > 0 && $arrival < 1e10} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# A clock pin leaves the tree, and the buffers that drove it alone go too.
proc detach_clock_pin {iterm} {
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

# Whether a clock net carries clk_i itself: its way up to the port passes
# no gate and an even number of inverters.
proc plain_clock {net} {
    set inverters 0
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_i" && $inverters % 2 == 0}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match {sg13g2_inv_*} $master]} {
            incr inverters
        } elseif {![string match {sg13g2_buf_*} $master]} {
            return 0
        }
        set net NULL
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
        if {$net eq "NULL"} {
            return 0
        }
    }
}

# Tree nets of clk_i with room for one more load, as {net arrival x y}.
proc tree_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8 || [string match bank_clock_* [$net getName]]
            || ![plain_clock $net]} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        set arrival [get_property [pin_of $driver] arrival_max_rise]
        if {$arrival eq "" || $arrival < 0 || $arrival > 1e10} {
            continue
        }
        set box [[$driver getInst] getBBox]
        lappend found [list $net $arrival [$box xCenter] [$box yCenter]]
    }
    return $found
}

# BANK CLOCKS
# A bank's read data leaves 5.2 ns after its clock at the slow corner and
# crosses the four-bank select to the group's read-data register, while its
# address, enables and write data come from the grant registers in the
# central column. Each bank is clocked from a buffer of its own beside its
# clock pin, earlier or later than the tree's registers by half the
# difference between the two slacks, within BANK_CLOCK_EARLIEST and
# BANK_CLOCK_LATEST. The buffer's input is the tree net that brings the pin
# nearest to that time.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BANK_MACRO)} {
        lappend banks $inst
    }
}

set targets {}
foreach bank $banks {
    set name [$bank getName]
    set clock_pin [get_pins $name/A_CLK]
    set read [worst_slack [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]]
    set write [worst_slack [find_timing_paths -to [get_pins $name/A_*] -path_delay max -group_path_count 1]]
    set shift [expr {($write - $read) / 2.0}]
    set shift [expr {min(max($shift, -$::env(BANK_CLOCK_LATEST)), $::env(BANK_CLOCK_EARLIEST))}]
    set at [get_property $clock_pin arrival_max_rise]
    lappend targets [list $bank [expr {$at - $shift}]]
    puts [format "bank clock: %s read %.3f ns, write %.3f ns, at %.3f ns, moved %.3f ns earlier" \
        $name $read $write $at $shift]
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set index 0
foreach entry $targets {
    lassign $entry bank target
    set iterm [$bank findITerm A_CLK]
    set box [$iterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    detach_clock_pin $iterm

    set buffer [odb::dbInst_create $block $buffer_master bank_clock_buffer_$index]
    set net [odb::dbNet_create $block bank_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    global_connect
    detailed_placement
    lassign [$buffer getLocation] x y

    # The first pick allows 0.15 ns for buffer and wire, later picks the
    # error of the one before; eight picks at most.
    set candidates [tree_nets]
    set extra 0.15
    set tried {}
    set closest ""
    for {set pick 0} {$pick < 8} {incr pick} {
        set best ""
        set best_cost 1e9
        foreach candidate $candidates {
            lassign $candidate net arrival net_x net_y
            set distance [expr {double(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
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
        set reached [get_property [pin_of $iterm] arrival_max_rise]
        if {$closest eq "" || abs($reached - $target) < abs($closest_reached - $target)} {
            set closest $best
            set closest_reached $reached
        }
        if {abs($reached - $target) < 0.05} {
            break
        }
        set extra [expr {$reached - $best_arrival}]
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $closest
    set_dont_touch [get_cells bank_clock_buffer_$index]
    puts [format "bank clock: %s fed from %s, target %.3f ns, reached %.3f ns" \
        [$bank getName] [$closest getName] $target $closest_reached]
    incr index
}
estimate_parasitics -placement

# AXI CLOCK
# clk_axi_i and clk_i stand side by side on the north edge, but axi_clk's
# 86 registers need a far smaller tree. Buffers go in after the port, one at
# a time, until its registers' mean arrival is within AXI_CLOCK_TOLERANCE of
# that of clk's registers.
set registers [mean_arrival clk]
set port [[$block findBTerm clk_axi_i] getBBox]
set location [list [expr {double([$port xCenter]) / $dbu}] [expr {double([$port yMin]) / $dbu - 10.0}]]
set count 0
while {[set gap [expr {$registers - [mean_arrival axi_clk]}]] > $::env(AXI_CLOCK_TOLERANCE)} {
    if {$count >= 40} {
        error [format "axi_clk stays %.3f ns ahead of clk after %d buffers" $gap $count]
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets clk_axi_i] -location $location \
        -buffer_name axi_clock_delay -net_name axi_clock_delay]
    incr count
    detailed_placement
    estimate_parasitics -placement
}
foreach inst [$block getInsts] {
    if {[string match axi_clock_delay* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
puts [format "axi clock: %d buffers after the port, clk registers at %.3f ns, axi_clk registers at %.3f ns" \
    $count $registers [mean_arrival axi_clk]]

source [file join [file dirname [info script]] post_cts.tcl]
