# CLOCK
create_clock -name clk -period 8.0 [get_ports clk_i]

# PORTS
set_input_delay 1.6 -clock clk [delete_from_list [all_inputs] [get_ports {clk_i rst_ni}]]
set_output_delay 1.6 -clock clk [all_outputs]
