// Time-sorted merge of the four partition streams into one item stream.
module hag_merge4
  import hag_pkg::*;
(
  input  logic                                 clk_i,
  input  logic                                 rst_ni,
  input  logic                                 test_en_i,

  // PARTITION PINS
  input  logic [NUM_PART-1:0]                  part_valid_i,
  input  logic [NUM_PART-1:0][REC_W-1:0]       part_data_i,
  input  logic [NUM_PART-1:0][STAMP_W-1:0]     part_wmark_i,
  input  logic [NUM_PART-1:0][LEVEL_W-1:0]     part_level_i,
  output logic [NUM_PART-1:0]                  part_ready_o,

  // STORE WRITERS
  output logic [NUM_PART-1:0]                  wr_valid_o,
  output logic [NUM_PART-1:0][REC_W-1:0]       wr_data_o,
  input  logic [NUM_PART-1:0]                  wr_ready_i,

  // SLICE STROBE
  input  logic                                 slice_valid_i,
  input  logic [TIME_W-1:0]                    slice_time_i,

  // ITEMS TO COINCIDENCE
  output logic                                 out_valid_o,
  output logic [1:0]                           out_kind_o,
  output logic [REC_W-1:0]                     out_data_o,
  input  logic                                 out_ready_i,

  // CONFIGURATION
  input  logic [NUM_PART-1:0]                  ring_en_i,
  input  logic                                 merge_en_i,
  input  logic [LEVEL_W-1:0]                   drop_mark_i,

  // STATUS
  output logic [NUM_PART-1:0][LEVEL_W-1:0]     level_o,
  output logic [NUM_PART-1:0]                  drop_event_o,
  output logic [NUM_PART-1:0][15:0]            drop_count_o,
  output logic [15:0]                          slice_drops_o
);

  localparam int SLICES = 4;
  localparam int GAP_COUNT_W = 16;

  logic                                   gclk;
  logic                                   pending;

  logic [NUM_PART-1:0]                    held_valid;
  logic [NUM_PART-1:0][REC_W-1:0]         held_data;
  logic [NUM_PART-1:0]                    copy_push;
  logic [NUM_PART-1:0]                    copy_room;
  logic [NUM_PART-1:0][STAMP_W-1:0]       wmark;

  logic [NUM_PART-1:0][1:0]               queue_count;
  logic [NUM_PART-1:0][1:0][REC_W-1:0]    queue;
  logic [NUM_PART-1:0][1:0][REC_W-PART_W-1:0] queue_q;   // entries without the partition bits
  logic [NUM_PART-1:0]                    queue_pop;

  logic [NUM_PART-1:0][STAMP_W-1:0]       head;
  logic [NUM_PART-1:0][NUM_PART-1:0]      ahead;
  logic [NUM_PART-1:0]                    first;
  logic [NUM_PART-1:0]                    record_go;
  logic [NUM_PART-1:0]                    past_slice;

  logic [2:0]                             slice_count;
  logic [SLICES-1:0][TIME_W-1:0]          slice_queue;
  logic                                   slice_go;
  logic                                   slice_push;

  logic [NUM_PART-1:0]                    gap_mask;
  logic [GAP_COUNT_W-1:0]                 gap_count;
  logic [GAP_COUNT_W:0]                   gap_sum;
  logic                                   gap_go;

  logic                                   free;
  logic [REC_W-1:0]                       record_data;

  function automatic logic time_less(logic [STAMP_W-1:0] a, logic [STAMP_W-1:0] b);
    logic [STAMP_W-1:0] difference;
    difference = a - b;
    return difference[STAMP_W-1];
  endfunction

  // FORKS
  for (genvar p = 0; p < NUM_PART; p++) begin : g_fork
    hag_fork #(
      .PART (p)
    ) u_fork (
      .clk_i        (clk_i),
      .rst_ni       (rst_ni),
      .test_en_i    (test_en_i),
      .part_valid_i (part_valid_i[p]),
      .part_data_i  (part_data_i[p]),
      .part_wmark_i (part_wmark_i[p]),
      .part_level_i (part_level_i[p]),
      .part_ready_o (part_ready_o[p]),
      .wr_valid_o   (wr_valid_o[p]),
      .wr_data_o    (wr_data_o[p]),
      .wr_ready_i   (wr_ready_i[p]),
      .held_valid_o (held_valid[p]),
      .held_data_o  (held_data[p]),
      .copy_push_o  (copy_push[p]),
      .copy_room_i  (copy_room[p]),
      .wmark_o      (wmark[p]),
      .ring_en_i    (ring_en_i[p]),
      .merge_en_i   (merge_en_i),
      .drop_mark_i  (drop_mark_i),
      .level_o      (level_o[p]),
      .drop_event_o (drop_event_o[p]),
      .drop_count_o (drop_count_o[p])
    );
  end

  // CLOCK GATE
  // A strobe, a drop or a record held at a fork opens the gate in the cycle
  // before the merge has to store it.
  assign pending = out_valid_o || slice_valid_i || (slice_count != '0) || (|gap_mask) || (|drop_event_o) || (|held_valid) || (|queue_count);

  hag_clock_gate u_gate (
    .clk_i     (clk_i),
    .en_i      (pending),
    .test_en_i (test_en_i),
    .clk_o     (gclk)
  );

  // HEADS
  // A record held at a fork orders the merge like a watermark at its time,
  // and leaves only through the queue. It stays a head with the merge
  // disabled, so that enabling the merge never brings in an earlier record.
  always_comb begin
    for (int p = 0; p < NUM_PART; p++) begin
      if (queue_count[p] != '0) begin
        head[p] = queue[p][0][REC_TIME_LSB +: STAMP_W];
      end else if (held_valid[p]) begin
        head[p] = held_data[p][REC_TIME_LSB +: STAMP_W];
      end else begin
        head[p] = wmark[p];
      end
    end
  end

  // SELECT
  // Heads are ordered by time and then by partition, watermarks included, so
  // ties leave in partition order.
  always_comb begin
    ahead = '0;
    for (int p = 0; p < NUM_PART; p++) begin
      for (int q = p + 1; q < NUM_PART; q++) begin
        ahead[p][q] = !time_less(head[q], head[p]);
        ahead[q][p] = !ahead[p][q];
      end
    end
    for (int p = 0; p < NUM_PART; p++) begin
      first[p] = 1'b1;
      for (int q = 0; q < NUM_PART; q++) begin
        if (q != p) begin
          first[p] = first[p] && ahead[p][q];
        end
      end
      past_slice[p] = !time_less(head[p], slice_queue[0][STAMP_W-1:0]);
    end
  end

  assign free = !out_valid_o || out_ready_i;
  assign slice_go = free && (slice_count != '0) && (&past_slice);

  always_comb begin
    record_data = '0;
    for (int p = 0; p < NUM_PART; p++) begin
      record_go[p] = free && !slice_go && first[p] && (queue_count[p] != '0);
      record_data = record_data | (queue[p][0] & {REC_W{first[p]}});
    end
  end

  assign gap_go = free && !slice_go && !(|record_go) && (|gap_mask);
  assign queue_pop = record_go;

  // MERGE QUEUES
  always_comb begin
    for (int p = 0; p < NUM_PART; p++) begin
      copy_room[p] = (queue_count[p] != 2'd2);
    end
  end

  // The entries hold no partition bits, which are the queue's own number,
  // and need no reset, since the count qualifies them.
  for (genvar p = 0; p < NUM_PART; p++) begin : g_queue
    logic [REC_W-PART_W-1:0] held_body;

    assign held_body = {held_data[p][REC_W-1:REC_PART_LSB+PART_W], held_data[p][REC_PART_LSB-1:0]};

    always_ff @(posedge gclk or negedge rst_ni) begin
      if (!rst_ni) begin
        queue_count[p] <= '0;
      end else begin
        queue_count[p] <= queue_count[p] + 2'(copy_push[p]) - 2'(queue_pop[p]);
      end
    end

    always_ff @(posedge gclk) begin
      if (queue_pop[p]) begin
        queue_q[p][0] <= (queue_count[p] == 2'd2) ? queue_q[p][1] : held_body;
      end else if (copy_push[p] && queue_count[p] == 2'd0) begin
        queue_q[p][0] <= held_body;
      end
      if (copy_push[p] && queue_count[p] == 2'd1 && !queue_pop[p]) begin
        queue_q[p][1] <= held_body;
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_entry
      assign queue[p][k] = {queue_q[p][k][REC_W-PART_W-1:REC_PART_LSB], PART_W'(p), queue_q[p][k][REC_PART_LSB-1:0]};
    end
  end

  // SLICE QUEUE
  assign slice_push = slice_valid_i && (slice_count != 3'(SLICES));

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      slice_count <= '0;
    end else begin
      slice_count <= slice_count + 3'(slice_push) - 3'(slice_go);
    end
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (slice_push && (slice_count - 3'(slice_go)) == 3'(s)) begin
        slice_queue[s] <= slice_time_i;
      end else if (slice_go && s < SLICES - 1) begin
        slice_queue[s] <= slice_queue[s + 1];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      slice_drops_o <= '0;
    end else if (slice_valid_i && !slice_push && slice_drops_o != '1) begin
      slice_drops_o <= slice_drops_o + 1'b1;
    end
  end

  // GAP ACCOUNT
  always_comb begin
    gap_sum = (gap_go ? '0 : {1'b0, gap_count});
    for (int p = 0; p < NUM_PART; p++) begin
      gap_sum = gap_sum + (GAP_COUNT_W + 1)'(drop_event_o[p]);
    end
  end

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      gap_mask <= '0;
      gap_count <= '0;
    end else begin
      gap_mask <= (gap_go ? '0 : gap_mask) | drop_event_o;
      gap_count <= gap_sum[GAP_COUNT_W] ? '1 : gap_sum[GAP_COUNT_W-1:0];
    end
  end

  // OUTPUT
  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      out_valid_o <= 1'b0;
    end else if (free) begin
      out_valid_o <= slice_go || (|record_go) || gap_go;
    end
  end

  always_ff @(posedge gclk) begin
    if (free) begin
      if (slice_go) begin
        out_kind_o <= ITEM_SLICE;
        out_data_o <= REC_W'(slice_queue[0]);
      end else if (gap_go) begin
        out_kind_o <= ITEM_GAP;
        out_data_o <= {28'b0, gap_mask, 16'b0, gap_count};
      end else begin
        out_kind_o <= ITEM_HIT;
        out_data_o <= record_data;
      end
    end
  end

endmodule
