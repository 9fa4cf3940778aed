# CLOCK
create_clock -name clk -period 8.0 -waveform {0 4.0} [get_ports clk_i]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
set outside [at_mean_arrival clk]

# Samples come from the top's adc ports through buffers alone: the top's
# 3.2 ns plus 0.3 ns of port buffer and wire to the farthest pin.
set_input_delay {*}$outside -max 3.5 [get_ports adc_i*]
set_input_delay {*}$outside -min 0.0 [get_ports adc_i*]

# Every other input leaves a top register placed near its pin.
set from_top [get_ports {rst_ni time_i* thr_offset_i* hit_ready_i cfg_req_i cfg_we_i cfg_addr_i* cfg_wdata_i* scan_in_i*}]
set_input_delay {*}$outside -max 1.2 $from_top
set_input_delay {*}$outside -min 0.0 $from_top

# Every output ends at a top register placed near its pin.
set_output_delay {*}$outside -max 1.2 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
