// Two-port 512 x 32 SRAM, port A writes and port B reads.
module hag_sram_2p_512x32 (
  input  logic        clk_i,
  input  logic        wr_en_i,
  input  logic [8:0]  wr_addr_i,
  input  logic [31:0] wr_data_i,
  input  logic        rd_en_i,
  input  logic [8:0]  rd_addr_i,
  output logic [31:0] rd_data_o
);

  logic [31:0] unused_a_dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk_i),
    .A_MEN       (wr_en_i),
    .A_WEN       (wr_en_i),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr_i),
    .A_DIN       (wr_data_i),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk_i),
    .B_MEN       (rd_en_i),
    .B_WEN       (1'b0),
    .B_REN       (rd_en_i),
    .B_ADDR      (rd_addr_i),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_data_o),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
