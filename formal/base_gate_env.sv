// One lane's channel with the restorer's gates as the partition builds them
// (rtl/hag_part.sv, g_lane): each gate opens for its bit of the channel's
// base_step_o or in the reset. The lane's own gate is open throughout, and
// every input changes only at a rising clk edge.
module base_gate_env
  import hag_pkg::*;
(
  input  logic                        reset_request,
  input  logic [SAMPLE_W-1:0]         sample_i,
  input  logic [STAMP_W-1:0]          stamp_i,
  input  logic [STAMP_W-1:0]          stamp_prev_i,
  input  logic                        enable_i,
  input  logic [THRESH_W-1:0]         threshold_i,
  input  logic [OFFSET_W-1:0]         offset_i,
  input  logic [SHIFT_W-1:0]          shift_i,
  input  logic [TAPS*WEIGHT_W-1:0]    weights_i,
  input  logic                        pop_i,
  output logic [SAMPLE_W-1:0]         baseline_o,
  output logic                        busy_o,
  output logic [STAMP_W-1:0]          lb_o,
  output logic                        rec_valid_o,
  output logic [REC_CH_LSB-1:0]       rec_o,
  output logic                        drop_o
);

  // CLOCK
  // One formal step is half a clk period, and clk starts low.
  (* gclk *) logic global_clk;
  logic clk_i = 1'b0;

  always @(posedge global_clk) clk_i <= !clk_i;

  // RESET
  // Low from the start; it changes only at a rising clk edge.
  logic rst_q = 1'b0;

  always @(posedge clk_i) begin
    rst_q <= !reset_request;
  end

  // INPUTS
  logic [SAMPLE_W-1:0]      sample_q;
  logic [STAMP_W-1:0]       stamp_q;
  logic [STAMP_W-1:0]       stamp_prev_q;
  logic                     enable_q;
  logic [THRESH_W-1:0]      threshold_q;
  logic [OFFSET_W-1:0]      offset_q;
  logic [SHIFT_W-1:0]       shift_q;
  logic [TAPS*WEIGHT_W-1:0] weights_q;
  logic                     pop_q;

  always @(posedge clk_i) begin
    sample_q <= sample_i;
    stamp_q <= stamp_i;
    stamp_prev_q <= stamp_prev_i;
    enable_q <= enable_i;
    threshold_q <= threshold_i;
    offset_q <= offset_i;
    shift_q <= shift_i;
    weights_q <= weights_i;
    pop_q <= pop_i;
  end

  // LANE
  logic [1:0] base_step;
  logic [1:0] base_clk;

  hag_clock_gate u_base_gate (
    .clk_i     (clk_i),
    .en_i      (base_step[0] || !rst_q),
    .test_en_i (1'b0),
    .clk_o     (base_clk[0])
  );

  hag_clock_gate u_base_high_gate (
    .clk_i     (clk_i),
    .en_i      (base_step[1] || !rst_q),
    .test_en_i (1'b0),
    .clk_o     (base_clk[1])
  );

  hag_channel dut (
    .clk_i        (clk_i),
    .base_clk_i   (base_clk),
    .gated_clk_i  (clk_i),
    .rst_ni       (rst_q),
    .sample_i     (sample_q),
    .stamp_i      (stamp_q),
    .stamp_prev_i (stamp_prev_q),
    .enable_i     (enable_q),
    .threshold_i  (threshold_q),
    .offset_i     (offset_q),
    .shift_i      (shift_q),
    .weights_i    (weights_q),
    .baseline_o   (baseline_o),
    .busy_o       (busy_o),
    .lb_o         (lb_o),
    .rec_valid_o  (rec_valid_o),
    .rec_o        (rec_o),
    .pop_i        (pop_q),
    .drop_o       (drop_o),
    .base_step_o  (base_step)
  );

endmodule
