# ECO ON THE ROUTED TOP
# Repair of slew, capacitance, setup and hold on the routed database, timed
# at both corners with its extracted parasitics, then an incremental global
# and detailed route of the nets whose pins changed or moved.

# DESIGN
set out $::env(ECO_DIR)
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] cut_resistance.tcl]
set_dont_use $::env(ECO_DONT_USE)
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
    source $::env(ECO_HOOK)
}

# Each net's pins with their cells' places, to find the nets that the
# repair changes.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    return [lsort $pins]
}

# A routed wire far longer than the span of its pins.
proc wire_detoured {net wire dbu} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    return [expr {[$wire getLength] / double($dbu) > 3.0 * $span + 200.0}]
}

define_process_corner -ext_model_index 0 nominal

# BANK PINS
# A far driver can leave a bank input over the macro's own slew limit, which
# repair does not mend when the last buffer stands far from the pin. Such a
# pin gets a buffer of its own beside it, in the channel.
proc bank_pin_buffers {block round} {
    with_output_to_variable violators { report_check_types -max_slew -violators }
    set count 0
    set done {}
    foreach line [split $violators \n] {
        if {![regexp {^(\S+u_macro)/(A_\S+)\s+\S+\s+\S+\s+-} $line -> name pin] || "$name/$pin" in $done} {
            continue
        }
        lappend done $name/$pin
        set iterm [[$block findInst $name] findITerm $pin]
        set box [$iterm getBBox]
        set bank [[$iterm getInst] getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {([$box yMin] > [$bank yCenter] ? double([$bank yMax]) / $dbu + 14 : double([$bank yMin]) / $dbu - 18)}]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [string map {\[ \\[ \] \\]} $name/$pin]] -location [list $x $y] \
            -buffer_name eco${round}_pin -net_name eco${round}_pin
        incr count
    }
    puts "eco: round $round buffers $count bank pins"
}

# CRITICAL NETS
# Setup repair on the routed database sizes cells but adds no buffer. On
# each of the worst paths that still miss, the net with the most load gets
# a buffer halfway between its driver and the path's next pin: a bank's read
# data crossed 280 um unbuffered to its register and gained 0.9 ns so (run
# 015).
proc critical_net_buffers {block round} {
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set done {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
        set worst_cap 0.0
        set worst_load ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set net [get_nets -of_objects $pin]
            set cap [get_property $net capacitance]
            if {$cap ne "" && $cap > $worst_cap} {
                set worst_cap $cap
                set worst_load $pin
            }
        }
        if {$worst_load eq "" || $worst_cap < 0.1} {
            continue
        }
        set net [get_nets -of_objects $worst_load]
        if {[get_full_name $net] in $done} {
            continue
        }
        lappend done [get_full_name $net]
        set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
        if {$driver eq ""} {
            continue
        }
        set from [[$block findInst [get_full_name [get_property $driver instance]]] getLocation]
        set to [[$block findInst [get_full_name [get_property $worst_load instance]]] getLocation]
        set x [expr {([lindex $from 0] + [lindex $to 0]) / 2.0 / $dbu}]
        set y [expr {([lindex $from 1] + [lindex $to 1]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $worst_load -location [list $x $y] \
            -buffer_name eco${round}_net -net_name eco${round}_net
        incr count
    }
    puts "eco: round $round buffers $count critical nets"
}

# SCAN OUTPUT BUFFERS
# A chain ends on a flop with a reset (flow/scripts/hag_scan_stitch.tcl),
# and where that flop's output also feeds logic the port sat on the logic's
# net, which sign-off's port check refuses (run 019: scan_out_o[16], [18]
# and [19]). Each such port gets a buffer of its own at its pin.
proc scan_out_buffers {block} {
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set core [$block getCoreArea]
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match {scan_out_o*} [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            continue
        }
        regsub -all {[][]} [$bterm getName] _ base
        set buffer [odb::dbInst_create $block $master "eco_scan_out_buffer$base"]
        set port_net [odb::dbNet_create $block "eco_scan_out$base"]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_net
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - 10000)}] \
            [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - 4000)}]
        $buffer setPlacementStatus PLACED
        incr count
    }
    puts "eco: $count scan outputs buffered"
}

