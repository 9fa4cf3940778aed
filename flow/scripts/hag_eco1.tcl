# COINCIDENCE COUNT ECO
# The patch cells go onto free sites of the final top beside the logic that
# they join, and only the nets whose pins change are routed again. Then
# rounds of repair, restricted to the new cells and the nets that need it,
# as in the top's own ECO. A session without ECO_CELLS runs the rounds only.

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
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] cut_resistance.tcl]
set_dont_use $::env(ECO_DONT_USE)
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
    source $::env(ECO_HOOK)
}
set_routing_layers -signal Metal2-TopMetal1
define_process_corner -ext_model_index 0 nominal
set label $::env(ECO_LABEL)

# START STATE
# Names and masters of the start's cells and the pins of each net, to find
# what the ECO adds and which nets it changes.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set start_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] [net_pins $net]
    }
}

# Fill is taken out and put back where no new cell stands, under its own
# name, so that only the fill on the sites that the ECO takes is lost.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]]
    }
}
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco1: start has [dict size $start_cells] cells and [llength $fillers] fillers"

# The cells of release 1.3 stay as they are in every session: the patch
# session writes their names for the sessions after it.
if {[info exists ::env(ECO_CELLS)] && $::env(ECO_CELLS) ne ""} {
    set file [open $::env(ECO_FROZEN_CELLS) w]
    puts $file [join [dict keys $start_cells] \n]
    close $file
}
set frozen [dict create]
set file [open $::env(ECO_FROZEN_CELLS)]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        dict set frozen $name 1
    }
}
close $file

# Start cells that changed master, place or orientation.
proc start_changes {block frozen start_cells} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $frozen $name] && [dict exists $start_cells $name]
            && [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            lappend changed "$name [dict get $start_cells $name] ->\
                [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]"
        }
    }
    return $changed
}
global_route -start_incremental

# The register of the start that holds a register of the RTL, by the
# start's synthesis record.
set record [dict create]
set file [open $::env(ECO_RECORD)]
foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[llength $fields] >= 4 && [lindex $fields 1] eq "kept"} {
        dict set record [lindex $fields 0] [lindex $fields 2]
    }
}
close $file

proc register_inst {register} {
    set inst [[ord::get_db_block] findInst [dict get $::record $register]]
    if {$inst eq "NULL"} {
        error "eco1: register $register is not in the start"
    }
    return $inst
}

proc register_net {register pin} {
    return [[[register_inst $register] findITerm $pin] getNet]
}

# The clock gate behind a clock pin, through the tree's buffers.
proc clock_gate {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            return $inst
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Overflow by gcell, from a global route's congestion report. The gcell's
# size is that of the report's boxes.
# The clock port behind a clock pin, through buffers and clock gates.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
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

proc congestion_map {path} {
    set map [dict create]
    set file [open $path]
    set overflow 0
    foreach line [split [read $file] \n] {
        if {[regexp {congestion:(\d+)} $line -> value]} {
            set overflow $value
        } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            if {![info exists ::gcell]} {
                set ::gcell [expr {$x1 - $x0}]
            }
            set key "[expr {int(floor(($x0 + $x1) / 2 / $::gcell))}],[expr {int(floor(($y0 + $y1) / 2 / $::gcell))}]"
            dict incr map $key $overflow
        }
    }
    close $file
    return $map
}

