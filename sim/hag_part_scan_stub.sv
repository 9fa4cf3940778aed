// Partition block for the top's scan shift, with two shift stages per chain.
module hag_part (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic [79:0] adc_i,
  input  logic [31:0] time_i,
  input  logic [5:0]  thr_offset_i,
  output logic [63:0] hit_data_o,
  output logic        hit_valid_o,
  input  logic        hit_ready_i,
  output logic [31:0] hit_wmark_o,
  output logic [9:0]  hit_level_o,
  input  logic        cfg_req_i,
  input  logic        cfg_we_i,
  input  logic [7:0]  cfg_addr_i,
  input  logic [31:0] cfg_wdata_i,
  output logic        cfg_ack_o,
  output logic [31:0] cfg_rdata_o,
  output logic        rst_done_o,
  input  logic        scan_en_i,
  input  logic        test_mode_i,
  input  logic [3:0]  scan_in_i,
  output logic [3:0]  scan_out_o
);

  logic [3:0] first_q;
  logic [3:0] second_q;

  // A stage takes x unless both test inputs reach the block high.
  always_ff @(posedge clk_i) begin
    if (scan_en_i === 1'b1 && test_mode_i === 1'b1) begin
      first_q  <= scan_in_i;
      second_q <= first_q;
    end else begin
      first_q  <= 'x;
      second_q <= 'x;
    end
  end

  assign scan_out_o  = second_q;
  assign hit_data_o  = '0;
  assign hit_valid_o = 1'b0;
  assign hit_wmark_o = '0;
  assign hit_level_o = '0;
  assign cfg_ack_o   = 1'b0;
  assign cfg_rdata_o = '0;
  assign rst_done_o  = 1'b0;

endmodule
