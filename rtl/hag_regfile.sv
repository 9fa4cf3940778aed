// Core-domain register file and master of the partition register bus.
module hag_regfile
  import hag_pkg::*;
(
  input  logic                                   clk_i,
  input  logic                                   rst_ni,
  input  logic                                   test_en_i,      // opens the table gates

  // REQUEST FROM THE AXI SLAVE
  input  logic                                   req_i,
  input  logic                                   we_i,
  input  logic [AXI_ADDR_W-1:2]                  addr_i,
  input  logic [31:0]                            wdata_i,
  output logic                                   ack_o,
  output logic                                   err_o,
  output logic [31:0]                            rdata_o,
  output logic                                   ready_o,        // every partition reports reset done

  // PARTITION REGISTER BUS
  output logic [NUM_PART-1:0]                    cfg_req_o,
  output logic [NUM_PART-1:0]                    cfg_we_o,
  output logic [NUM_PART-1:0][CFG_ADDR_W-1:0]    cfg_addr_o,
  output logic [NUM_PART-1:0][31:0]              cfg_wdata_o,
  input  logic [NUM_PART-1:0]                    cfg_ack_i,
  input  logic [NUM_PART-1:0][31:0]              cfg_rdata_i,
  input  logic [NUM_PART-1:0]                    rst_done_i,

  // CONFIGURATION
  output logic [RINGS-1:0]                       ring_en_o,
  output logic                                   merge_en_o,
  output logic [WINDOW_W-1:0]                    coinc_window_o,
  output logic [LEVEL_W-1:0]                     thr_high_o,
  output logic [LEVEL_W-1:0]                     thr_low_o,
  output logic [15:0]                            thr_period_o,
  output logic [OFFSET_W-1:0]                    thr_step_o,
  output logic                                   thr_ring_o,
  output logic [LEVEL_W-1:0]                     drop_mark_o,
  output logic [NUM_PMT-1:0][NUM_PMT-1:0]        neighbour_o,
  output logic [NUM_PMT-1:0][3*DIRW_W-1:0]       dir_weight_o,
  output logic                                   perf_run_o,

  // STATUS
  input  logic [15:0]                            slice_drops_i,
  input  logic [NUM_PART-1:0][15:0]              merge_drops_i,
  input  logic [RINGS-1:0][15:0]                 ring_lost_i,
  input  logic [NUM_PART-1:0][OFFSET_W-1:0]      thr_offset_i,
  input  logic [NUM_PART+1:0][15:0]              perf_offered_i,
  input  logic [NUM_PART+1:0][15:0]              perf_taken_i,
  input  logic                                   coinc_i         // a coincidence leaves the coincidence unit
);

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h4841_4703;
  localparam int W_ID = 0;                  // word addresses, byte address / 4
  localparam int W_CTRL = 1;
  localparam int W_STATUS = 2;
  localparam int W_COINC_WINDOW = 3;
  localparam int W_THR_HIGH = 4;
  localparam int W_THR_LOW = 5;
  localparam int W_THR_PERIOD = 6;
  localparam int W_THR_CTRL = 7;
  localparam int W_DROP_MARK = 8;
  localparam int W_SLICE_DROPS = 9;
  localparam int W_COINC_COUNT = 10;
  localparam int W_MERGE_DROPS = 12;
  localparam int W_RING_LOST = 16;
  localparam int W_THR_OFFSET = 24;
  localparam int W_NEIGHBOUR = 32;
  localparam int W_DIR_WEIGHT = 64;
  localparam int W_PERF_CTRL = 96;
  localparam int W_PERF_OFFERED = 104;
  localparam int W_PERF_TAKEN = 112;
  localparam int MERGE_EN_BIT = 8;
  localparam int THR_RING_BIT = 8;
  localparam int TIED_LANE = NUM_PMT % LANES;   // lane of channel 31 in the last partition
  localparam int PART_COMMON_WORDS = 3;         // CH_ENABLE, PART_STATUS, CH_DROPS
  localparam int PART_LANE_BASE = 8;            // THRESHOLD[0] at offset 0x20
  localparam int PART_LANE_WORDS = 4;

  // PARTITION BUS WIDTHS
  // A partition reads write data up to its widest field, the weights of one
  // bus word, and its read data above the baseline field (bits [25:16]) are
  // always 0. The bits beyond these are not stored.
  localparam int PART_WEIGHT_BITS = WEIGHT_WORD_W;
  localparam int PART_BASELINE_TOP = 16 + SAMPLE_W;
  localparam int PART_WDATA_W = (PART_WEIGHT_BITS > THRESH_W) ? PART_WEIGHT_BITS : THRESH_W;
  localparam int PART_RDATA_W = (PART_WEIGHT_BITS > PART_BASELINE_TOP) ? PART_WEIGHT_BITS : PART_BASELINE_TOP;

  // Write data is kept up to the widest field written, so below four taps
  // bit 31 is never read.
  localparam int WDATA_W = REG_WDATA_W;

  // RESET VALUES
  localparam logic [WINDOW_W-1:0] COINC_WINDOW_RESET = 16;
  localparam logic [LEVEL_W-1:0] THR_HIGH_RESET = 384;
  localparam logic [LEVEL_W-1:0] THR_LOW_RESET = 128;
  localparam logic [15:0] THR_PERIOD_RESET = 1024;
  localparam logic [OFFSET_W-1:0] THR_STEP_RESET = 4;
  localparam logic [LEVEL_W-1:0] DROP_MARK_RESET = 448;

  logic                  access_q;        // decode cycle of a captured request
  logic                  part_wait_q;     // waiting for a partition's answer
  logic                  ack_q;
  logic                  err_q;
  logic [31:0]           rdata_q;
  logic                  we_q;
  logic [AXI_ADDR_W-1:2] addr_q;
  logic [WDATA_W-1:0]    wdata_q;
  logic [15:0]           coinc_count_q;
  logic                  count_read_q;    // the answer is a read of COINC_COUNT

  logic                  idle;
  logic [6:0]            word;
  logic                  local_space;
  logic                  part_space;
  logic [5:0]            part_word;
  logic                  part_mapped;
  logic [1:0]            part_index;
  logic                  local_mapped;
  logic [31:0]           local_rdata;
  logic                  issue;
  logic                  local_write;
  logic                  perf_start;

  logic [NUM_PART-1:0][CFG_ADDR_W-3:0] cfg_word_q;
  logic [NUM_PART-1:0][PART_WDATA_W-1:0] cfg_wdata_q;
  logic [NUM_PART-1:0]   cfg_ack_q;
  logic [NUM_PART-1:0][PART_RDATA_W-1:0] cfg_rdata_q;
  logic [NUM_PART-1:0]   rst_done_q;
  logic                  ready_q;

  // REQUEST CAPTURE
  // The fields are registered on the first clk edge that sees the request.
  // The paths from axi_clk then end at flops, and a reset of the AXI domain
  // after that edge cannot tear the access apart. They are read only from
  // the decode cycle on, so they take no reset.
  assign idle = !access_q && !part_wait_q && !ack_q;

  always_ff @(posedge clk_i) begin
    if (idle && req_i) begin
      we_q <= we_i;
      addr_q <= addr_i;
      wdata_q <= wdata_i[WDATA_W-1:0];
    end
  end

  // ADDRESS DECODE
  assign word = addr_q[8:2];
  assign local_space = addr_q[11:9] == 3'b000;
  assign part_space = addr_q[11:10] == 2'b10;
  assign part_index = addr_q[9:8];
  assign part_word = addr_q[7:2];
  assign part_mapped = part_word < 6'(PART_COMMON_WORDS)
                    || (part_word >= 6'(PART_LANE_BASE) && part_word < 6'(PART_LANE_BASE + PART_LANE_WORDS * LANES));

  assign issue = access_q && part_space && part_mapped;
  assign local_write = access_q && we_q && local_space;

  // HANDSHAKE
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      access_q <= 1'b0;
      part_wait_q <= 1'b0;
      ack_q <= 1'b0;
      err_q <= 1'b0;
      rdata_q <= '0;
      count_read_q <= 1'b0;
    end else begin
      access_q <= idle && req_i;

      if (issue) begin
        part_wait_q <= 1'b1;
      end else if (part_wait_q && |cfg_ack_q) begin
        part_wait_q <= 1'b0;
      end

      if (access_q && !issue) begin
        ack_q <= 1'b1;
        err_q <= !(local_space && local_mapped);
        rdata_q <= local_space ? local_rdata : '0;
        count_read_q <= local_space && word == 7'(W_COINC_COUNT);
      end else if (part_wait_q && |cfg_ack_q) begin
        ack_q <= 1'b1;
        err_q <= 1'b0;
        rdata_q <= 32'(cfg_rdata_q[part_index]);
        count_read_q <= 1'b0;
      end else if (ack_q && !req_i) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign ack_o = ack_q;
  assign err_o = err_q;
  // COINC_COUNT joins the read data behind the answer register, which keeps
  // the count off the read mux and its short paths. The slave takes the
  // count of the cycle in which it takes the answer.
  assign rdata_o = rdata_q | (count_read_q ? 32'(coinc_count_q) : 32'd0);

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      ring_en_o <= '0;
      merge_en_o <= 1'b0;
    end else if (local_write && word == 7'(W_CTRL)) begin
      ring_en_o <= wdata_q[RINGS-1:0];
      merge_en_o <= wdata_q[MERGE_EN_BIT];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      coinc_window_o <= COINC_WINDOW_RESET;
    end else if (local_write && word == 7'(W_COINC_WINDOW)) begin
      coinc_window_o <= wdata_q[WINDOW_W-1:0];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      thr_high_o <= THR_HIGH_RESET;
    end else if (local_write && word == 7'(W_THR_HIGH)) begin
      thr_high_o <= wdata_q[LEVEL_W-1:0];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      thr_low_o <= THR_LOW_RESET;
    end else if (local_write && word == 7'(W_THR_LOW)) begin
      thr_low_o <= wdata_q[LEVEL_W-1:0];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      thr_period_o <= THR_PERIOD_RESET;
    end else if (local_write && word == 7'(W_THR_PERIOD)) begin
      thr_period_o <= wdata_q[15:0];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      thr_step_o <= THR_STEP_RESET;
      thr_ring_o <= 1'b0;
    end else if (local_write && word == 7'(W_THR_CTRL)) begin
      thr_step_o <= wdata_q[OFFSET_W-1:0];
      thr_ring_o <= wdata_q[THR_RING_BIT];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      drop_mark_o <= DROP_MARK_RESET;
    end else if (local_write && word == 7'(W_DROP_MARK)) begin
      drop_mark_o <= wdata_q[LEVEL_W-1:0];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      perf_run_o <= 1'b0;
    end else if (local_write && word == 7'(W_PERF_CTRL)) begin
      perf_run_o <= wdata_q[0];
    end
  end

  // COINCIDENCE COUNT
  // Cleared by the write that starts the statistics, so that it counts from
  // the first cycle in which run reads 1, as the store's port statistics do.
  assign perf_start = local_write && word == 7'(W_PERF_CTRL) && wdata_q[0] && !perf_run_o;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      coinc_count_q <= '0;
    end else if (perf_start) begin
      coinc_count_q <= '0;
    end else if (perf_run_o && coinc_i && coinc_count_q != 16'hFFFF) begin
      coinc_count_q <= coinc_count_q + 1'b1;
    end
  end

  // The coincidence's tables have a gate for each word, which opens for a
  // write of that word and in the reset, so that a simulation that starts in
  // reset, and sees no reset edge, still loads the reset values. The gate is
  // the word's load enable; each gate clocks one word, so its branch stays
  // short (the specification, Clock gating).
  for (genvar i = 0; i < NUM_PMT; i++) begin : g_pmt
    logic neighbour_clk;
    logic weight_clk;

    hag_clock_gate u_neighbour_gate (
      .clk_i     (clk_i),
      .en_i      ((local_write && word == 7'(W_NEIGHBOUR + i)) || !rst_ni),
      .test_en_i (test_en_i),
      .clk_o     (neighbour_clk)
    );

    hag_clock_gate u_weight_gate (
      .clk_i     (clk_i),
      .en_i      ((local_write && word == 7'(W_DIR_WEIGHT + i)) || !rst_ni),
      .test_en_i (test_en_i),
      .clk_o     (weight_clk)
    );

    always_ff @(posedge neighbour_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        neighbour_o[i] <= '0;
      end else begin
        neighbour_o[i] <= wdata_q[NUM_PMT-1:0];
      end
    end

    always_ff @(posedge weight_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        dir_weight_o[i] <= '0;
      end else begin
        dir_weight_o[i] <= wdata_q[3*DIRW_W-1:0];
      end
    end
  end

  // READ MUX
  always_comb begin
    local_rdata = '0;
    local_mapped = 1'b1;
    case (word) inside
      7'(W_ID): begin
        local_rdata = ID_VALUE;
      end
      7'(W_CTRL): begin
        local_rdata[RINGS-1:0] = ring_en_o;
        local_rdata[MERGE_EN_BIT] = merge_en_o;
      end
      7'(W_STATUS): begin
        local_rdata[NUM_PART-1:0] = rst_done_q;
      end
      7'(W_COINC_WINDOW): begin
        local_rdata[WINDOW_W-1:0] = coinc_window_o;
      end
      7'(W_THR_HIGH): begin
        local_rdata[LEVEL_W-1:0] = thr_high_o;
      end
      7'(W_THR_LOW): begin
        local_rdata[LEVEL_W-1:0] = thr_low_o;
      end
      7'(W_THR_PERIOD): begin
        local_rdata[15:0] = thr_period_o;
      end
      7'(W_THR_CTRL): begin
        local_rdata[OFFSET_W-1:0] = thr_step_o;
        local_rdata[THR_RING_BIT] = thr_ring_o;
      end
      7'(W_DROP_MARK): begin
        local_rdata[LEVEL_W-1:0] = drop_mark_o;
      end
      7'(W_SLICE_DROPS): begin
        local_rdata[15:0] = slice_drops_i;
      end
      7'(W_COINC_COUNT): begin
        local_rdata = '0;
      end
      [7'(W_MERGE_DROPS) : 7'(W_MERGE_DROPS + NUM_PART - 1)]: begin
        local_rdata[15:0] = merge_drops_i[2'(word - 7'(W_MERGE_DROPS))];
      end
      [7'(W_RING_LOST) : 7'(W_RING_LOST + RINGS - 1)]: begin
        local_rdata[15:0] = ring_lost_i[3'(word - 7'(W_RING_LOST))];
      end
      [7'(W_THR_OFFSET) : 7'(W_THR_OFFSET + NUM_PART - 1)]: begin
        local_rdata[OFFSET_W-1:0] = thr_offset_i[2'(word - 7'(W_THR_OFFSET))];
      end
      [7'(W_NEIGHBOUR) : 7'(W_NEIGHBOUR + NUM_PMT - 1)]: begin
        local_rdata[NUM_PMT-1:0] = neighbour_o[5'(word - 7'(W_NEIGHBOUR))];
      end
      [7'(W_DIR_WEIGHT) : 7'(W_DIR_WEIGHT + NUM_PMT - 1)]: begin
        local_rdata[3*DIRW_W-1:0] = dir_weight_o[5'(word - 7'(W_DIR_WEIGHT))];
      end
      7'(W_PERF_CTRL): begin
        local_rdata[0] = perf_run_o;
      end
      [7'(W_PERF_OFFERED) : 7'(W_PERF_OFFERED + NUM_PART + 1)]: begin
        local_rdata[15:0] = perf_offered_i[3'(word - 7'(W_PERF_OFFERED))];
      end
      [7'(W_PERF_TAKEN) : 7'(W_PERF_TAKEN + NUM_PART + 1)]: begin
        local_rdata[15:0] = perf_taken_i[3'(word - 7'(W_PERF_TAKEN))];
      end
      default: begin
        local_mapped = 1'b0;
      end
    endcase
  end

  // PARTITION BUS
  // One set of request registers per partition, placed at its pins. The byte
  // lanes of the address are always 0.
  for (genvar p = 0; p < NUM_PART; p++) begin : g_part
    logic        select;
    logic [31:0] wdata;

    assign select = issue && part_index == 2'(p);

    if (p == NUM_PART - 1) begin : g_tied
      // Channel 31 does not exist, so its enable bit is never written.
      assign wdata = part_word == '0 ? 32'(wdata_q) & ~(32'd1 << TIED_LANE) : 32'(wdata_q);
    end else begin : g_plain
      assign wdata = 32'(wdata_q);
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
      if (!rst_ni) begin
        cfg_req_o[p] <= 1'b0;
      end else begin
        cfg_req_o[p] <= select;
      end
    end

    // Read by the partition only with cfg_req_o.
    always_ff @(posedge clk_i) begin
      if (select) begin
        cfg_we_o[p] <= we_q;
        cfg_word_q[p] <= part_word;
        cfg_wdata_q[p] <= wdata[PART_WDATA_W-1:0];
      end
    end

    assign cfg_addr_o[p] = {cfg_word_q[p], 2'b00};
    assign cfg_wdata_o[p] = 32'(cfg_wdata_q[p]);

    // ANSWER REGISTERS
    always_ff @(posedge clk_i or negedge rst_ni) begin
      if (!rst_ni) begin
        cfg_ack_q[p] <= 1'b0;
      end else begin
        cfg_ack_q[p] <= cfg_ack_i[p];
      end
    end

    always_ff @(posedge clk_i) begin
      if (cfg_ack_i[p]) begin
        cfg_rdata_q[p] <= cfg_rdata_i[p][PART_RDATA_W-1:0];
      end
    end
  end

  // RESET DONE
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      rst_done_q <= '0;
      ready_q <= 1'b0;
    end else begin
      rst_done_q <= rst_done_i;
      ready_q <= &rst_done_q;
    end
  end

  assign ready_o = ready_q;

endmodule