if {[info exists ::env(ECO_CELLS)] && $::env(ECO_CELLS) ne ""} {
    # CONGESTION OF THE START
    # The global route of the start left overflow in the strip's middle,
    # which its detailed route cleared. A new cell whose place falls on an
    # overflowing gcell, or beside one, goes to the nearest gcell whose
    # neighbourhood had none, within ECO_CONGESTION_REACH gcells; further
    # away the longer wire costs more than the crowding.
    set congestion [congestion_map $::env(ECO_CONGESTION)]
    set total 0
    dict for {key value} $congestion {
        incr total $value
    }
    puts [format "eco1: start's global route overflowed on %d gcells of %.1f um, %d tracks" [dict size $congestion] $::gcell $total]

    proc crowded {map gx gy} {
        for {set dx -1} {$dx <= 1} {incr dx} {
            for {set dy -1} {$dy <= 1} {incr dy} {
                if {[dict exists $map "[expr {$gx + $dx}],[expr {$gy + $dy}]"]} {
                    return 1
                }
            }
        }
        return 0
    }

    # PORTS OF THE PATCH
    source $::env(ECO_CELLS)
    set neighbour [register_inst u_regs.rdata_q\[0\]]
    set neighbour_gate [clock_gate [$neighbour findITerm CLK]]
    if {$neighbour_gate eq ""} {
        error "eco1: no clock gate found behind [$neighbour getName]"
    }
    puts "eco1: the count's gate takes the clock and test enable of [$neighbour_gate getName]"
    set ports [dict create]
    dict set ports clk_i [[$neighbour_gate findITerm CLK] getNet]
    dict set ports test_en_i [[$neighbour_gate findITerm SCE] getNet]
    dict set ports rst_ni [[$neighbour findITerm RESET_B] getNet]
    foreach {port register} {
        access_q u_regs.access_q
        we_q u_regs.we_q
        wdata_q u_regs.wdata_q[0]
        perf_run u_regs.perf_run_o
        coinc_valid u_coinc.out_valid_o
        coinc_flag u_coinc.out_coinc_o
        coinc_ready u_packer.u_skid.in_ready_o
    } {
        dict set ports $port [register_net $register Q]
    }
    for {set bit 2} {$bit < 12} {incr bit} {
        dict set ports "addr_q\[$bit\]" [register_net "u_regs.addr_q\[$bit\]" Q]
    }

    dict set ports answer_clk_i [[$neighbour findITerm CLK] getNet]

    # The answer register's loads, scan aside, move behind the patch. A
    # scan link can run through hold delay cells (rdata_q[7] in release
    # 1.3), which stay with it.
    proc feeds_scan {iterm} {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return 1
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {![string match {sg13g2_dlygate*} [[$inst getMaster] getName]] || $output eq "NULL"} {
            return 0
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![feeds_scan $load]} {
                return 0
            }
        }
        return 1
    }

    set split 0
    for {set bit 0} {$bit < 16} {incr bit} {
        set net [register_net "u_regs.rdata_q\[$bit\]" Q]
        set read_data [odb::dbNet_create $block "u_regs.eco1_rdata_o_$bit"]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![feeds_scan $iterm]} {
                $iterm disconnect
                $iterm connect $read_data
                incr split
            }
        }
        dict set ports "rdata_q\[$bit\]" $net
        dict set ports "rdata_o\[$bit\]" $read_data
    }

    # The ID bits and the error register take their next state from the
    # patch, which reads the start's next state.
    set rewired {}
    for {set bit 0} {$bit < 2} {incr bit} {
        lappend rewired "rdata_d\[$bit\]" "rdata_eco_d\[$bit\]" [[register_inst "u_regs.rdata_q\[$bit\]"] findITerm D]
    }
    lappend rewired err_d err_eco_d [[register_inst u_regs.err_q] findITerm D]
    foreach {input output iterm} $rewired {
        dict set ports $input [$iterm getNet]
        set net [odb::dbNet_create $block "u_regs.eco1_[string map {[ _ ] {}} $output]"]
        dict set ports $output $net
        $iterm disconnect
        $iterm connect $net
    }

    # CELLS
    set new_cells {}
    foreach cell $eco_cells {
        lassign $cell name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco1: no master $master_name"
        }
        lappend new_cells [odb::dbInst_create $block $master $name]
    }
    foreach pin $eco_pins {
        lassign $pin name pin_name reference
        set iterm [[$block findInst $name] findITerm $pin_name]
        regexp {^(port|net):(.*)$} $reference -> kind net_name
        if {$kind eq "port"} {
            if {![dict exists $ports $net_name]} {
                error "eco1: patch port $net_name has no net"
            }
            set net [dict get $ports $net_name]
        } else {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
        }
        $iterm connect $net
    }
    puts "eco1: [llength $new_cells] cells added, [expr {[llength $rewired] / 3}] next-state pins rewired, $split read data loads moved"

    # TAPS
    # Each start net that the patch reads gets a buffer beside its driver,
    # which feeds the patch, so that the start's paths on that net see one
    # more pin and no more wire. Loading the address flops directly cost
    # their read mux paths 1.7 ns.
    set pinned [dict create]
    set tapped {access_q we_q wdata_q perf_run coinc_valid coinc_flag coinc_ready}
    for {set bit 2} {$bit < 12} {incr bit} {
        lappend tapped "addr_q\[$bit\]"
    }
    set tap_master [$db findMaster $::env(ECO_TAP_CELL)]
    foreach port $tapped {
        set net [dict get $ports $port]
        set base "u_regs.eco1_tap_[string map {[ _ ] {}} $port]"
        set tap [odb::dbInst_create $block $tap_master $base]
        set tap_net [odb::dbNet_create $block ${base}_net]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {![dict exists $start_cells [[$iterm getInst] getName]]} {
                $iterm disconnect
                $iterm connect $tap_net
            }
        }
        [$tap findITerm A] connect $net
        [$tap findITerm X] connect $tap_net
        dict set pinned $base [$driver getLocation]
        lappend new_cells $tap
    }

    # The cells that drive a rewired next-state pin stand at its register.
    foreach {input output iterm} $rewired {
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                dict set pinned [[$other getInst] getName] [[$iterm getInst] getLocation]
            }
        }
    }
    puts "eco1: [llength $tapped] start nets tapped, [dict size $pinned] cells pinned beside their start cells"

    # PLACES
    # Each new cell goes to the mean place of the start cells and new cells
    # that it shares a net with. The clock, reset, test and scan enable nets
    # reach across the die, so they pull nothing.
    set wide {}
    foreach port {clk_i rst_ni test_en_i answer_clk_i} {
        lappend wide [[dict get $ports $port] getName]
    }
    set anchors [dict create]
    set links [dict create]
    foreach inst $new_cells {
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getName] in $wide} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_name eq $name} {
                    continue
                }
                if {[dict exists $start_cells $other_name]} {
                    dict lappend anchors $name [$other_inst getLocation]
                } elseif {[dict exists $pinned $other_name]} {
                    dict lappend anchors $name [dict get $pinned $other_name]
                } else {
                    dict lappend links $name $other_name
                }
            }
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    dict for {name places} $anchors {
        foreach place $places {
            set sum_x [expr {$sum_x + [lindex $place 0]}]
            set sum_y [expr {$sum_y + [lindex $place 1]}]
            incr count
        }
    }
    set place [dict create]
    foreach inst $new_cells {
        dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    dict for {name location} $pinned {
        dict set place $name $location
    }
    for {set pass 0} {$pass < 50} {incr pass} {
        set next $place
        foreach inst $new_cells {
            set name [$inst getName]
            if {[dict exists $pinned $name]} {
                continue
            }
            set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
            if {[dict exists $links $name]} {
                foreach other [dict get $links $name] {
                    lappend points [dict get $place $other]
                }
            }
            if {![llength $points]} {
                continue
            }
            set x 0.0
            set y 0.0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
        set place $next
    }

    set moved 0
    set gcell_dbu [expr {$::gcell * $dbu}]
    foreach inst $new_cells {
        lassign [dict get $place [$inst getName]] x y
        set gx [expr {int(floor($x / $gcell_dbu))}]
        set gy [expr {int(floor($y / $gcell_dbu))}]
        if {![dict exists $pinned [$inst getName]] && [crowded $congestion $gx $gy]} {
            set found 0
            for {set ring 1} {$ring <= $::env(ECO_CONGESTION_REACH) && !$found} {incr ring} {
                for {set dx -$ring} {$dx <= $ring && !$found} {incr dx} {
                    foreach dy [list -$ring $ring] {
                        if {!$found && ![crowded $congestion [expr {$gx + $dx}] [expr {$gy + $dy}]]} {
                            set x [expr {($gx + $dx + 0.5) * $gcell_dbu}]
                            set y [expr {($gy + $dy + 0.5) * $gcell_dbu}]
                            set found 1
                        }
                    }
                }
                for {set dy [expr {-$ring + 1}]} {$dy < $ring && !$found} {incr dy} {
                    foreach dx [list -$ring $ring] {
                        if {!$found && ![crowded $congestion [expr {$gx + $dx}] [expr {$gy + $dy}]]} {
                            set x [expr {($gx + $dx + 0.5) * $gcell_dbu}]
                            set y [expr {($gy + $dy + 0.5) * $gcell_dbu}]
                            set found 1
                        }
                    }
                }
            }
            incr moved $found
        }
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
    }
    puts "eco1: $moved new cells moved off crowded gcells"

    # Only the new cells move in legalisation.
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $new_cells {
        lassign [dict get $place [$inst getName]] x y
        lassign [$inst getLocation] lx ly
        puts [format "eco1: %s at %.1f %.1f um" [$inst getName] [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}]]
    }

    # CLOCK OF THE COUNT
    # The tree is not built again, so each new gate gets a buffer amid its
    # flops, which keeps their clock pins within sign-off's 150 ps of slew:
    # one gate alone gave 223 ps at flops that legalisation had spread over
    # 130 um.
    set clock_master [$db findMaster $::env(ECO_CLOCK_CELL)]
    set buffers {}
    foreach inst $new_cells {
        set gate_out [$inst findITerm GCLK]
        if {$gate_out eq "NULL"} {
            continue
        }
        set gated [$gate_out getNet]
        $gated setSigType CLOCK
        set loads {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
                set sum_x [expr {$sum_x + [lindex [[$iterm getInst] getLocation] 0]}]
                set sum_y [expr {$sum_y + [lindex [[$iterm getInst] getLocation] 1]}]
            }
        }
        set base "u_regs.eco1_clock_[llength $buffers]"
        set buffer [odb::dbInst_create $block $clock_master $base]
        set net [odb::dbNet_create $block ${base}_net]
        $net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $gated
        [$buffer findITerm X] connect $net
        $buffer setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }
    set new_cells [concat $new_cells $buffers]
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "eco1: [llength $buffers] clock buffers amid the count's flops"
    set changes [start_changes $block $frozen $start_cells]
    if {[llength $changes]} {
        error "eco1: the patch's legalisation changed [llength $changes] start cells: [join [lrange $changes 0 4] {; }]"
    }

    # SCAN
    # The new flops join the chain of the clk flop nearest to them, after it,
    # each followed by the nearest new flop not yet taken on the same clock
    # branch while there is one, so that the links cross between branches as
    # seldom as the top's own chains do.
    set new_flops {}
    foreach inst $new_cells {
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend new_flops $inst
        }
    }
    set centre_x 0.0
    set centre_y 0.0
    foreach inst $new_flops {
        set centre_x [expr {$centre_x + [lindex [$inst getLocation] 0]}]
        set centre_y [expr {$centre_y + [lindex [$inst getLocation] 1]}]
    }
    set centre_x [expr {$centre_x / [llength $new_flops]}]
    set centre_y [expr {$centre_y / [llength $new_flops]}]
    set best ""
    set best_distance 1e30
    foreach inst [$block getInsts] {
        set scan_in [$inst findITerm SCD]
        if {$scan_in eq "NULL" || ![dict exists $start_cells [$inst getName]]} {
            continue
        }
        if {[clock_port [$inst findITerm CLK]] ne "clk_i"} {
            continue
        }
        set next_scan ""
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next_scan $iterm
            }
        }
        if {$next_scan eq ""} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
            set best_next $next_scan
        }
    }
    if {$best eq ""} {
        error "eco1: no chain flop of the clock of [$neighbour_gate getName] found"
    }
    puts [format "eco1: new flops follow %s in its chain, %.1f um from their centre, ahead of %s" [$best getName] \
        [expr {$best_distance / $dbu}] [[$best_next getInst] getName]]
    set scan_enable [[$best findITerm SCE] getNet]
    set previous $best
    set left $new_flops
    while {[llength $left]} {
        lassign [$previous getLocation] px py
        set clock [[$previous findITerm CLK] getNet]
        set candidates {}
        foreach inst $left {
            if {[[$inst findITerm CLK] getNet] eq $clock} {
                lappend candidates $inst
            }
        }
        if {![llength $candidates]} {
            set candidates $left
        }
        set nearest ""
        set nearest_distance 1e30
        foreach inst $candidates {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < $nearest_distance} {
                set nearest_distance $distance
                set nearest $inst
            }
        }
        [$nearest findITerm SCD] connect [[$previous findITerm Q] getNet]
        [$nearest findITerm SCE] connect $scan_enable
        set left [lsearch -all -inline -not -exact $left $nearest]
        set previous $nearest
    }
    $best_next disconnect
    $best_next connect [[$previous findITerm Q] getNet]

    global_connect
    check_placement -verbose

    # ROUTES
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr changed
        }
    }
    puts "eco1: patch routes $changed nets"
    global_route -end_incremental -congestion_report_file $out/congestion_patch.rpt
    detailed_route {*}$::env(ECO_ROUTE_ARGS) -output_drc $out/drc.rpt
    if {[repair_antennas]} {
        detailed_route {*}$::env(ECO_ROUTE_ARGS) -output_drc $out/drc.rpt
    }
} else {
    global_route -end_incremental
}

