# CLOCK
create_clock -name scan_clk -period 40.0 -waveform {0 20.0} [get_ports clk_i]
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
# bypasses the reset with its port.
set_case_analysis 1 [get_ports scan_en_i]
set_case_analysis 1 [get_ports test_mode_i]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Chain ends run straight to the top's scan ports, so they get 40% of the
# shift period each way.
set_input_delay {*}$outside -max 16.0 [get_ports scan_in_i*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in_i*]
set_output_delay {*}$outside -max 16.0 [get_ports scan_out_o*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out_o*]

# Functional pins keep their func budgets on the shift clock.
set_input_delay {*}$outside -max 3.5 [get_ports adc_i*]
set_input_delay {*}$outside -min 0.0 [get_ports adc_i*]

set from_top [get_ports {rst_ni time_i* thr_offset_i* hit_ready_i cfg_req_i cfg_we_i cfg_addr_i* cfg_wdata_i*}]
set_input_delay {*}$outside -max 1.2 $from_top
set_input_delay {*}$outside -min 0.0 $from_top

set to_top [get_ports {hit_data_o* hit_valid_o hit_wmark_o* hit_level_o* cfg_ack_o cfg_rdata_o* rst_done_o}]
set_output_delay {*}$outside -max 1.2 $to_top
set_output_delay {*}$outside -min 0.0 $to_top
