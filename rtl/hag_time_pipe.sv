// Time and slice strobe registers from the west edge to the partitions and the packer.
module hag_time_pipe
  import hag_pkg::*;
(
  input  logic                               clk_i,
  input  logic                               rst_ni,
  input  logic [TIME_W-1:0]                  time_i,
  input  logic                               time_slice_i,
  output logic [TIME_W-1:0]                  now_o,
  output logic                               slice_valid_o,
  output logic [TIME_W-1:0]                  slice_time_o,
  output logic [NUM_PART-1:0][STAMP_W-1:0]   part_time_o
);

  logic [TIME_W-1:0] time_q;
  logic              slice_q;

  // WEST EDGE
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      time_q <= '0;
      slice_q <= 1'b0;
    end else begin
      time_q <= time_i;
      slice_q <= time_slice_i;
    end
  end

  assign now_o = time_q;
  assign slice_valid_o = slice_q;
  assign slice_time_o = time_q;

  // PARTITION COPIES
  // One register per partition, placed at its time_i pins.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      part_time_o <= '0;
    end else begin
      for (int p = 0; p < NUM_PART; p++) begin
        part_time_o[p] <= time_q[STAMP_W-1:0];
      end
    end
  end

endmodule
