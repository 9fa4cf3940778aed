// Packer of merged items into delta-time words for the packed ring.
module hag_packer
  import hag_pkg::*;
(
  input  logic                                   clk_i,
  input  logic                                   rst_ni,
  input  logic                                   test_en_i,

  // ITEMS FROM DIRECTION SUMS
  input  logic                                   in_valid_i,
  input  logic [1:0]                             in_kind_i,
  input  logic [REC_W-1:0]                       in_data_i,
  input  logic [NUM_PMT-1:0]                     in_mask_i,
  input  logic                                   in_coinc_i,
  input  logic [2:0][SUM_W-1:0]                  in_sum_i,
  output logic                                   in_ready_o,

  // CURRENT TIME
  input  logic [TIME_W-1:0]                      now_i,

  // STORE PORT
  input  logic                                   ring_en_i,      // CTRL.ring_en[4]
  output logic                                   pk_valid_o,
  output logic [REC_W-1:0]                       pk_data_o,
  output logic                                   pk_keep_o,      // word goes into the packed ring
  input  logic                                   pk_ready_i
);

  localparam int ITEM_W = 2 + REC_W + NUM_PMT + 1 + 3 * SUM_REG_W;
  localparam int COUNT_W = $clog2(TIME_BASE_EVERY);

  typedef enum logic [1:0] {
    STEP_FIRST,
    STEP_HIT,
    STEP_COINC_A,
    STEP_COINC_B
  } step_t;

  logic                      gclk;

  logic                      item_valid;
  logic [ITEM_W-1:0]         item;
  logic                      item_pop;
  logic [1:0]                item_kind;
  logic [REC_W-1:0]          item_data;
  logic [NUM_PMT-1:0]        item_mask;
  logic                      item_coinc;
  logic [2:0][SUM_W-1:0]     item_sum;
  logic [2:0][SUM_REG_W-1:0] in_sum;
  logic [2:0][SUM_REG_W-1:0] item_sum_held;

  step_t                     step;
  logic                      ring_on;
  logic                      ring_take;
  logic                      base_valid;
  logic [TIME_W-1:0]         base;
  logic [COUNT_W-1:0]        count;

  logic                      issue;
  logic [STAMP_W-1:0]        stamp;
  logic [STAMP_W-1:0]        delta;
  logic [TIME_W-1:0]         base_age;
  logic                      delta_fits;
  logic                      need_full;
  logic                      epoch_back;
  logic [TIME_W-1:0]         hit_time;
  logic                      last_word;
  logic                      base_from_hit;
  logic                      base_from_slice;
  logic [REC_W-1:0]          word;

  // CLOCK GATE
  // The input buffer leaves reset with its ready low, so the gate also opens
  // until that ready has risen. It opens as well while CTRL.ring_en[4]
  // differs from the packer's copy, so that a switch of the packed ring is
  // seen while the packer is idle.
  hag_clock_gate u_gate (
    .clk_i     (clk_i),
    .en_i      (in_valid_i || item_valid || pk_valid_o || !in_ready_o || (ring_en_i != ring_on)),
    .test_en_i (test_en_i),
    .clk_o     (gclk)
  );

  // INPUT BUFFER
  // The sums keep 22 bits in the buffer, since bit 22 copies bit 21.
  for (genvar d = 0; d < 3; d++) begin : g_sum
    assign in_sum[d] = in_sum_i[d][SUM_REG_W-1:0];
    assign item_sum[d] = SUM_W'($signed(item_sum_held[d]));
  end

  hag_skid #(
    .WIDTH (ITEM_W)
  ) u_skid (
    .clk_i       (gclk),
    .rst_ni      (rst_ni),
    .in_valid_i  (in_valid_i),
    .in_data_i   ({in_kind_i, in_data_i, in_mask_i, in_coinc_i, in_sum}),
    .in_ready_o  (in_ready_o),
    .out_valid_o (item_valid),
    .out_data_o  (item),
    .out_ready_i (item_pop)
  );

  assign {item_kind, item_data, item_mask, item_coinc, item_sum_held} = item;

  // TIME OF THE HIT
  // The stamp is older than the current time, so a stamp above the low half
  // of the current time belongs to the previous epoch.
  assign stamp = item_data[REC_TIME_LSB +: STAMP_W];
  assign epoch_back = stamp > now_i[STAMP_W-1:0];
  assign hit_time = {now_i[TIME_W-1:STAMP_W] - (TIME_W-STAMP_W)'(epoch_back), stamp};

  // A base older than 2^31 cycles makes the 32-bit difference ambiguous, so
  // it counts as no base. Items for a disabled ring get no FULL_TIME word,
  // because their words are dropped and an extra word would slow the merged
  // path.
  assign delta = stamp - base[STAMP_W-1:0];
  assign base_age = now_i - base;
  assign delta_fits = (delta[STAMP_W-1:DELTA_W] == '0) && (base_age < (TIME_W'(1) << (STAMP_W - 1)));
  assign need_full = ring_on && (!base_valid || !delta_fits || (count == COUNT_W'(TIME_BASE_EVERY - 1)));

  // WORD SELECT
  assign issue = item_valid && (!pk_valid_o || pk_ready_i);

  always_comb begin
    word = '0;
    last_word = 1'b1;
    base_from_hit = 1'b0;
    base_from_slice = 1'b0;
    unique case (item_kind)
      ITEM_SLICE: begin
        word[63:60] = PK_SLICE;
        word[TIME_W-1:0] = item_data[TIME_W-1:0];
        base_from_slice = 1'b1;
      end
      ITEM_GAP: begin
        word[63:60] = PK_GAP;
        word[35:32] = item_data[35:32];
        word[15:0] = item_data[15:0];
      end
      default: begin
        unique case (step)
          STEP_FIRST, STEP_HIT: begin
            if (step == STEP_FIRST && need_full) begin
              word[63:60] = PK_FULL_TIME;
              word[TIME_W-1:0] = hit_time;
              last_word = 1'b0;
            end else begin
              word[63:60] = PK_HIT;
              word[59:32] = delta[DELTA_W-1:0];
              word[31:0] = item_data[31:0];
              last_word = !item_coinc;
            end
            base_from_hit = 1'b1;
          end
          STEP_COINC_A: begin
            word[63:60] = PK_COINC_A;
            word[56:26] = item_mask;
            word[22:0] = item_sum[0];
            last_word = 1'b0;
          end
          default: begin
            word[63:60] = PK_COINC_B;
            word[45:23] = item_sum[1];
            word[22:0] = item_sum[2];
          end
        endcase
      end
    endcase
  end

  assign item_pop = issue && last_word;

  // SEQUENCE AND TIME BASE
  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      step <= STEP_FIRST;
    end else if (issue) begin
      if (last_word) begin
        step <= STEP_FIRST;
      end else if (step == STEP_FIRST && need_full) begin
        step <= STEP_HIT;
      end else if (step == STEP_COINC_A) begin
        step <= STEP_COINC_B;
      end else begin
        step <= STEP_COINC_A;
      end
    end
  end

  // PACKED RING ENABLE
  // The enable is taken only between items, so the words of one item all
  // reach the ring or are all dropped. Each word carries it to the store.
  assign ring_take = item_pop || (step == STEP_FIRST && !issue);

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      ring_on <= 1'b0;
    end else if (ring_take) begin
      ring_on <= ring_en_i;
    end
  end

  // A disabled ring clears the time base, and a dropped word never sets it,
  // so the first HIT that reaches the ring follows a FULL_TIME or SLICE word.
  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      base_valid <= 1'b0;
    end else if (ring_take && !ring_en_i) begin
      base_valid <= 1'b0;
    end else if (issue && ring_on && (base_from_slice || base_from_hit)) begin
      base_valid <= 1'b1;
    end
  end

  // The base is read only while base_valid is set.
  always_ff @(posedge gclk) begin
    if (issue && base_from_slice) begin
      base <= item_data[TIME_W-1:0];
    end else if (issue && base_from_hit) begin
      base <= hit_time;
    end
  end

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      count <= '0;
    end else if (issue) begin
      if (base_from_slice || (base_from_hit && step == STEP_FIRST && need_full)) begin
        count <= '0;
      end else if (count != COUNT_W'(TIME_BASE_EVERY - 1)) begin
        count <= count + 1'b1;
      end
    end
  end

  // STORE PORT
  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      pk_valid_o <= 1'b0;
    end else if (!pk_valid_o || pk_ready_i) begin
      pk_valid_o <= item_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (!pk_valid_o || pk_ready_i) begin
      pk_data_o <= word;
      pk_keep_o <= ring_on;
    end
  end

endmodule
