// Reset synchroniser that clocks both assertion and release, with a test-mode bypass.
module hag_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic test_mode_i,
  output logic rst_no
);

  logic [STAGES-1:0] stage_q;

  // STAGES
  // These flops have no reset pin in use, because the reset port is their
  // data. They must stay out of the scan chains.
  always_ff @(posedge clk_i) begin
    stage_q[0] <= rst_ni;
    for (int i = 1; i < STAGES; i++) begin
      stage_q[i] <= stage_q[i-1];
    end
  end

  // TEST BYPASS
  assign rst_no = test_mode_i ? rst_ni : stage_q[STAGES-1];

endmodule
