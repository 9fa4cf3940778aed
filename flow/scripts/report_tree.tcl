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
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/hag_part.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $out/hag_part.spef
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
    report_checks -corner $corner -path_delay min -group_path_count 20 -digits 3 > $out/hold_paths_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_clock_latency -clock clk > $out/latency.txt
report_design_area > $out/area.txt

# LATENCY BY BRANCH
# Each clock pin is traced up through the tree's buffers to the gate or the
# port that feeds it, and the slow corner's arrival is summed by branch and
# unit.
proc branch_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return root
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
    return root
}

set arrivals [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getName] ni {CLK A_CLK B_CLK} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set name [$inst getName]
        set branch [branch_of $iterm]
        if {[$master getName] eq "sg13g2_slgcp_1"} {
            set group [expr {[string match {g_lane*} $name] ? "channel gates" : "register gates"}]
        } elseif {[string match {g_lane*u_gate*} $branch]} {
            set group "gated channels"
        } elseif {$branch ne "root"} {
            set group "gated registers"
        } elseif {[$master isBlock]} {
            set group "FIFO [$mterm getName]"
        } elseif {[regexp {^g_lane\\\[\d\\\]\.u_channel\.} $name]} {
            set group "restorers"
        } elseif {[regexp {^(u_[a-z]+)\.} $name -> unit]} {
            set group $unit
        } else {
            set group "partition"
        }
        set pin [get_pins "$name/[$mterm getName]"]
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
# pins, level by level.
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
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCE"} {
                incr sinks
                incr loads
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                incr cells
                incr loads
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr level
}
set report [open $out/scan_enable.txt w]
puts $report "scan_en_i: $sinks scan enables behind $cells buffers and inverters in [expr {$level - 1}] levels, at most $widest loads a net"
close $report
