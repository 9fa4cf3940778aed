# CLOCK
# Both clock ports carry the shift clock.
create_clock -name scan_clk -period 40.0 -waveform {0 20.0} [get_ports {clk_i clk_axi_i}]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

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
# Shift holds the scan enable on, which also opens every clock gate, and
# test_mode_i replaces each synchroniser's output by its reset port.
set_case_analysis 1 [get_ports scan_en_i]
set_case_analysis 1 [get_ports test_mode_i]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains, 40% of the shift period each way
set_input_delay {*}$outside -max 16.0 [get_ports scan_in_i*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in_i*]
set_output_delay {*}$outside -max 16.0 [get_ports scan_out_o*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out_o*]

# The tester holds the resets, which reach the registers through the bypass.
set_input_delay {*}$outside -max 16.0 [get_ports {rst_ni rst_axi_ni}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_ni rst_axi_ni}]

# Functional ports keep their func budgets on the shift clock.
set_input_delay {*}$outside -max 3.2 [get_ports adc_i*]
set_input_delay {*}$outside -min 0.0 [get_ports adc_i*]
set_input_delay {*}$outside -max 4.0 [get_ports {time_i* time_slice_i}]
set_input_delay {*}$outside -min 0.0 [get_ports {time_i* time_slice_i}]
set_input_delay {*}$outside -max 3.6 [get_ports ro_ready_i]
set_input_delay {*}$outside -min 0.0 [get_ports ro_ready_i]
set_output_delay {*}$outside -max 3.6 [get_ports {ro_data_o* ro_valid_o}]
set_output_delay {*}$outside -min 0.0 [get_ports {ro_data_o* ro_valid_o}]

set axi_inputs [get_ports {axi_awaddr_i* axi_awvalid_i axi_wdata_i* axi_wstrb_i* axi_wvalid_i axi_bready_i axi_araddr_i* axi_arvalid_i axi_rready_i}]
set axi_outputs [get_ports {axi_awready_o axi_wready_o axi_bresp_o* axi_bvalid_o axi_arready_o axi_rdata_o* axi_rresp_o* axi_rvalid_o}]
set_input_delay {*}$outside -max 7.2 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 7.2 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs
