# SCAN CHAINS
# The top's chains start at scan_in_i[SCAN_FIRST_CHAIN]. Each clock tree gets
# chains of its own, in proportion to its flops, so that no chain crosses
# between clk and axi_clk. Within a tree the flops are grouped by the clock
# gate that feeds them, the groups are ordered along a serpentine over bands
# of rows by their centres, and so are the flops inside each group. The
# order is then cut into chains of equal length.
#
# A shift path from one flop to the next has no logic, so its hold margin is
# the skew between the two clock pins. Flops of one gate share a branch down
# to the leaves, while flops of two gates part near the root and differ by
# the derates on the whole branch below (run 016: 2,343 of 2,347 padded scan
# links crossed gates and took 3,667 hold buffers).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(20.0 * $dbu)}]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set first $::env(SCAN_FIRST_CHAIN)
set chains $::env(SCAN_CHAINS)

# The clock port behind a clock pin, through buffers and clock gates.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# The clock gate or port that drives a clock pin, through buffers.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return [$inst getName]
        }
    }
    return ""
}

# A flop has a reset when its RESET_B is driven by logic, not by a tie cell.
# Each chain ends on such a flop, so that scan_out_o is known after reset in
# func mode: a chain that ended on data without reset would show its
# unknown power-up value on the port. Reset synchronisers' stages are left
# out, since a chain may not end on a synchroniser.
proc has_reset {inst} {
    if {[string match {u_rst*} [$inst getName]]} {
        return 0
    }
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match {sg13g2_tie*} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc serpentine {x y band} {
    set row [expr {$y / $band}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# FLOPS BY CLOCK AND GATE
set trees {}
set groups {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    set source [clock_source [$inst findITerm CLK]]
    if {$port eq "" || $source eq ""} {
        error "scan: no clock port found behind [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend groups $port,$source [list {*}[serpentine $x $y $band] $inst $x $y]
    if {![dict exists $trees $port]} {
        dict set trees $port {}
    }
}

# Each group takes the place of its centre, and its flops follow in their
# own serpentine order.
dict for {key members} $groups {
    set port [lindex [split $key ,] 0]
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 3]
        incr sum_y [lindex $member 4]
    }
    set count [llength $members]
    set centre [serpentine [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band]
    set inside [lmap member [lsort -integer -index 0 [lsort -integer -index 1 $members]] {lindex $member 2}]
    dict lappend trees $port [list {*}$centre $inside]
}
puts "scan: [dict size $groups] groups of flops by clock gate"

# CHAINS PER TREE
# Every tree gets at least one chain, and the rest go by flop count, the
# largest tree taking what rounding leaves.
set total 0
set largest ""
set ports [lsort [dict keys $trees]]
set flops {}
foreach port $ports {
    set count 0
    foreach entry [dict get $trees $port] {
        incr count [llength [lindex $entry 2]]
    }
    dict set flops $port $count
    incr total $count
    if {$largest eq "" || $count > [dict get $flops $largest]} {
        set largest $port
    }
}
set shares {}
foreach port $ports {
    dict set shares $port [expr {max(1, round(double($chains) * [dict get $flops $port] / $total))}]
}
dict incr shares $largest [expr {$chains - [tcl::mathop::+ {*}[dict values $shares]]}]

# PORT BUFFER
# The ports were buffered before the chains existed, so each chain's input
# gets a buffer of its own here, placed at its pin, and the chain starts on
# the buffer's output. A buffer that the port already drives serves instead.
proc chain_input {block chain} {
    set bterm [$block findBTerm "scan_in_i\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_net_$chain"]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                return $out
            }
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$chain"]
    set out [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - 10000)}] \
        [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - 4000)}]
    $buffer setPlacementStatus PLACED
    return $out
}

# STITCH
# Each chain ends at scan_out_o of its own number, which the RTL ties low
# until now; the tie goes with its net.
set chain $first
foreach port $ports {
    set keyed [dict get $trees $port]
    set ordered [concat {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]]
    set count [llength $ordered]
    set parts [dict get $shares $port]
    for {set part 0} {$part < $parts} {incr part} {
        set from [expr {$part * $count / $parts}]
        set to [expr {($part + 1) * $count / $parts - 1}]
        set previous [chain_input $block $chain]
        set members [lrange $ordered $from $to]
        set last [expr {[llength $members] - 1}]
        set pick $last
        while {$pick >= 0 && ![has_reset [lindex $members $pick]]} {
            incr pick -1
        }
        if {$pick < 0} {
            error "scan: chain $chain has no flop with a reset to end on"
        }
        if {$pick != $last} {
            set end [lindex $members $pick]
            set members [concat [lreplace $members $pick $pick] [list $end]]
            puts "scan: chain $chain ends on [$end getName], moved from [expr {$last - $pick}] places before the end"
        }
        foreach flop $members {
            [$flop findITerm SCD] connect $previous
            set output [$flop findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
                $output connect $previous
            }
        }

        set out [$block findBTerm "scan_out_o\[$chain\]"]
        set tied [$out getNet]
        $out disconnect
        $out connect $previous
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] {
                if {[[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            if {[llength [$tied getITerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
        puts "scan: chain $chain on $port holds [expr {$to - $from + 1}] flops"
        incr chain
    }
}
