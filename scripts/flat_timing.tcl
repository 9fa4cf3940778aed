# DESIGN
# The top's netlist with the partition's netlist linked under each of its
# instances, so that every path is timed through both levels.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PART_NETLIST)
link_design $::env(FLAT_TOP)

set parts [get_cells $::env(FLAT_PARTS)]
if {[llength $parts] != [llength $::env(FLAT_PARTS)]} {
    error "found [llength $parts] of the instances $::env(FLAT_PARTS)"
}
foreach part $parts {
    if {[get_property $part is_hierarchical] ne "1"} {
        error "[get_full_name $part] is not linked to the partition's netlist"
    }
}

# PARASITICS
# Each partition's file is read under its instance.
proc read_parasitics {file args} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}
read_parasitics $::env(FLAT_TOP_SPEF)
foreach part $::env(FLAT_PARTS) {
    read_parasitics $::env(FLAT_PART_SPEF) -path $part
}

# CONSTRAINTS
# Extracted parasitics come with the built clock tree, so the clocks are
# propagated and the port budgets count from the mean register arrival.
# Placement has no tree and keeps the clocks ideal.
if {$::env(FLAT_PARASITICS) eq "extracted"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

# RESULT
set out [open $::env(FLAT_RESULT) w]
puts $out "mode $::env(FLAT_MODE)"
puts $out "corner $::env(FLAT_CORNER)"
puts $out "parasitics $::env(FLAT_PARASITICS)"
puts $out "cells [llength [get_cells -hierarchical *]]"

# DRIVERS WITHOUT PARASITICS
# Such a driver counts only where it has a load and is not held constant.
# Tie cells and unread macro outputs carry no estimate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
}
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    if {[set pin [get_pins -quiet $name]] ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        set value [sta::pin_sim_logic_value $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
        set value [sta::pin_sim_logic_value [sta::get_port_pin_error port [get_ports $name]]]
    } else {
        error "report_parasitic_annotation names $name, which is no pin or port"
    }
    if {$net eq "" || $value in {0 1}} {
        continue
    }
    set loads 0
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_full_name $other] ne $name && [get_property $other direction] ne "output"} {
            incr loads
        }
    }
    foreach other [get_ports -quiet -of_objects $net] {
        if {[get_property $other direction] ne "input"} {
            incr loads
        }
    }
    if {$loads} {
        lappend bare $name
    }
}
puts $out "unannotated_drivers $listed"
puts $out "unannotated_loaded [llength $bare]"
foreach name [lrange $bare 0 9] {
    puts $out "unannotated $name"
}

# SLACK
foreach {check side} {setup max hold min} {
    puts $out "${check}_wns [format %.4f [worst_slack -$side]]"
    puts $out "${check}_tns [format %.4f [total_negative_slack -$side]]"
    foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
        set from [get_full_name [get_property $end startpoint]]
        set to [get_full_name [get_property $end endpoint]]
        puts $out "worst $check [format %.4f [get_property $end slack]] $from $to"
        break
    }
}

# PATHS ACROSS THE PARTITION BOUNDARY
# Data paths through a partition pin: between a partition and the top, and
# from one partition to another. The worst are listed, and every failing
# endpoint is counted.
set boundary [get_pins -of_objects $parts -filter "direction != internal"]
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -through $boundary -sort_by_slack \
                  -group_path_count $::env(FLAT_LISTED) -endpoint_path_count 1]
    foreach end [lrange $ends 0 [expr {$::env(FLAT_LISTED) - 1}]] {
        set slack [format %.4f [get_property $end slack]]
        set from [get_full_name [get_property $end startpoint]]
        set to [get_full_name [get_property $end endpoint]]
        puts $out "path $check $slack $from $to"
    }
    set failing [find_timing_paths -path_delay $side -through $boundary -slack_max 0 \
                     -group_path_count 1000000 -endpoint_path_count 1]
    puts $out "${check}_crossing_failing [llength $failing]"
}
puts $out "end"
close $out
