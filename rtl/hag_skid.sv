// Two-entry buffer that registers both the data and the ready of a stream.
module hag_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk_i,
  input  logic             rst_ni,
  input  logic             in_valid_i,
  input  logic [WIDTH-1:0] in_data_i,
  output logic             in_ready_o,
  output logic             out_valid_o,
  output logic [WIDTH-1:0] out_data_o,
  input  logic             out_ready_i
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  // OUTPUT STAGE
  // The data registers are qualified by their valid bits and take no reset.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      out_valid_o <= 1'b0;
    end else if (!out_valid_o || out_ready_i) begin
      out_valid_o <= spare_valid || (in_valid_i && in_ready_o);
    end
  end

  always_ff @(posedge clk_i) begin
    if (!out_valid_o || out_ready_i) begin
      out_data_o <= spare_valid ? spare_data : in_data_i;
    end
  end

  // SPARE ENTRY
  // It catches the word accepted in the cycle in which the output stalls,
  // because the ready seen upstream is one cycle old.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      spare_valid <= 1'b0;
    end else if (!out_valid_o || out_ready_i) begin
      spare_valid <= 1'b0;
    end else if (in_valid_i && in_ready_o) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (out_valid_o && !out_ready_i && in_valid_i && in_ready_o) begin
      spare_data <= in_data_i;
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      in_ready_o <= 1'b0;
    end else begin
      in_ready_o <= !spare_valid && !(out_valid_o && !out_ready_i && in_valid_i && in_ready_o);
    end
  end

endmodule