# CLOCK PIN BUFFERS
# Sign-off holds the registers' clock pins to 150 ps of slew at the typical
# corner, which the tree builder does not see. A leaf that reaches a lone
# register far from its buffer can pass it: in run 020 a register 290 um
# from its leaf buffer read 172 ps (213 ps at the slow corner). Each
# register whose clock pin reads more than ECO_CLOCK_SLEW at the slow corner
# gets a buffer of its own beside it.
proc clock_pin_buffers {block} {
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW)} {
            continue
        }
        set name [get_full_name $pin]
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set location [$inst getLocation]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
            -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
            -buffer_name eco_clock_pin -net_name eco_clock_pin
        puts [format "eco: clock pin %s buffered, %.3f ns at the slow corner" $name $slew]
        incr count
    }
    puts "eco: $count clock pins buffered"
}

# BANK CLOCKS
# The tree schedules each bank's clock from its read and write slack at
# placement, when the write paths from the central column still look short.
# In the second round, once the first has repaired the routes, a bank whose
# write side misses while its read side has slack to spare gets a delay cell
# on its clock pin, beside the pin: in run 017 the inner bank of group 3 read
# at +1.515 ns and wrote at -0.097 ns after the ECO.
proc bank_clock_delays {block} {
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(ECO_BANK_MACRO)} {
            continue
        }
        set name [$inst getName]
        set clock_pin [get_pins $name/A_CLK]
        set read [get_property [lindex [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1] 0] slack]
        set write [get_property [lindex [find_timing_paths -to [get_pins $name/A_*] -path_delay max -group_path_count 1] 0] slack]
        if {$write >= $::env(ECO_BANK_WRITE_SLACK) || $read - $write < $::env(ECO_BANK_SLACK_GAP)} {
            continue
        }
        set box [[$inst findITerm A_CLK] getBBox]
        set bank [$inst getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {([$box yMin] > [$bank yCenter] ? double([$bank yMax]) / $dbu + 12 : double([$bank yMin]) / $dbu - 16)}]
        insert_buffer -buffer_cell $::env(ECO_BANK_DELAY_CELL) -load_pins $clock_pin -location [list $x $y] \
            -buffer_name eco_bank_clock -net_name eco_bank_clock
        puts [format "eco: bank clock of %s delayed, read %.3f ns, write %.3f ns" $name $read $write]
        incr count
    }
    puts "eco: $count bank clocks delayed"
}

