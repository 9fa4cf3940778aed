module hit_valid_env
  import hag_pkg::*;
#(
  parameter int CORE_RESET_CYCLES = 16   // shortest core reset, in clk cycles
) (
  input  logic               core_reset_request,
  input  logic               enable_i,        // the hit-path gate's other terms
  input  logic               claim_i,
  input  logic               wr_valid_i,
  input  logic [REC_W-1:0]   wr_data_i,
  input  logic               fork_ready_i,
  output logic               room_o,
  output logic [REC_W-1:0]   out_data_o,
  output logic [LEVEL_W-1:0] level_o,
  output logic               fork_take_q      // the fork's pin register takes a record
);

  // CLOCK
  // One formal step is half a clk period, and clk starts low.
  (* gclk *) logic global_clk;
  logic clk_i = 1'b0;

  always @(posedge global_clk) clk_i <= !clk_i;

  // RESETS
  // The synchronised core reset changes only at a rising clk edge and, once
  // low, stays low for at least its shortest length. The partition's reset is
  // that reset registered once more. Both are low from the start.
  logic       core_rst_n = 1'b0;
  logic [4:0] core_low = '0;      // clk edges seen with core_rst_n low
  logic       rst_q = 1'b0;

  always @(posedge clk_i) begin
    if (core_rst_n || core_low == 5'(CORE_RESET_CYCLES - 1)) core_rst_n <= !core_reset_request;
    if (core_rst_n) core_low <= '0;
    else if (core_low != 5'(CORE_RESET_CYCLES - 1)) core_low <= core_low + 1'b1;
    rst_q <= core_rst_n;
  end

  // PARTITION
  // Reset done as in the partition. Every other input changes only at a
  // rising clk edge.
  logic [3:0]       done_q;
  logic             enable_q;
  logic             claim_q;
  logic             wr_valid_q;
  logic [REC_W-1:0] wr_data_q;
  logic             ready_q;

  always @(posedge clk_i or negedge rst_q) begin
    if (!rst_q) begin
      done_q <= '0;
    end else begin
      done_q <= {done_q[2:0], 1'b1};
    end
  end

  always @(posedge clk_i) begin
    enable_q <= enable_i;
    claim_q <= claim_i;
    wr_valid_q <= wr_valid_i;
    wr_data_q <= wr_data_i;
    ready_q <= fork_ready_i;
  end

  logic gated_clk;
  logic out_valid;

  hag_clock_gate u_gate (
    .clk_i     (clk_i),
    .en_i      (enable_q || !done_q[3]),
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
    .out_valid_o (out_valid),
    .out_ready_i (ready_q),
    .level_o     (level_o)
  );

  // FORK
  // The top reads the partition's valid only here, in the core reset domain.
  always @(posedge clk_i or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fork_take_q <= 1'b0;
    end else begin
      fork_take_q <= out_valid && fork_ready_i;
    end
  end

endmodule
