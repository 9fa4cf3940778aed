# ECO ON THE ROUTED TOP
# Scan output and clock pin buffers, routed, then the router's own repair of
# slew, capacitance, setup and hold on extracted wires (routed_repair, from
# the router hook ECO_ROUTER_HOOK), which routes each round's changes and
# takes back those that do not route or gain. The database is judged at both corners from its extraction at
# the end.
#
# Until run 023 the ECO repaired in rounds of its own and routed the changed
# nets again after each, judged by timing and limits alone. On routes that
# started 1.8 ns short it routed 4,567 nets again in its first round and
# ended with timing met and 434 violations that the router could not mend
# over the banks of group 2 (run 023); on routes that started 1.35 ns short
# its rounds ended 1.149 ns short with 74 violations (run 024). The router's
# repair met timing on the same routes with none, since it takes back what
# does not route.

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
source $::env(ECO_ROUTER_HOOK)
define_process_corner -ext_model_index 0 nominal
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Each net's pins with their cells' places, to find the nets that an edit
# changes.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    return [lsort $pins]
}

# JUDGEMENT
# The slow corner is timed with the nominal extraction's capacitance times
# ECO_SLOW_CAP and the fast one with ECO_FAST_CAP, as sign-off times them.
proc judge {out tag rules} {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
    write_spef $out/$tag.spef
    foreach {corner factor} [list slow $::env(ECO_SLOW_CAP) fast $::env(ECO_FAST_CAP)] {
        exec python3 [file join [file dirname [info script]] scale_spef.py] \
            $out/$tag.spef $out/${tag}_$corner.spef $factor
        read_spef -corner $corner $out/${tag}_$corner.spef
    }
    report_tns -digits 3 > $out/tns_$tag.txt
    report_worst_slack -max -digits 3 > $out/wns_$tag.txt
    report_worst_slack -min -digits 3 > $out/whs_$tag.txt
    report_check_types -max_slew -max_capacitance -violators > $out/electrical_$tag.txt
    with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -violators }
    return [list [worst_slack -max] [worst_slack -min] [regexp -all {VIOLATED} $electrical]]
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

# PORT REGISTER CLOCKS
# Sign-off holds every register on a port path within 500 ps of the mean
# arrival of its clock's port registers. A chain end that the tree reaches
# late breaks it: in run 025 scan_out_o[17] ended on group 2's read flag,
# which the tree reached 0.705 ns after the mean. With ECO_PORT_CLOCKS set,
# each port register more than ECO_PORT_SKEW from that mean gets a buffer
# beside its clock pin, fed from the net of its own branch of the tree, below
# the same clock gate, that brings it nearest to the mean.
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {![regexp {^(clk|rst|scan_en|test_mode)} [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set registers [dict create]
    foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
                     [get_fanin -to [all_outputs] -flat -startpoints_only]] {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash < 0} {
            continue
        }
        set inst [string range $name 0 [expr {$slash - 1}]]
        set cell [get_cells -quiet $inst]
        if {$cell eq "" || [get_property $cell is_macro] || [get_pins -quiet $inst/CLK] eq ""
            || [string match {*gcp*} [get_property $cell ref_name]]} {
            continue
        }
        dict set registers $inst 1
    }
    return [dict keys $registers]
}

# The net at the top of a clock net's chain of buffers and inverters (a
# clock gate's output or the clock port), with the chain's inversion. A
# register may only move to a net with the same root and inversion.
proc clock_root {net} {
    set inversions 0
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match {sg13g2_inv_*} $master]} {
            incr inversions
        } elseif {![string match {sg13g2_buf_*} $master]} {
            break
        }
        set next NULL
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                set next [$input getNet]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    return [list [$net getName] [expr {$inversions % 2}]]
}

proc on_clk {pin} {
    expr {[lsearch -exact [lmap clock [get_property $pin clocks] {get_property $clock name}] clk] >= 0}
}

