# CLOCKS
# axi_clk is divided from the core clock outside the block and rises with
# every second clk edge. Both start at time zero, so the paths between them
# are timed as synchronous.
create_clock -name clk -period 8.0 -waveform {0 4.0} [get_ports clk_i]
create_clock -name axi_clk -period 16.0 -waveform {0 8.0} [get_ports clk_axi_i]
set_clock_uncertainty -setup 0.25 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_clk}]

# Once the tree is built the flow reads this file again with clock_tree_built
# set, so that the port budgets below count from the mean register arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift and the reset bypass are off in func.
set_case_analysis 0 [get_ports scan_en_i]
set_case_analysis 0 [get_ports test_mode_i]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# ADC samples, from the adjacent array
set_input_delay {*}$core -max 3.2 [get_ports adc_i*]
set_input_delay {*}$core -min 0.0 [get_ports adc_i*]

# Time and slice strobe, from the timing unit across the die
set_input_delay {*}$core -max 4.0 [get_ports {time_i* time_slice_i}]
set_input_delay {*}$core -min 0.0 [get_ports {time_i* time_slice_i}]

# Readout
set_input_delay {*}$core -max 3.6 [get_ports ro_ready_i]
set_input_delay {*}$core -min 0.0 [get_ports ro_ready_i]
set_output_delay {*}$core -max 3.6 [get_ports {ro_data_o* ro_valid_o}]
set_output_delay {*}$core -min 0.0 [get_ports {ro_data_o* ro_valid_o}]

# AXI4-Lite
set axi_inputs [get_ports {axi_awaddr_i* axi_awvalid_i axi_wdata_i* axi_wstrb_i* axi_wvalid_i axi_bready_i axi_araddr_i* axi_arvalid_i axi_rready_i}]
set axi_outputs [get_ports {axi_awready_o axi_wready_o axi_bresp_o* axi_bvalid_o axi_arready_o axi_rdata_o* axi_rresp_o* axi_rvalid_o}]
set_input_delay {*}$axi -max 7.2 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 7.2 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Scan ports carry nothing in func, but the scan data pins are still timed.
set_input_delay {*}$core -max 3.2 [get_ports scan_in_i*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in_i*]
set_output_delay {*}$core -max 3.2 [get_ports scan_out_o*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out_o*]

# RESETS
# Each reset port is asynchronous and only the first flop of its
# synchroniser reads it in func. The wire to that flop is bounded to one
# period of its domain, and its hold check is dropped.
#
# The synchronised core reset enters the AXI domain through u_rst_core_axi,
# the one crossing between the clocks. It is bounded to one core period,
# with no hold check.
#
# Synthesis reads this file with ::hag_synthesis set. It leaves the load
# multiplexer in place of a clock gate wherever a register's clear is not
# timed, and every top register is cleared behind the reset's test bypass.
# For synthesis the reset ports are therefore timed into the first stage
# alone and the crossing keeps no exception; it times no hold and bounds the
# crossing at one core period anyway (run 012).
if {[info exists ::hag_synthesis] && $::hag_synthesis} {
    set_input_delay 0.0 -clock clk [get_ports {rst_ni test_mode_i}]
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_ni] -to [get_pins {u_rst_core.stage_q[0]*/D}]
    set_input_delay 0.0 -clock axi_clk [get_ports rst_axi_ni]
    set_max_delay 16.0 -ignore_clock_latency -from [get_ports rst_axi_ni] -to [get_pins {u_rst_axi.stage_q[0]*/D}]
    set_false_path -hold -from [get_ports {rst_ni rst_axi_ni}]
} else {
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_ni]
    set_max_delay 16.0 -ignore_clock_latency -from [get_ports rst_axi_ni]
    set_false_path -hold -from [get_ports {rst_ni rst_axi_ni}]
    set_max_delay 8.0 -ignore_clock_latency -from [get_pins {u_rst_core.stage_q[1]*/CLK}] -to [get_pins {u_rst_core_axi.stage_q[0]*/D}]
    set_false_path -hold -from [get_pins {u_rst_core.stage_q[1]*/CLK}] -to [get_pins {u_rst_core_axi.stage_q[0]*/D}]
}
