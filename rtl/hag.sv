// Top of the hit aggregator, joining the partitions, the merged path, the hit store and register access.
module hag
  import hag_pkg::*;
(
  input  logic                         clk_i,
  input  logic                         clk_axi_i,
  input  logic                         rst_ni,
  input  logic                         rst_axi_ni,

  // ADC AND TIME
  input  logic [NUM_PMT*SAMPLE_W-1:0]  adc_i,
  input  logic [TIME_W-1:0]            time_i,
  input  logic                         time_slice_i,

  // READOUT
  output logic [REC_W-1:0]             ro_data_o,
  output logic                         ro_valid_o,
  input  logic                         ro_ready_i,

  // AXI4-LITE
  input  logic [AXI_ADDR_W-1:0]        axi_awaddr_i,
  input  logic                         axi_awvalid_i,
  output logic                         axi_awready_o,
  input  logic [31:0]                  axi_wdata_i,
  input  logic [3:0]                   axi_wstrb_i,
  input  logic                         axi_wvalid_i,
  output logic                         axi_wready_o,
  output logic [1:0]                   axi_bresp_o,
  output logic                         axi_bvalid_o,
  input  logic                         axi_bready_i,
  input  logic [AXI_ADDR_W-1:0]        axi_araddr_i,
  input  logic                         axi_arvalid_i,
  output logic                         axi_arready_o,
  output logic [31:0]                  axi_rdata_o,
  output logic [1:0]                   axi_rresp_o,
  output logic                         axi_rvalid_o,
  input  logic                         axi_rready_i,

  // TEST
  input  logic                         scan_en_i,
  input  logic                         test_mode_i,
  input  logic [23:0]                  scan_in_i,
  output logic [23:0]                  scan_out_o
);

  localparam int PART_ADC_W = LANES * SAMPLE_W;
  localparam int TOP_CHAINS = 8;

  // RESETS
  logic                                core_rst_n;
  logic                                axi_rst_n;
  logic                                core_axi_rst_n;
  logic [NUM_PART-1:0]                 part_rst_n;
  logic                                time_rst_n;
  logic                                merge_rst_n;
  logic                                coinc_rst_n;
  logic                                dirsum_rst_n;
  logic                                packer_rst_n;
  logic                                throttle_rst_n;
  logic                                store_rst_n;
  logic                                regs_rst_n;

  // PARTITION PINS
  logic [NUM_PART-1:0][PART_ADC_W-1:0] part_adc;
  logic [NUM_PART-1:0][STAMP_W-1:0]    part_time;
  logic [NUM_PART-1:0][OFFSET_W-1:0]   part_offset_q;
  logic [NUM_PART-1:0][REC_W-1:0]      hit_data;
  logic [NUM_PART-1:0]                 hit_valid;
  logic [NUM_PART-1:0]                 hit_ready;
  logic [NUM_PART-1:0][STAMP_W-1:0]    hit_wmark;
  logic [NUM_PART-1:0][LEVEL_W-1:0]    hit_level;
  logic [NUM_PART-1:0]                 cfg_req;
  logic [NUM_PART-1:0]                 cfg_we;
  logic [NUM_PART-1:0][CFG_ADDR_W-1:0] cfg_addr;
  logic [NUM_PART-1:0][31:0]           cfg_wdata;
  logic [NUM_PART-1:0]                 cfg_ack;
  logic [NUM_PART-1:0][31:0]           cfg_rdata;
  logic [NUM_PART-1:0]                 rst_done;

  // TIME
  logic [TIME_W-1:0]                   now;
  logic                                slice_valid;
  logic [TIME_W-1:0]                   slice_time;

  // MERGED PATH
  logic [NUM_PART-1:0]                 wr_valid;
  logic [NUM_PART-1:0][REC_W-1:0]      wr_data;
  logic [NUM_PART-1:0]                 wr_ready;
  logic                                merge_valid;
  logic [1:0]                          merge_kind;
  logic [REC_W-1:0]                    merge_data;
  logic                                merge_ready;
  logic                                coinc_valid;
  logic [1:0]                          coinc_kind;
  logic [REC_W-1:0]                    coinc_data;
  logic [NUM_PMT-1:0]                  coinc_mask;
  logic                                coinc_flag;
  logic                                coinc_ready;
  logic                                coinc_event;
  logic [NUM_PMT-1:0][2:0][PROD_W-1:0] table_prod;
  logic                                sum_valid;
  logic [1:0]                          sum_kind;
  logic [REC_W-1:0]                    sum_data;
  logic [NUM_PMT-1:0]                  sum_mask;
  logic                                sum_flag;
  logic [2:0][SUM_W-1:0]               sum_value;
  logic                                sum_ready;
  logic                                pk_valid;
  logic [REC_W-1:0]                    pk_data;
  logic                                pk_keep;
  logic                                pk_ready;

  // STATUS
  logic [NUM_PART-1:0][LEVEL_W-1:0]    level;
  logic [NUM_PART-1:0]                 drop_event;
  logic [NUM_PART-1:0][15:0]           merge_drops;
  logic [15:0]                         slice_drops;
  logic [RINGS-1:0][15:0]              ring_lost;
  logic [NUM_PART-1:0]                 raw_lost_event;
  logic [NUM_PART+1:0][15:0]           perf_offered;
  logic [NUM_PART+1:0][15:0]           perf_taken;
  logic [NUM_PART-1:0][OFFSET_W-1:0]   thr_offset;

  // CONFIGURATION
  logic [RINGS-1:0]                    ring_en;
  logic                                merge_en;
  logic [WINDOW_W-1:0]                 coinc_window;
  logic [LEVEL_W-1:0]                  thr_high;
  logic [LEVEL_W-1:0]                  thr_low;
  logic [15:0]                         thr_period;
  logic [OFFSET_W-1:0]                 thr_step;
  logic                                thr_ring;
  logic [LEVEL_W-1:0]                  drop_mark;
  logic [NUM_PMT-1:0][NUM_PMT-1:0]     neighbour;
  logic [NUM_PMT-1:0][3*DIRW_W-1:0]    dir_weight;
  logic                                perf_run;

  // REGISTER ACCESS
  logic                                reg_req;
  logic                                reg_we;
  logic [AXI_ADDR_W-1:2]               reg_addr;
  logic [31:0]                         reg_wdata;
  logic                                reg_ack;
  logic                                reg_err;
  logic [31:0]                         reg_rdata;
  logic                                reg_ready;

  // RESET SYNCHRONISERS
  hag_reset_sync u_rst_core (
    .clk_i       (clk_i),
    .rst_ni      (rst_ni),
    .test_mode_i (test_mode_i),
    .rst_no      (core_rst_n)
  );

  hag_reset_sync u_rst_axi (
    .clk_i       (clk_axi_i),
    .rst_ni      (rst_axi_ni),
    .test_mode_i (test_mode_i),
    .rst_no      (axi_rst_n)
  );

  hag_reset_sync u_rst_core_axi (
    .clk_i       (clk_axi_i),
    .rst_ni      (core_rst_n),
    .test_mode_i (test_mode_i),
    .rst_no      (core_axi_rst_n)
  );

  // PARTITION RESET REGISTERS
  // One stage each, placed at the partition's rst_ni pin.
  hag_reset_sync #(
    .STAGES (1)
  ) u_rst_part0 (
    .clk_i       (clk_i),
    .rst_ni      (core_rst_n),
    .test_mode_i (test_mode_i),
    .rst_no      (part_rst_n[0])
  );

  hag_reset_sync #(
    .STAGES (1)
  ) u_rst_part1 (
    .clk_i       (clk_i),
    .rst_ni      (core_rst_n),
    .test_mode_i (test_mode_i),
    .rst_no      (part_rst_n[1])
  );

  hag_reset_sync #(
    .STAGES (1)
  ) u_rst_part2 (
    .clk_i       (clk_i),
    .rst_ni      (core_rst_n),
    .test_mode_i (test_mode_i),
    .rst_no      (part_rst_n[2])
  );

  hag_reset_sync #(
    .STAGES (1)
  ) u_rst_part3 (
    .clk_i       (clk_i),
    .rst_ni      (core_rst_n),
    .test_mode_i (test_mode_i),
    .rst_no      (part_rst_n[3])
  );

  // UNIT RESET REGISTERS
  // One stage each, like the partitions' registers, so that every unit of
  // the core domain leaves reset on the same edge and its reset net has a
  // cycle of its own.
  hag_reset_sync #(
    .STAGES (1)
  ) u_rst_time (
    .clk_i       (clk_i),
    .rst_ni      (core_rst_n),
    .test_mode_i (test_mode_i),
    .rst_no      (time_rst_n)
  );

  hag_reset_sync #(
    .STAGES (1)
  ) u_rst_merge (
    .clk_i       (clk_i),
    .rst_ni      (core_rst_n),
    .test_mode_i (test_mode_i),
    .rst_no      (merge_rst_n)
  );

  hag_reset_sync #(
    .STAGES (1)
  ) u_rst_coinc (
    .clk_i       (clk_i),
    .rst_ni      (core_rst_n),
    .test_mode_i (test_mode_i),
    .rst_no      (coinc_rst_n)
  );

  hag_reset_sync #(
    .STAGES (1)
  ) u_rst_dirsum (
    .clk_i       (clk_i),
    .rst_ni      (core_rst_n),
    .test_mode_i (test_mode_i),
    .rst_no      (dirsum_rst_n)
  );

  hag_reset_sync #(
    .STAGES (1)
  ) u_rst_packer (
    .clk_i       (clk_i),
    .rst_ni      (core_rst_n),
    .test_mode_i (test_mode_i),
    .rst_no      (packer_rst_n)
  );

  hag_reset_sync #(
    .STAGES (1)
  ) u_rst_throttle (
    .clk_i       (clk_i),
    .rst_ni      (core_rst_n),
    .test_mode_i (test_mode_i),
    .rst_no      (throttle_rst_n)
  );

  hag_reset_sync #(
    .STAGES (1)
  ) u_rst_store (
    .clk_i       (clk_i),
    .rst_ni      (core_rst_n),
    .test_mode_i (test_mode_i),
    .rst_no      (store_rst_n)
  );

  hag_reset_sync #(
    .STAGES (1)
  ) u_rst_regs (
    .clk_i       (clk_i),
    .rst_ni      (core_rst_n),
    .test_mode_i (test_mode_i),
    .rst_no      (regs_rst_n)
  );

  // TIME PIPELINE
  hag_time_pipe u_time (
    .clk_i         (clk_i),
    .rst_ni        (time_rst_n),
    .time_i        (time_i),
    .time_slice_i  (time_slice_i),
    .now_o         (now),
    .slice_valid_o (slice_valid),
    .slice_time_o  (slice_time),
    .part_time_o   (part_time)
  );

  // THROTTLE OFFSET REGISTERS
  // One set per partition, placed at its thr_offset_i pins.
  always_ff @(posedge clk_i or negedge throttle_rst_n) begin
    if (!throttle_rst_n) begin
      part_offset_q <= '0;
    end else begin
      part_offset_q <= thr_offset;
    end
  end

  // ADC SAMPLES
  // Channel 31 does not exist, so lane 7 of the last partition sees zero.
  for (genvar p = 0; p < NUM_PART - 1; p++) begin : g_adc
    assign part_adc[p] = adc_i[p*PART_ADC_W +: PART_ADC_W];
  end

  assign part_adc[NUM_PART-1] = {{(NUM_PART * PART_ADC_W - NUM_PMT * SAMPLE_W){1'b0}},
                                 adc_i[NUM_PMT*SAMPLE_W-1:(NUM_PART-1)*PART_ADC_W]};

  // PARTITIONS
  hag_part u_part0 (
    .clk_i        (clk_i),
    .rst_ni       (part_rst_n[0]),
    .adc_i        (part_adc[0]),
    .time_i       (part_time[0]),
    .thr_offset_i (part_offset_q[0]),
    .hit_data_o   (hit_data[0]),
    .hit_valid_o  (hit_valid[0]),
    .hit_ready_i  (hit_ready[0]),
    .hit_wmark_o  (hit_wmark[0]),
    .hit_level_o  (hit_level[0]),
    .cfg_req_i    (cfg_req[0]),
    .cfg_we_i     (cfg_we[0]),
    .cfg_addr_i   (cfg_addr[0]),
    .cfg_wdata_i  (cfg_wdata[0]),
    .cfg_ack_o    (cfg_ack[0]),
    .cfg_rdata_o  (cfg_rdata[0]),
    .rst_done_o   (rst_done[0]),
    .scan_en_i    (scan_en_i),
    .test_mode_i  (test_mode_i),
    .scan_in_i    (scan_in_i[3:0]),
    .scan_out_o   (scan_out_o[3:0])
  );

  hag_part u_part1 (
    .clk_i        (clk_i),
    .rst_ni       (part_rst_n[1]),
    .adc_i        (part_adc[1]),
    .time_i       (part_time[1]),
    .thr_offset_i (part_offset_q[1]),
    .hit_data_o   (hit_data[1]),
    .hit_valid_o  (hit_valid[1]),
    .hit_ready_i  (hit_ready[1]),
    .hit_wmark_o  (hit_wmark[1]),
    .hit_level_o  (hit_level[1]),
    .cfg_req_i    (cfg_req[1]),
    .cfg_we_i     (cfg_we[1]),
    .cfg_addr_i   (cfg_addr[1]),
    .cfg_wdata_i  (cfg_wdata[1]),
    .cfg_ack_o    (cfg_ack[1]),
    .cfg_rdata_o  (cfg_rdata[1]),
    .rst_done_o   (rst_done[1]),
    .scan_en_i    (scan_en_i),
    .test_mode_i  (test_mode_i),
    .scan_in_i    (scan_in_i[7:4]),
    .scan_out_o   (scan_out_o[7:4])
  );

  hag_part u_part2 (
    .clk_i        (clk_i),
    .rst_ni       (part_rst_n[2]),
    .adc_i        (part_adc[2]),
    .time_i       (part_time[2]),
    .thr_offset_i (part_offset_q[2]),
    .hit_data_o   (hit_data[2]),
    .hit_valid_o  (hit_valid[2]),
    .hit_ready_i  (hit_ready[2]),
    .hit_wmark_o  (hit_wmark[2]),
    .hit_level_o  (hit_level[2]),
    .cfg_req_i    (cfg_req[2]),
    .cfg_we_i     (cfg_we[2]),
    .cfg_addr_i   (cfg_addr[2]),
    .cfg_wdata_i  (cfg_wdata[2]),
    .cfg_ack_o    (cfg_ack[2]),
    .cfg_rdata_o  (cfg_rdata[2]),
    .rst_done_o   (rst_done[2]),
    .scan_en_i    (scan_en_i),
    .test_mode_i  (test_mode_i),
    .scan_in_i    (scan_in_i[11:8]),
    .scan_out_o   (scan_out_o[11:8])
  );

  hag_part u_part3 (
    .clk_i        (clk_i),
    .rst_ni       (part_rst_n[3]),
    .adc_i        (part_adc[3]),
    .time_i       (part_time[3]),
    .thr_offset_i (part_offset_q[3]),
    .hit_data_o   (hit_data[3]),
    .hit_valid_o  (hit_valid[3]),
    .hit_ready_i  (hit_ready[3]),
    .hit_wmark_o  (hit_wmark[3]),
    .hit_level_o  (hit_level[3]),
    .cfg_req_i    (cfg_req[3]),
    .cfg_we_i     (cfg_we[3]),
    .cfg_addr_i   (cfg_addr[3]),
    .cfg_wdata_i  (cfg_wdata[3]),
    .cfg_ack_o    (cfg_ack[3]),
    .cfg_rdata_o  (cfg_rdata[3]),
    .rst_done_o   (rst_done[3]),
    .scan_en_i    (scan_en_i),
    .test_mode_i  (test_mode_i),
    .scan_in_i    (scan_in_i[15:12]),
    .scan_out_o   (scan_out_o[15:12])
  );

  // TOP SCAN CHAINS
  // Tied low until the chains are stitched after placement.
  assign scan_out_o[NUM_PART*4 +: TOP_CHAINS] = '0;

  // MERGE
  hag_merge4 u_merge (
    .clk_i          (clk_i),
    .rst_ni         (merge_rst_n),
    .test_en_i      (test_mode_i),
    .part_valid_i   (hit_valid),
    .part_data_i    (hit_data),
    .part_wmark_i   (hit_wmark),
    .part_level_i   (hit_level),
    .part_ready_o   (hit_ready),
    .wr_valid_o     (wr_valid),
    .wr_data_o      (wr_data),
    .wr_ready_i     (wr_ready),
    .slice_valid_i  (slice_valid),
    .slice_time_i   (slice_time),
    .out_valid_o    (merge_valid),
    .out_kind_o     (merge_kind),
    .out_data_o     (merge_data),
    .out_ready_i    (merge_ready),
    .ring_en_i      (ring_en[NUM_PART-1:0]),
    .merge_en_i     (merge_en),
    .drop_mark_i    (drop_mark),
    .level_o        (level),
    .drop_event_o   (drop_event),
    .drop_count_o   (merge_drops),
    .slice_drops_o  (slice_drops)
  );

  // COINCIDENCE AND DIRECTION SUMS
  hag_coinc u_coinc (
    .clk_i          (clk_i),
    .rst_ni         (coinc_rst_n),
    .test_en_i      (test_mode_i),
    .in_valid_i     (merge_valid),
    .in_kind_i      (merge_kind),
    .in_data_i      (merge_data),
    .in_ready_o     (merge_ready),
    .window_i       (coinc_window),
    .neighbour_i    (neighbour),
    .dir_weight_i   (dir_weight),
    .out_valid_o    (coinc_valid),
    .out_kind_o     (coinc_kind),
    .out_data_o     (coinc_data),
    .out_mask_o     (coinc_mask),
    .out_coinc_o    (coinc_flag),
    .out_ready_i    (coinc_ready),
    .table_prod_o   (table_prod)
  );

  hag_dirsum u_dirsum (
    .clk_i          (clk_i),
    .rst_ni         (dirsum_rst_n),
    .test_en_i      (test_mode_i),
    .in_valid_i     (coinc_valid),
    .in_kind_i      (coinc_kind),
    .in_data_i      (coinc_data),
    .in_mask_i      (coinc_mask),
    .in_coinc_i     (coinc_flag),
    .in_ready_o     (coinc_ready),
    .table_prod_i   (table_prod),
    .out_valid_o    (sum_valid),
    .out_kind_o     (sum_kind),
    .out_data_o     (sum_data),
    .out_mask_o     (sum_mask),
    .out_coinc_o    (sum_flag),
    .out_sum_o      (sum_value),
    .out_ready_i    (sum_ready)
  );

  // PACKER
  hag_packer u_packer (
    .clk_i          (clk_i),
    .rst_ni         (packer_rst_n),
    .test_en_i      (test_mode_i),
    .in_valid_i     (sum_valid),
    .in_kind_i      (sum_kind),
    .in_data_i      (sum_data),
    .in_mask_i      (sum_mask),
    .in_coinc_i     (sum_flag),
    .in_sum_i       (sum_value),
    .in_ready_o     (sum_ready),
    .now_i          (now),
    .ring_en_i      (ring_en[NUM_PART]),
    .pk_valid_o     (pk_valid),
    .pk_data_o      (pk_data),
    .pk_keep_o      (pk_keep),
    .pk_ready_i     (pk_ready)
  );

  // THROTTLE
  hag_throttle u_throttle (
    .clk_i          (clk_i),
    .rst_ni         (throttle_rst_n),
    .level_i        (level),
    .drop_event_i   (drop_event),
    .lost_event_i   (raw_lost_event),
    .thr_high_i     (thr_high),
    .thr_low_i      (thr_low),
    .thr_period_i   (thr_period),
    .thr_step_i     (thr_step),
    .thr_ring_i     (thr_ring),
    .offset_o       (thr_offset)
  );

  // HIT STORE AND READOUT
  hag_store u_store (
    .clk_i            (clk_i),
    .rst_ni           (store_rst_n),
    .test_en_i        (test_mode_i),
    .wr_valid_i       (wr_valid),
    .wr_data_i        (wr_data),
    .wr_ready_o       (wr_ready),
    .pk_valid_i       (pk_valid),
    .pk_data_i        (pk_data),
    .pk_keep_i        (pk_keep),
    .pk_ready_o       (pk_ready),
    .ro_data_o        (ro_data_o),
    .ro_valid_o       (ro_valid_o),
    .ro_ready_i       (ro_ready_i),
    .ring_en_i        (ring_en),
    .perf_run_i       (perf_run),
    .perf_offered_o   (perf_offered),
    .perf_taken_o     (perf_taken),
    .ring_lost_o      (ring_lost),
    .raw_lost_event_o (raw_lost_event)
  );

  // REGISTER FILE
  assign coinc_event = coinc_valid && coinc_ready && coinc_flag;

  hag_regfile u_regs (
    .clk_i          (clk_i),
    .rst_ni         (regs_rst_n),
    .test_en_i      (test_mode_i),
    .req_i          (reg_req),
    .we_i           (reg_we),
    .addr_i         (reg_addr),
    .wdata_i        (reg_wdata),
    .ack_o          (reg_ack),
    .err_o          (reg_err),
    .rdata_o        (reg_rdata),
    .ready_o        (reg_ready),
    .cfg_req_o      (cfg_req),
    .cfg_we_o       (cfg_we),
    .cfg_addr_o     (cfg_addr),
    .cfg_wdata_o    (cfg_wdata),
    .cfg_ack_i      (cfg_ack),
    .cfg_rdata_i    (cfg_rdata),
    .rst_done_i     (rst_done),
    .ring_en_o      (ring_en),
    .merge_en_o     (merge_en),
    .coinc_window_o (coinc_window),
    .thr_high_o     (thr_high),
    .thr_low_o      (thr_low),
    .thr_period_o   (thr_period),
    .thr_step_o     (thr_step),
    .thr_ring_o     (thr_ring),
    .drop_mark_o    (drop_mark),
    .neighbour_o    (neighbour),
    .dir_weight_o   (dir_weight),
    .perf_run_o     (perf_run),
    .slice_drops_i  (slice_drops),
    .merge_drops_i  (merge_drops),
    .ring_lost_i    (ring_lost),
    .thr_offset_i   (thr_offset),
    .perf_offered_i (perf_offered),
    .perf_taken_i   (perf_taken),
    .coinc_i        (coinc_event)
  );

  // AXI SLAVE
  hag_axi_slave u_axi (
    .clk_i          (clk_axi_i),
    .rst_ni         (axi_rst_n),
    .core_rst_ni    (core_axi_rst_n),
    .axi_awaddr_i   (axi_awaddr_i),
    .axi_awvalid_i  (axi_awvalid_i),
    .axi_awready_o  (axi_awready_o),
    .axi_wdata_i    (axi_wdata_i),
    .axi_wstrb_i    (axi_wstrb_i),
    .axi_wvalid_i   (axi_wvalid_i),
    .axi_wready_o   (axi_wready_o),
    .axi_bresp_o    (axi_bresp_o),
    .axi_bvalid_o   (axi_bvalid_o),
    .axi_bready_i   (axi_bready_i),
    .axi_araddr_i   (axi_araddr_i),
    .axi_arvalid_i  (axi_arvalid_i),
    .axi_arready_o  (axi_arready_o),
    .axi_rdata_o    (axi_rdata_o),
    .axi_rresp_o    (axi_rresp_o),
    .axi_rvalid_o   (axi_rvalid_o),
    .axi_rready_i   (axi_rready_i),
    .req_o          (reg_req),
    .we_o           (reg_we),
    .addr_o         (reg_addr),
    .wdata_o        (reg_wdata),
    .ack_i          (reg_ack),
    .err_i          (reg_err),
    .rdata_i        (reg_rdata),
    .ready_i        (reg_ready)
  );

endmodule