proc port_register_clocks {block} {
    set dbu [$block getDbUnitsPerMicron]
    estimate_parasitics -placement
    set arrivals {}
    foreach name [port_registers] {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq "" || ![on_clk $pin]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > 0 && $arrival < 1e10} {
            lappend arrivals [list $name $arrival]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
    puts [format "eco: %d port registers of clk, mean clock arrival %.3f ns" [llength $arrivals] $mean]

    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set count 0
    foreach entry $arrivals {
        lassign $entry name arrival
        if {abs($arrival - $mean) <= $::env(ECO_PORT_SKEW)} {
            continue
        }
        set inst [$block findInst $name]
        set iterm [$inst findITerm CLK]
        set box [$iterm getBBox]
        set root [clock_root [$iterm getNet]]
        set buffer [odb::dbInst_create $block $master eco_port_clock_buffer_$count]
        set net [odb::dbNet_create $block eco_port_clock_$count]
        $net setSigType CLOCK
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm X] connect $net
        $buffer setLocation [expr {[$box xCenter] - [$master getWidth] / 2}] [$box yCenter]
        $buffer setPlacementStatus PLACED

        # Nets of the register's own branch of the tree with few loads, as
        # candidates; the first pick allows 0.15 ns for buffer and wire,
        # later picks the error of the one before.
        set candidates {}
        foreach tree [$block getNets] {
            if {[$tree getSigType] ne "CLOCK" || [llength [$tree getITerms]] > 8
                || [string match {bank_clock_*} [$tree getName]] || [string match {eco_port_clock_*} [$tree getName]]
                || [clock_root $tree] ne $root} {
                continue
            }
            foreach driver [$tree getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set driver_pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
                if {$driver_pin eq "" || ![on_clk $driver_pin]} {
                    continue
                }
                set at [get_property $driver_pin arrival_max_rise]
                if {$at ne "" && $at > 0 && $at < 1e10} {
                    set where [[$driver getInst] getBBox]
                    lappend candidates [list $tree $at [$where xCenter] [$where yCenter]]
                }
            }
        }
        set extra 0.15
        set tried {}
        set closest ""
        for {set pick 0} {$pick < 8} {incr pick} {
            set best ""
            set best_cost 1e9
            foreach candidate $candidates {
                lassign $candidate tree at x y
                set distance [expr {double(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / $dbu}]
                set cost [expr {abs($at + $extra - $mean) + $distance / 2000.0}]
                if {[$tree getName] ni $tried && $cost < $best_cost} {
                    lassign $candidate best best_at
                    set best_cost $cost
                }
            }
            if {$best eq ""} {
                break
            }
            lappend tried [$best getName]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $best
            estimate_parasitics -placement
            set reached [get_property [get_pins $name/CLK] arrival_max_rise]
            if {$closest eq "" || abs($reached - $mean) < abs($closest_reached - $mean)} {
                set closest $best
                set closest_reached $reached
            }
            if {abs($reached - $mean) < $::env(ECO_PORT_SKEW) / 2.0} {
                break
            }
            set extra [expr {$reached - $best_at}]
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $closest
        set_dont_touch [get_cells eco_port_clock_buffer_$count]
        puts [format "eco: port register %s clock at %.3f ns, fed from %s, now %.3f ns" \
            $name $arrival [$closest getName] $closest_reached]
        incr count
    }
    puts "eco: $count port register clocks moved"
}

# STRUCTURAL EDITS
# Timed on the database as it came, scan outputs and slow clock pins get
# their buffers, which are placed, and their nets routed.
lassign [judge $out start $rules] setup hold limits
puts [format "eco: starts at setup %.3f ns, hold %.3f ns, %d slew or capacitance violations" $setup $hold $limits]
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
scan_out_buffers $block
clock_pin_buffers $block
if {[info exists ::env(ECO_PORT_CLOCKS)] && $::env(ECO_PORT_CLOCKS)} {
    port_register_clocks $block
}

# Only new cells move in legalisation.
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
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
global_route -end_incremental -congestion_report_file $out/congestion_edits.rpt
puts "eco: edits route $changed nets again"
if {$changed > 0} {
    detailed_route {*}$::env(ECO_ROUTE_ARGS) -output_drc $out/drc_edits.rpt
}

# REPAIR
# The repair runs once for each pass in ECO_PASSES: nominal extracts at
# nominal capacitance, slow with the slow corner's capacitance, so that its
# setup slack is read as sign-off reads it at the slow corner; fast-corner
# hold then reads a little better than sign-off's, which the hold margin
# covers. Read with the slow corner's capacitance from the start, the func
# routes of run 024 missed by 1.83 ns and the repair changed no cell for
# setup, whereas at nominal capacitance they missed by 1.35 ns and it met
# timing; so func repairs at nominal capacitance first. Its limits keep
# ECO_MARGIN percent of the slew and capacitance limits in hand.
exec python3 [file join [file dirname [info script]] scale_rules.py] $rules $out/slow.rules $::env(ECO_SLOW_CAP)
foreach pass $::env(ECO_PASSES) {
    set pass_rules [dict get [dict create nominal $rules slow $out/slow.rules] $pass]
    puts "eco: repair on the $pass extraction"
    routed_repair $pass_rules
}
set router_violations [detailed_route_num_drvs]
filler_placement $::env(FILL_CELLS)
check_antennas -report_file $out/antennas.txt

# SUPPLIES
global_connect
check_placement -verbose
write_db $out/hag.odb
write_sdc -no_timestamp $out/hag.sdc

lassign [judge $out end $rules] setup hold limits
puts [format "eco: ends at setup %.3f ns, hold %.3f ns, %d slew or capacitance violations, %d router violations" \
    $setup $hold $limits $router_violations]
