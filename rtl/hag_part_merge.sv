// Eight-way merge of the channel output registers in time order.
module hag_part_merge
  import hag_pkg::*;
(
  input  logic                        clk_i,
  input  logic                        rst_ni,
  input  logic [LANES*STAMP_W-1:0]    lb_i,
  input  logic [LANES-1:0]            rec_valid_i,
  input  logic [LANES*REC_CH_LSB-1:0] rec_i,
  output logic [LANES-1:0]            pop_o,
  input  logic                        room_i,
  output logic [STAMP_W-1:0]          frontier_o,
  output logic                        out_valid_o,
  output logic [REC_W-1:0]            out_data_o
);

  localparam int PAIRS = LANES / 2;
  localparam int LANE_W = $clog2(LANES);

  // PAIR ROUND
  // The odd lane of a pair wins only when it is strictly earlier.
  logic [STAMP_W-1:0] pair_lb [PAIRS];
  logic [PAIRS-1:0]   pair_odd;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic [STAMP_W-1:0] delta;

    assign delta = lb_i[(2*p+1)*STAMP_W +: STAMP_W] - lb_i[2*p*STAMP_W +: STAMP_W];
    assign pair_odd[p] = delta[STAMP_W-1];
    assign pair_lb[p] = pair_odd[p] ? lb_i[(2*p+1)*STAMP_W +: STAMP_W] : lb_i[2*p*STAMP_W +: STAMP_W];
  end

  // FINAL ROUND
  // Every pair of candidates is compared at once, to keep the pick and the
  // pop within one cycle. earlier[j][k] says candidate k beats lower candidate j.
  logic [PAIRS-1:0] earlier [PAIRS];
  logic [PAIRS-1:0] pair_win;

  for (genvar j = 0; j < PAIRS; j++) begin : g_row
    for (genvar k = 0; k < PAIRS; k++) begin : g_col
      if (k > j) begin : g_cmp
        logic [STAMP_W-1:0] delta;

        assign delta = pair_lb[k] - pair_lb[j];
        assign earlier[j][k] = delta[STAMP_W-1];
      end else begin : g_none
        assign earlier[j][k] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      pair_win[k] = 1'b1;
      for (int j = 0; j < PAIRS; j++) begin
        if (j < k && !earlier[j][k]) begin
          pair_win[k] = 1'b0;
        end
        if (j > k && earlier[k][j]) begin
          pair_win[k] = 1'b0;
        end
      end
    end
  end

  // PICK AND POP
  logic [LANES-1:0]       lane_win;
  logic [STAMP_W-1:0]     frontier;
  logic [REC_CH_LSB-1:0]  pick_rec;
  logic [LANE_W-1:0]      pick_lane;

  always_comb begin
    frontier = '0;
    pick_rec = '0;
    pick_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_win[l] = pair_win[l/2] && (pair_odd[l/2] == l[0]);
      pop_o[l] = lane_win[l] && rec_valid_i[l] && room_i;
      pick_rec = pick_rec | ({REC_CH_LSB{lane_win[l]}} & rec_i[l*REC_CH_LSB +: REC_CH_LSB]);
      pick_lane = pick_lane | ({LANE_W{lane_win[l]}} & LANE_W'(l));
    end
    for (int p = 0; p < PAIRS; p++) begin
      frontier = frontier | ({STAMP_W{pair_win[p]}} & pair_lb[p]);
    end
  end

  assign frontier_o = frontier;

  // MERGE OUTPUT REGISTER
  // Channel bits above the lane number stay zero. The top fills in the partition.
  logic [STAMP_W-1:0]     out_stamp_q;
  logic [LANE_W-1:0]      out_lane_q;
  logic [REC_CH_LSB-1:0]  out_rec_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      out_valid_o <= 1'b0;
    end else begin
      out_valid_o <= |pop_o;
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      out_stamp_q <= '0;
      out_lane_q <= '0;
      out_rec_q <= '0;
    end else if (|pop_o) begin
      out_stamp_q <= frontier;
      out_lane_q <= pick_lane;
      out_rec_q <= pick_rec;
    end
  end

  assign out_data_o = {out_stamp_q, {(REC_TIME_LSB-REC_CH_LSB-LANE_W){1'b0}}, out_lane_q, out_rec_q};

endmodule
