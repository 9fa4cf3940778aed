module scan_case (clk_i,
    rst_ni,
    scan_en_i,
    test_mode_i,
    d_i,
    q_o,
    scan_in_i,
    scan_out_o);
 input clk_i;
 input rst_ni;
 input scan_en_i;
 input test_mode_i;
 input d_i;
 output q_o;
 input [1:0] scan_in_i;
 output [1:0] scan_out_o;

 wire rst_b;
 wire se;
 wire gclk;
 wire q0a;
 wire q0b;
 wire q1a;
 wire q1a_n;
 wire q1a_b;

 sg13g2_buf_1 reset_buffer (.A(rst_ni),
    .X(rst_b));
 sg13g2_buf_1 enable_buffer (.A(scan_en_i),
    .X(se));
 sg13g2_slgcp_1 gate (.GATE(d_i),
    .SCE(test_mode_i),
    .CLK(clk_i),
    .GCLK(gclk));
 sg13g2_sdfrbpq_1 flop0a (.CLK(clk_i),
    .D(d_i),
    .RESET_B(rst_b),
    .SCD(scan_in_i[0]),
    .SCE(se),
    .Q(q0a));
 sg13g2_sdfrbpq_1 flop0b (.CLK(gclk),
    .D(q0a),
    .RESET_B(rst_b),
    .SCD(q0a),
    .SCE(se),
    .Q(q0b));
 sg13g2_sdfrbpq_1 flop0c (.CLK(clk_i),
    .D(q0b),
    .RESET_B(rst_b),
    .SCD(q0b),
    .SCE(se),
    .Q(scan_out_o[0]));
 sg13g2_sdfrbpq_1 flop1a (.CLK(gclk),
    .D(q0b),
    .RESET_B(rst_b),
    .SCD(scan_in_i[1]),
    .SCE(se),
    .Q(q1a));
 sg13g2_inv_1 chain_invert (.A(q1a),
    .Y(q1a_n));
 sg13g2_inv_1 chain_restore (.A(q1a_n),
    .Y(q1a_b));
 sg13g2_sdfrbpq_1 flop1b (.CLK(clk_i),
    .D(q1a),
    .RESET_B(rst_b),
    .SCD(q1a_b),
    .SCE(se),
    .Q(scan_out_o[1]));
 sg13g2_buf_1 output_buffer (.A(scan_out_o[0]),
    .X(q_o));
endmodule