# ROUNDS
# Each round extracts the routes and times both corners, as the top's ECO
# does. Start cells are held by dont_touch, so repair only sizes new cells
# and buffers nets that miss, and the margins are the ECO's end margin
# alone: wider ones would repair start paths that sign-off passed.
set_dont_touch [get_cells *]
set free 0
foreach inst [$block getInsts] {
    if {![dict exists $frozen [$inst getName]]} {
        $inst setDoNotTouch 0
        incr free
    }
}

# A net that joins only start cells is the start's own: repair leaves it as
# it is unless it lies on a path that misses or breaks a slew or
# capacitance limit. Repair of every such net near the patch chained
# buffers onto a bank's write data and cost that path 0.7 ns (run 021).
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set own 1
    foreach iterm [$net getITerms] {
        if {![dict exists $frozen [[$iterm getInst] getName]]} {
            set own 0
            break
        }
    }
    $net setDoNotTouch $own
    incr touched [expr {!$own}]
}
puts "eco1: $free cells and $touched nets may change"

# The nets of the pins in a slew or capacitance report. A start net among
# them is opened to repair: a neighbour's reroute took one 0.10 ns over the
# slew limit (run 021).
proc violating_nets {block text} {
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name pin]} {
            continue
        }
        set inst [$block findInst $name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco1: no net for $name/$pin in the slew and capacitance report"
        }
        lappend nets [$iterm getNet]
    }
    return [lsort -unique $nets]
}

