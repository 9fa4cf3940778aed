// Hit store with sixteen banks, six ports and the readout engine.
module hag_store
  import hag_pkg::*;
(
  input  logic             clk_i,
  input  logic             rst_ni,
  input  logic             test_en_i,

  input  logic [3:0]       wr_valid_i,
  input  logic [3:0][63:0] wr_data_i,
  output logic [3:0]       wr_ready_o,

  input  logic             pk_valid_i,
  input  logic [63:0]      pk_data_i,
  input  logic             pk_keep_i,
  output logic             pk_ready_o,

  output logic [63:0]      ro_data_o,
  output logic             ro_valid_o,
  input  logic             ro_ready_i,

  input  logic [4:0]       ring_en_i,
  input  logic             perf_run_i,
  output logic [5:0][15:0] perf_offered_o,
  output logic [5:0][15:0] perf_taken_o,
  output logic [4:0][15:0] ring_lost_o,
  output logic [3:0]       raw_lost_event_o
);

  localparam int WRITERS = NUM_PART;
  localparam int PACKER = NUM_PART;        // port 4
  localparam int READOUT = NUM_PART + 1;   // port 5
  localparam int PORTS = NUM_PART + 2;

  // Writer queue of four entries, packer queue of two.
  localparam int WRITER_INDEX_W = 2;
  localparam int PACKER_INDEX_W = 1;

  logic [3:0]              wr_push;
  logic [3:0]              wr_queue_ready;
  logic [3:0][2:0]         wr_count;
  logic [3:0][1:0]         wr_head_index;
  logic [3:0][3:0]         wr_head_bank;
  logic [3:0][9:0]         raw_wptr;
  logic                    pk_push;
  logic                    pk_queue_ready;
  logic [1:0]              pk_count;
  logic                    pk_head_index;
  logic [3:0]              pk_head_bank;
  logic [11:0]             pk_wptr;

  logic [PACKER:0]         request;
  logic [PACKER:0][3:0]    request_bank;
  logic [PACKER:0]         grant;
  logic                    rd_valid;
  logic [11:0]             rd_addr;
  logic [BANKS-1:0][1:0]   writer_first;

  logic [PORTS-1:0]        grant_valid;
  logic [PORTS-1:0][11:0]  grant_addr;
  logic [11:0]             grant_rd_addr;
  logic [3:0][1:0]         grant_wr_index;
  logic                    grant_pk_index;
  logic [PACKER:0][63:0]   grant_data;

  logic [BANKS-1:0]        bank_en;
  logic [BANKS-1:0]        bank_we;
  logic [BANKS-1:0][7:0]   bank_addr;
  logic [BANKS-1:0][63:0]  bank_wdata;

  logic [3:0][63:0]        group_rdata;
  logic [63:0]             rd_data;
  logic                    rd_issue;
  logic                    rd_offer;
  logic                    pk_next_valid;
  logic [3:0]              pk_next_bank;

  // STORE CLOCK
  // Queues, grant stage, write pointers and statistics run while a word is
  // offered, queued or granted, or while the statistics start or stop. The
  // bank groups and the readout keep their own gates on the free clock.
  logic                    clk_store;
  logic                    perf_run_q;
  logic                    store_enable;

  assign store_enable = (|wr_valid_i)
                     || pk_valid_i
                     || rd_valid
                     || rd_offer
                     || (|request)
                     || (|grant_valid)
                     || (perf_run_i != perf_run_q);

  hag_clock_gate u_store_gate (
    .clk_i     (clk_i),
    .en_i      (store_enable),
    .test_en_i (test_en_i),
    .clk_o     (clk_store)
  );

  // WRITER QUEUES
  // A word for a disabled ring is taken and dropped.
  for (genvar i = 0; i < WRITERS; i++) begin : g_writer
    assign wr_push[i] = wr_valid_i[i] && ring_en_i[i] && wr_queue_ready[i];
    assign wr_ready_o[i] = wr_queue_ready[i] || !ring_en_i[i];

    hag_store_queue #(
      .INDEX_W (WRITER_INDEX_W)
    ) u_queue (
      .clk_i        (clk_store),
      .rst_ni       (rst_ni),
      .test_en_i    (test_en_i),
      .push_i       (wr_push[i]),
      .push_data_i  (wr_data_i[i]),
      .pop_i        (grant[i]),
      .ready_o      (wr_queue_ready[i]),
      .count_o      (wr_count[i]),
      .head_index_o (wr_head_index[i]),
      .read_index_i (grant_wr_index[i]),
      .read_data_o  (grant_data[i])
    );

    assign wr_head_bank[i] = raw_wptr[i][3:0] + 4'(grant_valid[i]);
    assign request[i] = wr_count[i] != '0;
    assign request_bank[i] = wr_head_bank[i];
  end

  // PACKER QUEUE
  // The packer marks the words of items that it took with the packed ring
  // disabled, and those are taken and dropped here.
  assign pk_push = pk_valid_i && pk_keep_i && pk_queue_ready;
  assign pk_ready_o = pk_queue_ready || !pk_keep_i;

  hag_store_queue #(
    .INDEX_W (PACKER_INDEX_W)
  ) u_packer_queue (
    .clk_i        (clk_store),
    .rst_ni       (rst_ni),
    .test_en_i    (test_en_i),
    .push_i       (pk_push),
    .push_data_i  (pk_data_i),
    .pop_i        (grant[PACKER]),
    .ready_o      (pk_queue_ready),
    .count_o      (pk_count),
    .head_index_o (pk_head_index),
    .read_index_i (grant_pk_index),
    .read_data_o  (grant_data[PACKER])
  );

  assign pk_head_bank = pk_wptr[3:0] + 4'(grant_valid[PACKER]);
  assign request[PACKER] = pk_count != '0;
  assign request_bank[PACKER] = pk_head_bank;

  // PACKER LOOKAHEAD
  // The readout avoids the bank of the packer's head in the next cycle.
  assign pk_next_valid = pk_push || pk_count == 2'd2 || (pk_count == 2'd1 && !grant[PACKER]);
  assign pk_next_bank = pk_head_bank + 4'(grant[PACKER]);

  // ARBITRATION
  // Among writers on one bank the one with the most words queued goes
  // first, so a writer that lost a cycle to the readout or the packer
  // catches up on the writers that share its bank. Equal queues take turns.
  always_comb begin
    grant[PACKER] = request[PACKER] && !(rd_valid && rd_addr[3:0] == request_bank[PACKER]);
    for (int i = 0; i < WRITERS; i++) begin
      logic [1:0] rank;
      grant[i] = request[i];
      if (rd_valid && rd_addr[3:0] == request_bank[i]) begin
        grant[i] = 1'b0;
      end
      if (request[PACKER] && request_bank[PACKER] == request_bank[i]) begin
        grant[i] = 1'b0;
      end
      rank = 2'(i) - writer_first[request_bank[i]];
      for (int j = 0; j < WRITERS; j++) begin
        logic [1:0] other_rank;
        other_rank = 2'(j) - writer_first[request_bank[i]];
        if (j != i && request[j] && request_bank[j] == request_bank[i]
            && (wr_count[j] > wr_count[i] || (wr_count[j] == wr_count[i] && other_rank < rank))) begin
          grant[i] = 1'b0;
        end
      end
    end
  end

  // Each bank starts the next writer round after the writer it granted last.
  always_ff @(posedge clk_store or negedge rst_ni) begin
    if (!rst_ni) begin
      writer_first <= '0;
    end else begin
      for (int i = 0; i < WRITERS; i++) begin
        if (grant[i]) begin
          writer_first[request_bank[i]] <= 2'(i + 1);
        end
      end
    end
  end

  // GRANT STAGE, E2
  always_ff @(posedge clk_store or negedge rst_ni) begin
    if (!rst_ni) begin
      grant_valid <= '0;
      grant_wr_index <= '0;
      grant_pk_index <= '0;
      grant_rd_addr <= '0;
    end else begin
      grant_valid <= {rd_valid, grant};
      grant_wr_index <= wr_head_index;
      grant_pk_index <= pk_head_index;
      grant_rd_addr <= rd_addr;
    end
  end

  // VISIBLE WRITE POINTERS
  // A pointer passes a word at the edge at which its bank writes it. While a
  // word waits in the grant stage the pointer holds that word's address, and
  // the queue head is the word after it.
  always_ff @(posedge clk_store or negedge rst_ni) begin
    if (!rst_ni) begin
      raw_wptr <= '0;
      pk_wptr <= '0;
    end else begin
      for (int i = 0; i < WRITERS; i++) begin
        raw_wptr[i] <= raw_wptr[i] + 10'(grant_valid[i]);
      end
      pk_wptr <= pk_wptr + 12'(grant_valid[PACKER]);
    end
  end

  for (genvar i = 0; i < WRITERS; i++) begin : g_grant_addr
    assign grant_addr[i] = {1'b0, 2'(i), raw_wptr[i][8:0]};
  end

  assign grant_addr[PACKER] = {1'b1, pk_wptr[10:0]};
  assign grant_addr[READOUT] = grant_rd_addr;

  // BANK DRIVE
  // Each bank's address, enables and write data are selected here, in the
  // central column, from the port that the arbiter granted it. A bank-port
  // channel then carries only its own four banks' buses, not every port's
  // data. The arbiter grants a bank to one port at most, so the drive is an
  // OR of the granted port's fields and stays at zero while the bank is idle.
  for (genvar k = 0; k < BANKS; k++) begin : g_drive
    logic [PORTS-1:0] hit;

    for (genvar p = 0; p < PORTS; p++) begin : g_hit
      assign hit[p] = grant_valid[p] && grant_addr[p][3:0] == 4'(k);
    end

    always_comb begin
      bank_addr[k] = '0;
      for (int p = 0; p < PORTS; p++) begin
        bank_addr[k] |= {8{hit[p]}} & grant_addr[p][11:4];
      end
    end

    always_comb begin
      bank_wdata[k] = '0;
      for (int p = 0; p <= PACKER; p++) begin
        bank_wdata[k] |= {64{hit[p]}} & grant_data[p];
      end
    end

    assign bank_en[k] = |hit;
    assign bank_we[k] = |hit[PACKER:0];
  end

  // BANK GROUPS
  // Group g holds banks 4g to 4g+3 in one bank-port channel.
  hag_bank_group u_group0 (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .test_en_i    (test_en_i),
    .bank_en_i    (bank_en[3:0]),
    .bank_we_i    (bank_we[3:0]),
    .bank_addr_i  (bank_addr[3:0]),
    .bank_wdata_i (bank_wdata[3:0]),
    .rdata_o      (group_rdata[0])
  );

  hag_bank_group u_group1 (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .test_en_i    (test_en_i),
    .bank_en_i    (bank_en[7:4]),
    .bank_we_i    (bank_we[7:4]),
    .bank_addr_i  (bank_addr[7:4]),
    .bank_wdata_i (bank_wdata[7:4]),
    .rdata_o      (group_rdata[1])
  );

  hag_bank_group u_group2 (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .test_en_i    (test_en_i),
    .bank_en_i    (bank_en[11:8]),
    .bank_we_i    (bank_we[11:8]),
    .bank_addr_i  (bank_addr[11:8]),
    .bank_wdata_i (bank_wdata[11:8]),
    .rdata_o      (group_rdata[2])
  );

  hag_bank_group u_group3 (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .test_en_i    (test_en_i),
    .bank_en_i    (bank_en[15:12]),
    .bank_we_i    (bank_we[15:12]),
    .bank_addr_i  (bank_addr[15:12]),
    .bank_wdata_i (bank_wdata[15:12]),
    .rdata_o      (group_rdata[3])
  );

  // A group that did not read holds zero, so the return needs no select.
  assign rd_data = group_rdata[0] | group_rdata[1] | group_rdata[2] | group_rdata[3];

  // READOUT
  hag_readout u_readout (
    .clk_i            (clk_i),
    .rst_ni           (rst_ni),
    .test_en_i        (test_en_i),
    .ring_en_i        (ring_en_i),
    .raw_wptr_i       (raw_wptr),
    .pk_wptr_i        (pk_wptr),
    .pk_next_valid_i  (pk_next_valid),
    .pk_next_bank_i   (pk_next_bank),
    .rd_valid_o       (rd_valid),
    .rd_addr_o        (rd_addr),
    .rd_data_i        (rd_data),
    .ro_data_o        (ro_data_o),
    .ro_valid_o       (ro_valid_o),
    .ro_ready_i       (ro_ready_i),
    .issue_o          (rd_issue),
    .offer_o          (rd_offer),
    .ring_lost_o      (ring_lost_o),
    .raw_lost_event_o (raw_lost_event_o)
  );

  // PORT STATISTICS
  logic             perf_clear;
  logic [PORTS-1:0] offered;
  logic [PORTS-1:0] taken;

  assign offered = {rd_offer, pk_valid_i, wr_valid_i};
  assign taken = {rd_issue, pk_valid_i && pk_ready_o, wr_valid_i & wr_ready_o};
  assign perf_clear = perf_run_i && !perf_run_q;

  always_ff @(posedge clk_store or negedge rst_ni) begin
    if (!rst_ni) begin
      perf_run_q <= 1'b0;
    end else begin
      perf_run_q <= perf_run_i;
    end
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_perf
    always_ff @(posedge clk_store or negedge rst_ni) begin
      if (!rst_ni) begin
        perf_offered_o[k] <= '0;
      end else if (perf_clear) begin
        perf_offered_o[k] <= 16'(offered[k]);
      end else if (perf_run_i && offered[k] && perf_offered_o[k] != 16'hFFFF) begin
        perf_offered_o[k] <= perf_offered_o[k] + 1'b1;
      end
    end

    always_ff @(posedge clk_store or negedge rst_ni) begin
      if (!rst_ni) begin
        perf_taken_o[k] <= '0;
      end else if (perf_clear) begin
        perf_taken_o[k] <= 16'(taken[k]);
      end else if (perf_run_i && taken[k] && perf_taken_o[k] != 16'hFFFF) begin
        perf_taken_o[k] <= perf_taken_o[k] + 1'b1;
      end
    end
  end

endmodule
