# DESIGN
# A plain sta session: the sign-off helper is not sourced, so constraints
# that still need it fail to read.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_NAME)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# RESULT
set out [open $::env(HANDOFF_RESULT) w]
puts $out "corner $::env(HANDOFF_CORNER)"
foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    puts $out "clock [get_name $clock] [format %.4f [get_property $clock period]] [lsort $sources]"
}

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
}
puts $out "unannotated_drivers $bare"

set side [expr {$::env(HANDOFF_CHECK) eq "setup" ? "max" : "min"}]
puts $out "slack [format %.4f [worst_slack -$side]]"
set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
if {$path ne ""} {
    puts $out "from [get_full_name [get_property $path startpoint]]"
    puts $out "to [get_full_name [get_property $path endpoint]]"
}
# Port paths by interface, for the closure report's table of budgets.
set interfaces {
    adc {-from {adc_i[*]}}
    time {-from {time_i[*] time_slice_i}}
    ro_ready {-from ro_ready_i}
    ro_out {-to {ro_data_o[*] ro_valid_o}}
    axi_in {-from {axi_*_i axi_*_i[*]}}
    axi_out {-to {axi_*_o axi_*_o[*]}}
}
foreach {name ports} $interfaces {
    lassign $ports direction pattern
    set path [lindex [find_timing_paths $direction [get_ports $pattern] -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} {
        error "no $side path for the $name ports"
    }
    puts $out "port $name [format %.4f [get_property $path slack]]"
}

# Paths between the clocks bound how far apart the chip may bring their
# edges to the pins.
foreach from [all_clocks] {
    foreach to [all_clocks] {
        if {$from eq $to} {
            continue
        }
        set path [lindex [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1] 0]
        if {$path ne ""} {
            puts $out "between [get_name $from] [get_name $to] [format %.4f [get_property $path slack]]"
        }
    }
}
puts $out "end"
close $out
