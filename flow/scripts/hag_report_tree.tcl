# DESIGN
set out $::env(REPORT_DIR)
foreach lef $::env(REPORT_LEFS) {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(REPORT_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(REPORT_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(REPORT_DB)
if {[info exists ::env(REPORT_DEF)]} {
    write_def $::env(REPORT_DEF)
}

# TIMING WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
if {$::env(REPORT_RC) eq "extraction"} {
    source [file join [file dirname [info script]] cut_resistance.tcl]
    define_process_corner -ext_model_index 0 nominal

    # A route that has not closed still gets its parasitics, shorted nets
    # and all, so that its timing can be read. Sign-off extracts afresh.
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
    write_spef $out/hag.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $out/hag.spef
    }
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -$::env(REPORT_RC)
}

report_tns -digits 3 > $out/tns.txt
report_tns -min -digits 3 > $out/tns_hold.txt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -format slack_only -digits 3 > $out/worst_setup_$corner.txt
    report_checks -corner $corner -path_delay min -format slack_only -digits 3 > $out/worst_hold_$corner.txt
    report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
        > $out/setup_paths_$corner.txt
    report_checks -corner $corner -path_delay max -group_path_count 300 -format end -digits 3 \
        > $out/setup_ends_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 20 -digits 3 > $out/hold_paths_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_design_area > $out/area.txt

# LATENCY BY BRANCH
# Each clock pin is traced up through the tree's buffers to the planned
# gate, the synthesis gate or the port that feeds it, and the slow corner's
# arrival is summed by branch. The partitions' and banks' pins count apart.
proc gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
            return [$driver getName]
        }
        set net NULL
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return ""
}

proc branch_group {inst mterm} {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getName] eq "hag_part"} {
        return "partitions"
    }
    if {[$master isBlock]} {
        return "banks"
    }
    if {[$master getName] eq "sg13g2_slgcp_1"} {
        if {[string match {u_coinc.g_entry*} $name]} {
            return "entry gates"
        }
        if {[string match {*u_*gate.u_cell} $name]} {
            return "unit gates"
        }
        return "synthesis gates"
    }
    set gate [gate_of [$inst findITerm [$mterm getName]]]
    if {[string match {u_coinc.g_entry*} $gate]} {
        return "table entries"
    }
    if {[regexp {^(u_merge|u_coinc|u_dirsum|u_packer)\.u_gate} $gate]} {
        return "merged path"
    }
    if {[string match {u_merge.g_fork*.u_fork_gate*} $gate]} {
        return "forks"
    }
    if {[string match {u_store.u_readout.u_*gate*} $gate]} {
        return "readout"
    }
    if {[string match {u_store*queue.u_gate*} $gate] || [string match {u_store.u_store_gate*} $gate]} {
        return "store ports"
    }
    if {[string match {u_store.u_group*.u_rdata_gate*} $gate]} {
        return "bank read data"
    }
    if {$gate ne ""} {
        return "configuration"
    }
    return "ungated"
}

set arrivals [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getName] ni {CLK A_CLK clk_i} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins "[$inst getName]/[$mterm getName]"]
        set group [branch_group $inst $mterm]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] && [get_name [lindex $clocks 0]] eq "axi_clk"} {
            set group "axi_clk"
        }
        dict lappend arrivals $group [get_property $pin arrival_max_rise]
    }
}

set report [open $out/branches.txt w]
puts $report [format "%-16s %6s %8s %8s %8s" branch pins min mean max]
dict for {group values} $arrivals {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    puts $report [format "%-16s %6d %8.3f %8.3f %8.3f" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
close $report

# SCAN ENABLE TREE
# Buffers and inverters are followed from scan_en_i down to the flops' SCE
# pins and the gates' SCE pins, level by level.
set net [[[ord::get_db_block] findBTerm scan_en_i] getNet]
set level 0
set widest 0
set cells 0
set sinks 0
set nets [list $net]
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                incr cells
                incr loads
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next [$output getNet]
                    }
                }
            } elseif {![string match {sg13g2_antenna*} $master]} {
                incr sinks
                incr loads
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr level
}
set report [open $out/scan_enable.txt w]
puts $report "scan_en_i: $sinks loads behind $cells buffers and inverters in [expr {$level - 1}] levels, at most $widest loads a net"
close $report