# ROUNDS
# A round extracts the routed database, repairs it and routes again the
# nets whose pins changed or moved. Rerouted wires can come out longer than
# repair estimated, so the next round starts from their extraction, and the
# rounds go on until one starts clean or ECO_ROUNDS have run. The
# slow corner is timed with the nominal extraction's capacitance times 1.12
# and the fast one with 0.88, as sign-off times them.
# Rounds can also diverge: at a die one row lower, round 4 started at
# +0.030 ns and the rounds after it ended 1.4 ns short (run 019). Each
# round's start is kept when it is the best so far, and with no clean start
# the best one is written out. The rounds run one extraction past the last
# repair, so that the last repair is judged too.
set best_round 0
set best_score -1e9
for {set round 1} {$round <= $::env(ECO_ROUNDS) + 1} {incr round} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
    write_spef $out/round$round.spef
    foreach {corner factor} {slow 1.12 fast 0.88} {
        exec python3 [file join [file dirname [info script]] scale_spef.py] \
            $out/round$round.spef $out/round${round}_$corner.spef $factor
        read_spef -corner $corner $out/round${round}_$corner.spef
    }
    report_tns -digits 3 > $out/tns_round$round.txt
    report_worst_slack -max -digits 3 > $out/wns_round$round.txt
    report_worst_slack -min -digits 3 > $out/whs_round$round.txt
    report_check_types -max_slew -max_capacitance -violators > $out/electrical_round$round.txt

    # A round whose extraction meets setup and hold with ECO_END_MARGIN in
    # hand, and has no slew or capacitance violation, ends the ECO, so that
    # the database written is one whose routes were timed. Sign-off's own
    # extraction read 0.05 ns less setup than the ECO's in run 016.
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -violators }
    set electrical_clean [expr {[string first VIOLATED $electrical] < 0}]
    if {$round > 1 && $setup >= $::env(ECO_END_MARGIN) && $hold >= $::env(ECO_END_MARGIN) && $electrical_clean} {
        puts [format "eco: round %d starts clean, setup %.3f ns, hold %.3f ns" $round $setup $hold]
        set best_round 0
        break
    }
    puts [format "eco: round %d starts at setup %.3f ns, hold %.3f ns, %s" $round $setup $hold \
        [expr {$electrical_clean ? "no slew or capacitance violation" : "slew or capacitance violations"}]]
    if {$round > 1 && $electrical_clean && min($setup, $hold) > $best_score} {
        set best_score [expr {min($setup, $hold)}]
        set best_round $round
        global_connect
        write_db $out/best.odb
        write_sdc -no_timestamp $out/best.sdc
    }
    if {$round > $::env(ECO_ROUNDS)} {
        break
    }

    set before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set before [$net getName] [net_pins $net]
        }
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    remove_fillers
    global_route -start_incremental
    if {$round == 1} {
        scan_out_buffers $block
        clock_pin_buffers $block
    }
    if {$round == 2 && $::env(ECO_BANK_CLOCKS)} {
        bank_clock_delays $block
    }
    repair_design -slew_margin $::env(ECO_MARGIN) -cap_margin $::env(ECO_MARGIN) -verbose
    bank_pin_buffers $block $round
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    critical_net_buffers $block $round
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

    # Only new and resized cells move in legalisation. Moving their
    # neighbours as well routed some 3,000 nets again in a round, whose
    # detours in the bank-port channels cost more than the repair gained
    # (run 015).
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # The nets whose pins changed or moved lose their wires, and so do the
    # nets over a slew or capacitance limit at the round's start that the
    # router detoured: a wire over three times the half perimeter of its
    # pins plus 200 um. One such net ran 4,170 um for a span of 384 um, and
    # its slew stayed over the limit in every round, since repair keeps its
    # pins (run 023). The others keep their wires.
    set limited [dict create]
    foreach line [split $electrical "\n"] {
        if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin_name]} {
            foreach limited_net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]] {
                dict set limited [get_full_name $limited_net] 1
            }
        }
    }
    set changed 0
    set detoured 0
    set dbu [$block getDbUnitsPerMicron]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set wire [$net getWire]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr changed
        } elseif {$wire ne "NULL" && [dict exists $limited $name] && [wire_detoured $net $wire $dbu]} {
            odb::dbWire_destroy $wire
            incr changed
            incr detoured
        }
    }
    puts "eco: round $round routes $changed nets again, $detoured of them detoured"
    global_route -end_incremental -congestion_report_file $out/congestion_round$round.rpt
    detailed_route {*}$::env(ECO_ROUTE_ARGS) -output_drc $out/drc.rpt

    # One round of antenna repair, as in the route stage.
    if {[repair_antennas]} {
        detailed_route {*}$::env(ECO_ROUTE_ARGS) -output_drc $out/drc.rpt
    }
    filler_placement $::env(FILL_CELLS)
}
check_antennas -report_file $out/antennas.txt

# SUPPLIES
global_connect
check_placement -verbose
write_db $out/hag.odb
write_sdc -no_timestamp $out/hag.sdc

# With no clean start, the best round's database replaces the last one.
if {$best_round > 0 && $best_round != $round} {
    puts [format "eco: no round started clean; round %d kept, %.3f ns of setup or hold" $best_round $best_score]
    file copy -force $out/best.odb $out/hag.odb
    file copy -force $out/best.sdc $out/hag.sdc
}
