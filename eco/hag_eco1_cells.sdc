# CORE CLOCK
create_clock -name clk -period 8.0 [get_ports clk_i]
set_input_delay 2.0 -clock clk [delete_from_list [all_inputs] [get_ports clk_i]]
set_output_delay 2.0 -clock clk [all_outputs]
