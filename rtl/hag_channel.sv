// One channel: baseline restorer, discriminator, integrator and hit builder.
module hag_channel
  import hag_pkg::*;
(
  input  logic                        clk_i,          // ungated
  input  logic [1:0]                  base_clk_i,     // restorer's low and high bits, each open while its base_step_o
  input  logic                        gated_clk_i,    // discriminator, integrator, hit builder
  input  logic                        rst_ni,
  input  logic [SAMPLE_W-1:0]         sample_i,       // registered at the partition pins
  input  logic [STAMP_W-1:0]          stamp_i,        // stamp of a crossing decided in this cycle
  input  logic [STAMP_W-1:0]          stamp_prev_i,   // stamp of a crossing decided in the previous cycle
  input  logic                        enable_i,
  input  logic [THRESH_W-1:0]         threshold_i,
  input  logic [OFFSET_W-1:0]         offset_i,
  input  logic [SHIFT_W-1:0]          shift_i,
  input  logic [TAPS*WEIGHT_W-1:0]    weights_i,
  output logic [SAMPLE_W-1:0]         baseline_o,
  output logic                        busy_o,         // state not yet clear
  output logic [STAMP_W-1:0]          lb_o,
  output logic                        rec_valid_o,
  output logic [REC_CH_LSB-1:0]       rec_o,          // saturated, charge, time over threshold
  input  logic                        pop_i,
  output logic                        drop_o,
  output logic [1:0]                  base_step_o     // the restorer's low and high bits change at the next edge
);

  localparam int DIFF_W = SAMPLE_W + 1;
  localparam int TAP_PROD_W = DIFF_W + WEIGHT_W - 1;  // |d| < 1024 and |w| <= 128
  localparam int WINDOW_SUM_W = TAP_PROD_W + $clog2(TAPS);
  localparam int WARMUP = TAPS + INTEG_STAGES;
  localparam int QUIET_W = $clog2(WARMUP + 1);
  localparam int SPAN_W = $clog2(TAPS);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PULSE = 2'd1;
  localparam logic [1:0] REARM = 2'd2;

  // BASELINE RESTORER
  localparam int BASE_LOW_W = 4;  // accumulator bits behind the low gate

  logic        [BASE_LOW_W-1:0]            acc_low_q;
  logic        [BASE_ACC_W-1:BASE_LOW_W]   acc_high_q;
  logic        [BASE_ACC_W-1:0] acc_q;
  logic signed [BASE_ACC_W:0]   acc_error;
  logic signed [BASE_ACC_W:0]   acc_step;
  logic        [BASE_ACC_W-1:0] acc_next;
  logic                         low_carry;
  logic        [SAMPLE_W-1:0]   baseline;
  logic signed [DIFF_W-1:0]     diff;
  logic                         frozen;

  assign acc_q = {acc_high_q, acc_low_q};
  assign baseline = acc_q[BASE_ACC_W-1:BASE_FRAC];
  assign baseline_o = baseline;
  assign diff = {1'b0, sample_i} - {1'b0, baseline};
  assign acc_error = {1'b0, sample_i, {BASE_FRAC{1'b0}}} - {1'b0, acc_q};
  assign acc_step = acc_error >>> shift_i;
  assign acc_next = acc_q + acc_step[BASE_ACC_W-1:0];
  assign low_carry = ({1'b0, acc_low_q} + {1'b0, acc_step[BASE_LOW_W-1:0]}) >> BASE_LOW_W != '0;

  // The accumulator's low and high bits have a gate each, so that a step of a
  // few LSBs clocks only the low bits. The low bits change exactly when the
  // step's low bits are not zero. The high bits change exactly when the
  // step's high bits are not zero without a carry out of the low bits, or
  // not all ones with one.
  assign base_step_o[0] = !frozen && |acc_step[BASE_LOW_W-1:0];
  assign base_step_o[1] = !frozen && (low_carry ? !(&acc_step[BASE_ACC_W-1:BASE_LOW_W])
                                                : |acc_step[BASE_ACC_W-1:BASE_LOW_W]);

  always_ff @(posedge base_clk_i[0] or negedge rst_ni) begin
    if (!rst_ni) begin
      acc_low_q <= '0;
    end else if (!frozen) begin
      acc_low_q <= acc_next[BASE_LOW_W-1:0];
    end
  end

  always_ff @(posedge base_clk_i[1] or negedge rst_ni) begin
    if (!rst_ni) begin
      acc_high_q <= '0;
    end else if (!frozen) begin
      acc_high_q <= acc_next[BASE_ACC_W-1:BASE_LOW_W];
    end
  end

  // DISCRIMINATOR
  logic [1:0]               state_q;
  logic [TOT_W-1:0]         count_q;
  logic [QUIET_W-1:0]       quiet_q;
  logic signed [DIFF_W:0]   limit;
  logic                     over;
  logic                     start;
  logic                     extend;
  logic                     close;
  logic                     close_sat;

  assign limit = {2'b00, threshold_i} + {{(THRESH_W-OFFSET_W+2){1'b0}}, offset_i};
  assign over = diff > limit;
  assign start = enable_i && state_q == IDLE && over && quiet_q == '0;
  assign extend = enable_i && state_q == PULSE && over && count_q != TOT_W'(TOT_MAX);
  assign close = enable_i && state_q == PULSE && !extend;
  assign close_sat = over;
  assign frozen = start || extend;

  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      state_q <= IDLE;
    end else if (!enable_i) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= PULSE;
          end
        end
        PULSE: begin
          if (!over) begin
            state_q <= IDLE;
          end else if (close) begin
            state_q <= REARM;
          end
        end
        default: begin
          if (!over) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      count_q <= '0;
    end else if (start) begin
      count_q <= 1;
    end else if (extend) begin
      count_q <= count_q + 1'b1;
    end
  end

  // Dead time after a crossing and warm-up after an enable share one counter.
  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      quiet_q <= QUIET_W'(WARMUP);
    end else if (!enable_i) begin
      quiet_q <= QUIET_W'(WARMUP);
    end else if (start) begin
      quiet_q <= QUIET_W'(TAPS - 1);
    end else if (quiet_q != '0) begin
      quiet_q <= quiet_q - 1'b1;
    end
  end

  // INTEGRATOR
  logic signed [DIFF_W-1:0]       line_q [TAPS];
  logic signed [TAP_PROD_W-1:0]   product_q [TAPS];
  logic signed [WINDOW_SUM_W-1:0] window_sum;
  logic                           window_fits;
  logic        [CHARGE_W-1:0]     window_charge;

  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      line_q[0] <= '0;
    end else begin
      line_q[0] <= diff;
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic signed [WEIGHT_W-1:0] weight;

    assign weight = weights_i[k*WEIGHT_W +: WEIGHT_W];

    if (k > 0) begin : g_line
      always_ff @(posedge gated_clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
          line_q[k] <= '0;
        end else begin
          line_q[k] <= line_q[k-1];
        end
      end
    end

    // Tap k weighs the k-th sample after the crossing, the oldest in the line.
    always_ff @(posedge gated_clk_i or negedge rst_ni) begin
      if (!rst_ni) begin
        product_q[k] <= '0;
      end else begin
        product_q[k] <= line_q[TAPS-1-k] * weight;
      end
    end
  end

  always_comb begin
    window_sum = '0;
    for (int k = 0; k < TAPS; k++) begin
      window_sum = window_sum + product_q[k];
    end
  end

  assign window_fits = window_sum[WINDOW_SUM_W-1:CHARGE_W-1] == {(WINDOW_SUM_W-CHARGE_W+1){window_sum[WINDOW_SUM_W-1]}};
  assign window_charge = window_fits ? window_sum[CHARGE_W-1:0] : {window_sum[WINDOW_SUM_W-1], {(CHARGE_W-1){!window_sum[WINDOW_SUM_W-1]}}};

  // HIT BUILDER
  // The builder takes a crossing one cycle late, because the previous record
  // can still wait for its charge in the cycle after the next crossing.
  logic                   start_q;
  logic                   build_active_q;
  logic                   build_closed_q;
  logic                   build_sat_q;
  logic [TOT_W-1:0]       build_tot_q;
  logic [STAMP_W-1:0]     build_stamp_q;
  logic [SPAN_W-1:0]      span_q;
  logic                   charge_ready_q;
  logic [CHARGE_W-1:0]    charge_q;
  logic                   charge_now;
  logic                   complete;
  logic                   build_active_next;

  assign charge_now = build_active_q && !charge_ready_q && span_q == '0;
  assign complete = enable_i && build_active_q && (build_closed_q || close) && (charge_ready_q || charge_now);
  assign build_active_next = start_q || (build_active_q && !complete);

  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      build_active_q <= 1'b0;
      build_closed_q <= 1'b0;
      build_sat_q <= 1'b0;
      build_tot_q <= '0;
      build_stamp_q <= '0;
      span_q <= '0;
      charge_ready_q <= 1'b0;
    end else if (!enable_i) begin
      build_active_q <= 1'b0;
    end else if (start_q) begin
      build_active_q <= 1'b1;
      build_closed_q <= close;
      build_sat_q <= 1'b0;
      build_tot_q <= count_q;
      build_stamp_q <= stamp_prev_i;
      span_q <= SPAN_W'(TAPS - 1);
      charge_ready_q <= 1'b0;
    end else begin
      build_active_q <= build_active_next;
      if (close) begin
        build_closed_q <= 1'b1;
        build_sat_q <= close_sat;
        build_tot_q <= count_q;
      end
      if (charge_now) begin
        charge_ready_q <= 1'b1;
      end
      if (span_q != '0) begin
        span_q <= span_q - 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      charge_q <= '0;
    end else if (charge_now) begin
      charge_q <= window_charge;
    end
  end

  // OUTPUT REGISTER
  logic                   out_valid_q;
  logic                   out_sat_q;
  logic [CHARGE_W-1:0]    out_charge_q;
  logic [TOT_W-1:0]       out_tot_q;
  logic                   out_load;
  logic                   out_valid_next;

  assign out_load = complete && (!out_valid_q || pop_i);
  assign out_valid_next = out_load || (out_valid_q && !pop_i);

  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= enable_i && out_valid_next;
    end
  end

  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      out_sat_q <= 1'b0;
      out_charge_q <= '0;
      out_tot_q <= '0;
    end else if (out_load) begin
      out_sat_q <= build_closed_q ? build_sat_q : close_sat;
      out_charge_q <= charge_ready_q ? charge_q : window_charge;
      out_tot_q <= build_closed_q ? build_tot_q : count_q;
    end
  end

  assign rec_valid_o = out_valid_q;
  assign rec_o = {out_sat_q, out_charge_q, out_tot_q};

  // LOWER BOUND
  // While a record is held, lb_q carries the earliest stamp, and the output
  // record's stamp is lb_q itself. Otherwise the current stamp is reported.
  logic [STAMP_W-1:0]     lb_q;
  logic                   lb_hold;

  assign lb_hold = out_valid_q || build_active_q || start_q;
  assign lb_o = lb_hold ? lb_q : stamp_i;

  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      lb_q <= '0;
    end else if (out_valid_next) begin
      if (out_load) begin
        lb_q <= build_stamp_q;
      end
    end else if (build_active_next) begin
      lb_q <= start_q ? stamp_prev_i : build_stamp_q;
    end else if (start) begin
      lb_q <= stamp_i;
    end
  end

  // DROPS AND GATE ENABLE
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      drop_o <= 1'b0;
    end else begin
      drop_o <= complete && out_valid_q && !pop_i;
    end
  end

  assign busy_o = state_q != IDLE || lb_hold || quiet_q != QUIET_W'(WARMUP);

endmodule
