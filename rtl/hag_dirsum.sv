// Direction-weighted charge sums over a hit and its coincident neighbours.
module hag_dirsum
  import hag_pkg::*;
(
  input  logic                                   clk_i,
  input  logic                                   rst_ni,
  input  logic                                   test_en_i,

  // ITEMS FROM COINCIDENCE
  input  logic                                   in_valid_i,
  input  logic [1:0]                             in_kind_i,
  input  logic [REC_W-1:0]                       in_data_i,
  input  logic [NUM_PMT-1:0]                     in_mask_i,
  input  logic                                   in_coinc_i,
  output logic                                   in_ready_o,
  input  logic [NUM_PMT-1:0][2:0][PROD_W-1:0]    table_prod_i,

  // ITEMS TO PACKER
  output logic                                   out_valid_o,
  output logic [1:0]                             out_kind_o,
  output logic [REC_W-1:0]                       out_data_o,
  output logic [NUM_PMT-1:0]                     out_mask_o,
  output logic                                   out_coinc_o,
  output logic [2:0][SUM_W-1:0]                  out_sum_o,      // X, Y, Z
  input  logic                                   out_ready_i
);

  // Eight entries per group: three adder levels in the read cycle and two in
  // the next.
  localparam int GROUPS = 4;
  localparam int GROUP_W = PROD_W + 3;

  logic                                          gclk;

  logic [2:0][31:0][PROD_W-1:0]                  level0;
  logic [2:0][15:0][PROD_W:0]                    level1;
  logic [2:0][7:0][PROD_W+1:0]                   level2;
  logic [2:0][GROUPS-1:0][GROUP_W-1:0]           level3;
  logic [2:0][1:0][GROUP_W:0]                    level4;

  logic                                          read_valid;
  logic [1:0]                                    read_kind;
  logic [REC_W-1:0]                              read_data;
  logic [NUM_PMT-1:0]                            read_mask;
  logic                                          read_coinc;
  logic [2:0][GROUPS-1:0][GROUP_W-1:0]           read_group;
  logic [2:0][SUM_REG_W-1:0]                     sum_q;

  // CLOCK GATE
  hag_clock_gate u_gate (
    .clk_i     (clk_i),
    .en_i      (out_ready_i && (in_valid_i || read_valid || out_valid_o)),
    .test_en_i (test_en_i),
    .clk_o     (gclk)
  );

  // The table read advances with the compare that precedes it, so no later
  // hit can write the table between the two.
  assign in_ready_o = out_ready_i;

  // TABLE READ AND GROUP SUMS
  always_comb begin
    for (int d = 0; d < 3; d++) begin
      for (int j = 0; j < 32; j++) begin
        level0[d][j] = '0;
      end
      for (int j = 0; j < NUM_PMT; j++) begin
        level0[d][j] = table_prod_i[j][d] & {PROD_W{in_mask_i[j]}};
      end
      for (int j = 0; j < 16; j++) begin
        level1[d][j] = $signed(level0[d][2*j]) + $signed(level0[d][2*j+1]);
      end
      for (int j = 0; j < 8; j++) begin
        level2[d][j] = $signed(level1[d][2*j]) + $signed(level1[d][2*j+1]);
      end
      for (int j = 0; j < GROUPS; j++) begin
        level3[d][j] = $signed(level2[d][2*j]) + $signed(level2[d][2*j+1]);
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid_i;
    end
  end

  always_ff @(posedge gclk) begin
    read_kind <= in_kind_i;
    read_data <= in_data_i;
    read_mask <= in_mask_i;
    read_coinc <= in_coinc_i;
    read_group <= level3;
  end

  // FINAL SUMS
  always_comb begin
    for (int d = 0; d < 3; d++) begin
      for (int j = 0; j < 2; j++) begin
        level4[d][j] = $signed(read_group[d][2*j]) + $signed(read_group[d][2*j+1]);
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      out_valid_o <= 1'b0;
    end else begin
      out_valid_o <= read_valid;
    end
  end

  // A sum of at most 31 products of magnitude 2^16 or less stays within
  // 22 bits, so the top bit of the 23-bit field is a copy of bit 21.
  always_ff @(posedge gclk) begin
    out_kind_o <= read_kind;
    out_data_o <= read_data;
    out_mask_o <= read_mask;
    out_coinc_o <= read_coinc;
    for (int d = 0; d < 3; d++) begin
      sum_q[d] <= SUM_REG_W'($signed(level4[d][0]) + $signed(level4[d][1]));
    end
  end

  for (genvar d = 0; d < 3; d++) begin : g_sum
    assign out_sum_o[d] = SUM_W'($signed(sum_q[d]));
  end

endmodule
