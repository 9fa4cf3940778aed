module hit_fifo_env
  import hag_pkg::*;
(
  input  logic               rst_ni,
  input  logic               enable_i,        // the hit-path gate's enable
  input  logic               claim_i,
  input  logic               wr_valid_i,
  input  logic [REC_W-1:0]   wr_data_i,
  input  logic               out_ready_i,
  output logic               room_o,
  output logic [REC_W-1:0]   out_data_o,
  output logic               out_valid_o,
  output logic [LEVEL_W-1:0] level_o
);

  // CLOCK
  // One formal step is half a clk period, and clk starts low.
  (* gclk *) logic global_clk;
  logic clk_i = 1'b0;

  always @(posedge global_clk) clk_i <= !clk_i;

  // PARTITION REGISTERS
  // Every input changes only at a rising clk edge, and reset is asserted at
  // the start.
  logic             rst_q = 1'b0;
  logic             enable_q;
  logic             claim_q;
  logic             wr_valid_q;
  logic [REC_W-1:0] wr_data_q;
  logic             ready_q;

  always @(posedge clk_i) begin
    rst_q <= rst_ni;
    enable_q <= enable_i;
    claim_q <= claim_i;
    wr_valid_q <= wr_valid_i;
    wr_data_q <= wr_data_i;
    ready_q <= out_ready_i;
  end

  logic gated_clk;

  hag_clock_gate u_gate (
    .clk_i     (clk_i),
    .en_i      (enable_q),
    .test_en_i (1'b0),
    .clk_o     (gated_clk)
  );

  hag_hit_fifo dut (
    .clk_i       (clk_i),
    .gated_clk_i (gated_clk),
    .rst_ni      (rst_q),
    .test_en_i   (1'b0),
    .claim_i     (claim_q),
    .room_o      (room_o),
    .wr_valid_i  (wr_valid_q),
    .wr_data_i   (wr_data_q),
    .out_data_o  (out_data_o),
    .out_valid_o (out_valid_o),
    .out_ready_i (ready_q),
    .level_o     (level_o)
  );

endmodule