for {set round 1} {$round <= $::env(ECO_ROUNDS) + 1} {incr round} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
    write_spef $out/round$round.spef
    foreach {corner factor} {slow 1.12 fast 0.88} {
        exec python3 [file join [file dirname [info script]] scale_spef.py] \
            $out/round$round.spef $out/round${round}_$corner.spef $factor
        read_spef -corner $corner $out/round${round}_$corner.spef
    }
    report_tns -digits 3 > $out/tns_round$round.txt
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -violators }
    set file [open $out/electrical_round$round.txt w]
    puts $file $electrical
    close $file
    set violating [violating_nets $block $electrical]
    set electrical_clean [expr {[llength $violating] == 0}]
    puts [format "eco1: round %d starts at setup %.3f ns, hold %.3f ns, %s" $round $setup $hold \
        [expr {$electrical_clean ? "no slew or capacitance violation" : "[llength $violating] nets over a slew or capacitance limit"}]]
    if {$setup >= $::env(ECO_END_MARGIN) && $hold >= $::env(ECO_END_MARGIN) && $electrical_clean} {
        break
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

    # The nets of the paths that miss, and those over a limit, may change
    # too: the detailed route moves the wires of the patch's neighbours to
    # fit it, and a bank's write data, all start nets, came out 0.075 ns
    # short so (run 021).
    set opened 0
    foreach net $violating {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            incr opened
        }
    }
    foreach kind {max min} {
        foreach path [find_timing_paths -path_delay $kind -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $::env(ECO_END_MARGIN)] {
            foreach point [get_property $path points] {
                set net [get_nets -quiet -of_objects [get_property $point pin]]
                if {$net eq ""} {
                    continue
                }
                set db_net [$block findNet [get_full_name $net]]
                if {$db_net ne "NULL" && [$db_net isDoNotTouch]} {
                    $db_net setDoNotTouch 0
                    incr opened
                }
            }
        }
    }
    puts "eco1: round $round opens $opened start nets on paths that miss or over a limit"

    # The repair moves no cell and rebuilds no logic, so that the start's
    # cells keep their places and pins. They are locked through it as well,
    # since setup repair moved two tie cells by a site each to seat its
    # buffers.
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $frozen [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    repair_design -verbose
    repair_timing -setup -setup_margin $::env(ECO_END_MARGIN) -verbose -skip_cell_moves -skip_placing_again \
        -skip_remap -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
    repair_timing -hold -hold_margin $::env(ECO_END_MARGIN) -verbose -skip_cell_moves -skip_placing_again

    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set changes [start_changes $block $frozen $start_cells]
    if {[llength $changes]} {
        error "eco1: round $round changed [llength $changes] start cells: [join [lrange $changes 0 4] {; }]"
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
    puts "eco1: round $round routes $changed nets again"
    global_route -end_incremental -congestion_report_file $out/congestion_round$round.rpt
    detailed_route {*}$::env(ECO_ROUTE_ARGS) -output_drc $out/drc.rpt
    if {[repair_antennas]} {
        detailed_route {*}$::env(ECO_ROUTE_ARGS) -output_drc $out/drc.rpt
    }
}
check_antennas -report_file $out/antennas.txt
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# FILL
# The start's fill goes back wherever no new or resized cell took its
# sites, and the gaps left beside them get fill of their own.
set taken [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]
        || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set restored 0
set dropped 0
foreach filler $fillers {
    lassign $filler name master_name orient location
    set master [$db findMaster $master_name]
    lassign $location x y
    set x1 [expr {$x + [$master getWidth]}]
    set clash 0
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $x1 && [lindex $span 1] > $x} {
                set clash 1
                break
            }
        }
    }
    if {$clash} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO1_${label}_FILL_ $::env(FILL_CELLS)
puts "eco1: $restored fillers of the start put back, $dropped under new cells left out"

# SUPPLIES
global_connect
check_placement -verbose
write_db $out/hag.odb
write_sdc -no_timestamp $out/hag.sdc
