create_clock -name clk -period 0.3 [get_ports clk_i]
set_input_delay 0.2 -clock clk [get_ports {d_i rst_ni}]
set_output_delay 0.2 -clock clk [get_ports q_o]
