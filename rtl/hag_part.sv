// Channel partition: eight channels, their merge, the hit FIFO and the partition registers.
module hag_part
  import hag_pkg::*;
(
  input  logic                        clk_i,
  input  logic                        rst_ni,
  input  logic [LANES*SAMPLE_W-1:0]   adc_i,
  input  logic [STAMP_W-1:0]          time_i,
  input  logic [OFFSET_W-1:0]         thr_offset_i,
  output logic [REC_W-1:0]            hit_data_o,
  output logic                        hit_valid_o,
  input  logic                        hit_ready_i,
  output logic [STAMP_W-1:0]          hit_wmark_o,
  output logic [LEVEL_W-1:0]          hit_level_o,
  input  logic                        cfg_req_i,
  input  logic                        cfg_we_i,
  input  logic [CFG_ADDR_W-1:0]       cfg_addr_i,
  input  logic [31:0]                 cfg_wdata_i,
  output logic                        cfg_ack_o,
  output logic [31:0]                 cfg_rdata_o,
  output logic                        rst_done_o,
  input  logic                        scan_en_i,
  input  logic                        test_mode_i,
  input  logic [3:0]                  scan_in_i,
  output logic [3:0]                  scan_out_o
);

  // A crossing decided in the cycle after its sample reaches the pins gets
  // the registered time plus this offset.
  localparam int STAMP_OFFSET = TOP_TIME_STAGES - TOP_ADC_STAGES;
  localparam int RESET_STAGES = 4;

  // PIN REGISTERS
  // The samples' pin registers are in the lanes (g_lane[l].adc_low_q and adc_high_q).
  logic [STAMP_W-1:0]         time_q;
  logic [OFFSET_W-1:0]        offset_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      time_q <= '0;
      offset_q <= '0;
    end else begin
      time_q <= time_i;
      offset_q <= thr_offset_i;
    end
  end

  // TIME STAMPS
  // stamp_q loads one more than the offset, so that it equals time_q plus
  // the offset in its own cycle. This relies on time advancing by one.
  logic [STAMP_W-1:0]         stamp_q;
  logic [STAMP_W-1:0]         stamp_prev;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      stamp_q <= '0;
    end else begin
      stamp_q <= time_q + STAMP_W'(STAMP_OFFSET + 1);
    end
  end

  assign stamp_prev = time_q + STAMP_W'(STAMP_OFFSET - 1);

  // REGISTERS
  logic [LANES-1:0]                 enable;
  logic [LANES*THRESH_W-1:0]        threshold;
  logic [LANES*SHIFT_W-1:0]         shift;
  logic [LANES*TAPS*WEIGHT_W-1:0]   weights;
  logic [LANES*SAMPLE_W-1:0]        baseline;
  logic [LANES-1:0]                 drop;
  logic                             bus_busy;

  // The bus registers stop while no request is pending and no channel
  // reports a drop. Both partition gates stay open until reset is done,
  // because several registers reset to nonzero values and a simulation that
  // starts in reset sees no reset edge.
  logic                             bus_clk;

  hag_clock_gate u_bus_gate (
    .clk_i     (clk_i),
    .en_i      (cfg_req_i || bus_busy || (|drop) || !rst_done_o),
    .test_en_i (test_mode_i),
    .clk_o     (bus_clk)
  );

  hag_part_regs u_regs (
    .clk_i       (bus_clk),
    .rst_ni      (rst_ni),
    .cfg_req_i   (cfg_req_i),
    .cfg_we_i    (cfg_we_i),
    .cfg_addr_i  (cfg_addr_i),
    .cfg_wdata_i (cfg_wdata_i),
    .cfg_ack_o   (cfg_ack_o),
    .cfg_rdata_o (cfg_rdata_o),
    .enable_o    (enable),
    .threshold_o (threshold),
    .shift_o     (shift),
    .weights_o   (weights),
    .baseline_i  (baseline),
    .drop_i      (drop),
    .level_i     (hit_level_o),
    .rst_done_i  (rst_done_o),
    .busy_o      (bus_busy)
  );

  // CHANNELS
  logic [LANES*STAMP_W-1:0]     lb;
  logic [LANES-1:0]             rec_valid;
  logic [LANES*REC_CH_LSB-1:0]  rec;
  logic [LANES-1:0]             pop;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int ADC_LOW_W = 4;  // sample bits behind the low gate

    logic busy;
    logic gated_clk;
    logic [1:0] base_step;
    logic [1:0] base_clk;
    logic [ADC_LOW_W-1:0] adc_low_q;
    logic [SAMPLE_W-1:ADC_LOW_W] adc_high_q;
    logic [SAMPLE_W-1:0] adc_q;
    logic [SAMPLE_W-1:0] adc;
    logic adc_low_clk;
    logic adc_high_clk;

    assign adc = adc_i[l*SAMPLE_W +: SAMPLE_W];
    assign adc_q = {adc_high_q, adc_low_q};

    // The lane's pin register has a gate for its low and one for its high
    // bits, and each loads only bits that differ from those that it holds,
    // so that one LSB of noise clocks only the low bits. Both open in the
    // reset, so that a simulation that starts in reset, and sees no reset
    // edge, still clears them. The partition's reset input opens them, not
    // rst_done_o, so that the reset-done register's own reset reaches no gate
    // but the bus and hit gates.
    hag_clock_gate u_adc_gate (
      .clk_i     (clk_i),
      .en_i      (adc[ADC_LOW_W-1:0] != adc_low_q || !rst_ni),
      .test_en_i (test_mode_i),
      .clk_o     (adc_low_clk)
    );

    hag_clock_gate u_adc_high_gate (
      .clk_i     (clk_i),
      .en_i      (adc[SAMPLE_W-1:ADC_LOW_W] != adc_high_q || !rst_ni),
      .test_en_i (test_mode_i),
      .clk_o     (adc_high_clk)
    );

    always_ff @(posedge adc_low_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        adc_low_q <= '0;
      end else begin
        adc_low_q <= adc[ADC_LOW_W-1:0];
      end
    end

    always_ff @(posedge adc_high_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        adc_high_q <= '0;
      end else begin
        adc_high_q <= adc[SAMPLE_W-1:ADC_LOW_W];
      end
    end

    // The restorer's low and high gates open whenever their bits of the
    // accumulator would change, and in the reset, so the baseline tracks the
    // input as before.
    hag_clock_gate u_base_gate (
      .clk_i     (clk_i),
      .en_i      (base_step[0] || !rst_ni),
      .test_en_i (test_mode_i),
      .clk_o     (base_clk[0])
    );

    hag_clock_gate u_base_high_gate (
      .clk_i     (clk_i),
      .en_i      (base_step[1] || !rst_ni),
      .test_en_i (test_mode_i),
      .clk_o     (base_clk[1])
    );

    hag_clock_gate u_gate (
      .clk_i     (clk_i),
      .en_i      (enable[l] || busy),
      .test_en_i (test_mode_i),
      .clk_o     (gated_clk)
    );

    hag_channel u_channel (
      .clk_i        (clk_i),
      .base_clk_i   (base_clk),
      .gated_clk_i  (gated_clk),
      .rst_ni       (rst_ni),
      .sample_i     (adc_q),
      .stamp_i      (stamp_q),
      .stamp_prev_i (stamp_prev),
      .enable_i     (enable[l]),
      .threshold_i  (threshold[l*THRESH_W +: THRESH_W]),
      .offset_i     (offset_q),
      .shift_i      (shift[l*SHIFT_W +: SHIFT_W]),
      .weights_i    (weights[l*TAPS*WEIGHT_W +: TAPS*WEIGHT_W]),
      .baseline_o   (baseline[l*SAMPLE_W +: SAMPLE_W]),
      .busy_o       (busy),
      .lb_o         (lb[l*STAMP_W +: STAMP_W]),
      .rec_valid_o  (rec_valid[l]),
      .rec_o        (rec[l*REC_CH_LSB +: REC_CH_LSB]),
      .pop_i        (pop[l]),
      .drop_o       (drop[l]),
      .base_step_o  (base_step)
    );
  end

  // HIT PATH CLOCK
  // The merge and the FIFO registers run while a channel holds a record or
  // the FIFO is not empty. A channel's record valid is a register, so it
  // opens the gate in time for the edge at which the merge takes the record.
  logic                   room;
  logic [STAMP_W-1:0]     frontier;
  logic                   merged_valid;
  logic [REC_W-1:0]       merged_data;
  logic                   ready_q;
  logic                   hit_clk;

  hag_clock_gate u_hit_gate (
    .clk_i     (clk_i),
    .en_i      ((|rec_valid) || merged_valid || hit_level_o != '0 || !room || !rst_done_o),
    .test_en_i (test_mode_i),
    .clk_o     (hit_clk)
  );

  // Ready is only read with a record in the output register, which the
  // level announces cycles ahead.
  always_ff @(posedge hit_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= hit_ready_i;
    end
  end

  // MERGE
  hag_part_merge u_merge (
    .clk_i       (hit_clk),
    .rst_ni      (rst_ni),
    .lb_i        (lb),
    .rec_valid_i (rec_valid),
    .rec_i       (rec),
    .pop_o       (pop),
    .room_i      (room),
    .frontier_o  (frontier),
    .out_valid_o (merged_valid),
    .out_data_o  (merged_data)
  );

  // HIT FIFO
  hag_hit_fifo u_fifo (
    .clk_i       (clk_i),
    .gated_clk_i (hit_clk),
    .rst_ni      (rst_ni),
    .test_en_i   (test_mode_i),
    .claim_i     (|pop),
    .room_o      (room),
    .wr_valid_i  (merged_valid),
    .wr_data_i   (merged_data),
    .out_data_o  (hit_data_o),
    .out_valid_o (hit_valid_o),
    .out_ready_i (ready_q),
    .level_o     (hit_level_o)
  );

  // WATERMARK
  // The watermark follows the frontier only while no record is held after
  // the merge, so it never passes a record still to be sent.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      hit_wmark_o <= '0;
    end else if (!merged_valid && hit_level_o == '0) begin
      hit_wmark_o <= frontier;
    end
  end

  // RESET DONE
  logic [RESET_STAGES-1:0] reset_shift_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      reset_shift_q <= '0;
    end else begin
      reset_shift_q <= {reset_shift_q[RESET_STAGES-2:0], 1'b1};
    end
  end

  assign rst_done_o = reset_shift_q[RESET_STAGES-1];

  // SCAN
  assign scan_out_o = '0;

endmodule
