  // SIZES
  localparam int RAW_WORDS = 512;
  localparam int PACKED_WORDS = 2048;
  localparam int MARGIN = 64;
  localparam int BURST_MAX = 32;
  localparam int WRITER_DEPTH = 4;
  localparam int PACKER_DEPTH = 2;
  localparam int PLACES = 9;            // skid entries and the output register
  localparam int HEADER_SPACING = 5;
  localparam int HISTORY = 4096;        // words kept per ring for the data check
  localparam logic [63:0] FILLER = 64'hFFFF_FFFF_FFFF_FFFF;

  localparam int SLOT_HEADER = 0;
  localparam int SLOT_READ = 1;
  localparam int SLOT_FILLER = 2;

  typedef struct {
    int          kind;
    int          ring;
    longint      index;                 // word of the ring, counted from reset
    logic [63:0] word;
    bit          start_discard;
    longint      read_edge;             // E3
    longint      out_edge;              // E6
  } slot_t;

  function automatic int ring_words(int ring);
    return (ring == 4) ? PACKED_WORDS : RAW_WORDS;
  endfunction

  function automatic int ring_limit(int ring);
    return ring_words(ring) - MARGIN;
  endfunction

  // MODEL STATE
  logic [63:0] queue_data [5][$];
  bit          grant_valid [5];
  longint      visible [5];             // visible write pointer, not wrapped
  longint      accepted [5];
  int          writer_next [16];        // round-robin pointer of each bank
  logic [63:0] history [5][HISTORY];
  longint      slot_owner [5][PACKED_WORDS];

  bit          ready_q;
  int          reserved;
  longint      read_pointer [5];
  int          lost [5];
  int          lost_since_header [5];
  bit          lost_event [4];
  int          burst_left;
  int          burst_ring;
  bit          filler_pending;
  longint      last_header_edge;
  int          last_ring;
  bit          packed_drop_seen;
  bit          discard;
  bit          request_valid;
  int          request_bank;
  slot_t       in_flight [$];
  logic [63:0] port_words [$];
  int          perf_offered [6];
  int          perf_taken [6];
  bit          perf_run_q;
  bit          readout_event_q;

  // COVERAGE
  int          cover_packer_wait [3];   // reads held with 0, 1 or 2 packer words queued
  int          cover_packer_count [3];  // cycles with the packer queue at 0, 1 and 2 words
  int          cover_writer_meet [5];   // cycles with 2, 3 or 4 writer heads on one bank
  int          cover_packer_meets_writer;
  int          cover_read_meets_write;
  int          cover_drops [5];
  int          cover_fillers;
  int          cover_discards;
  int          cover_headers;
  int          cover_reads;
  int          cover_close_reads;       // reads issued the cycle the word became visible
  int          cover_reset_queued;      // resets with writer or packer words queued
  int          cover_reset_granted;     // resets with a word in the grant stage

  task automatic model_reset();
    for (int q = 0; q < 5; q++) begin
      queue_data[q].delete();
      grant_valid[q] = 1'b0;
      visible[q] = 0;
      accepted[q] = 0;
      read_pointer[q] = 0;
      lost[q] = 0;
      lost_since_header[q] = 0;
      for (int s = 0; s < PACKED_WORDS; s++) slot_owner[q][s] = -1;
    end
    for (int b = 0; b < 16; b++) writer_next[b] = 0;
    for (int p = 0; p < 4; p++) lost_event[p] = 1'b0;
    ready_q = 1'b0;
    reserved = 0;
    burst_left = 0;
    burst_ring = 0;
    filler_pending = 1'b0;
    last_header_edge = -1000;
    last_ring = 4;
    packed_drop_seen = 1'b0;
    discard = 1'b0;
    request_valid = 1'b0;
    request_bank = 0;
    in_flight.delete();
    port_words.delete();
    for (int k = 0; k < 6; k++) begin
      perf_offered[k] = 0;
      perf_taken[k] = 0;
    end
    perf_run_q = 1'b0;
    readout_event_q = 1'b0;
  endtask

  // PORT VALUES OF THIS CYCLE
  function automatic bit model_writer_ready(int q, logic [4:0] ring_en);
    int depth;
    depth = (q == 4) ? PACKER_DEPTH : WRITER_DEPTH;
    return (queue_data[q].size() < depth) || !ring_en[q];
  endfunction

  function automatic int sat16(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  // ONE CLOCK EDGE
  // Takes the inputs of the current cycle and moves the model to the state
  // after the next rising edge.
  task automatic model_step(logic [3:0] wr_valid, logic [3:0][63:0] wr_data, logic pk_valid,
                            logic [63:0] pk_data, logic ro_ready, logic [4:0] ring_en, logic perf_run);
    bit          valid [5];
    logic [63:0] data [5];
    bit          ready [5];
    bit          push [5];
    bit          grant [5];
    int          head_bank [5];
    bit          take;
    bit          packer_flag;
    int          packer_bank;
    bit          issue;
    slot_t       slot;
    bit          burst_was_active;
    bit          header_now;
    int          header_ring;
    bit          drop [5];
    bit          readout_event;
    int          heads_on_bank;
    longint      next_edge;

    next_edge = edge_count + 1;
    for (int p = 0; p < 4; p++) begin
      valid[p] = wr_valid[p];
      data[p] = wr_data[p];
    end
    valid[4] = pk_valid;
    data[4] = pk_data;

    // QUEUE INPUTS
    for (int q = 0; q < 5; q++) begin
      ready[q] = model_writer_ready(q, ring_en);
      push[q] = valid[q] && ready[q] && ring_en[q];
    end
    take = (port_words.size() > 0) && ro_ready;

    // BANK ARBITRATION
    for (int q = 0; q < 5; q++) begin
      grant[q] = 1'b0;
      head_bank[q] = int'((visible[q] + longint'(grant_valid[q])) % 16);
    end
    cover_packer_count[queue_data[4].size()]++;
    for (int b = 0; b < 16; b++) begin
      heads_on_bank = 0;
      for (int p = 0; p < 4; p++)
        if (queue_data[p].size() > 0 && head_bank[p] == b) heads_on_bank++;
      cover_writer_meet[heads_on_bank]++;
      if (queue_data[4].size() > 0 && head_bank[4] == b && heads_on_bank > 0) cover_packer_meets_writer++;
      if (request_valid && request_bank == b) begin
        if (heads_on_bank > 0 || (queue_data[4].size() > 0 && head_bank[4] == b)) cover_read_meets_write++;
        if (queue_data[4].size() > 0 && head_bank[4] == b)
          model_error($sformatf("model: the readout takes bank %0d from the packer's head", b));
        continue;
      end
      if (queue_data[4].size() > 0 && head_bank[4] == b) begin
        grant[4] = 1'b1;
        continue;
      end
      for (int i = 0; i < 4; i++) begin
        int w;
        w = (writer_next[b] + i) % 4;
        if (queue_data[w].size() > 0 && head_bank[w] == b) begin
          grant[w] = 1'b1;
          writer_next[b] = (w + 1) % 4;
          break;
        end
      end
    end

    // PACKER'S NEXT BANK
    packer_flag = (queue_data[4].size() == 2) || push[4];
    packer_bank = int'((visible[4] + longint'(grant_valid[4]) + longint'(grant[4])) % 16);

    // READOUT ISSUE
    issue = 1'b0;
    header_now = 1'b0;
    burst_was_active = (burst_left > 0);
    readout_event = 1'b0;
    if (reserved == 0 || (ready_q && reserved < PLACES)) begin
      if (burst_left > 0) begin
        if (filler_pending) begin
          slot = '{kind: SLOT_FILLER, ring: burst_ring, index: -1, word: FILLER, start_discard: 1'b0,
                   read_edge: -1, out_edge: next_edge + 5};
          filler_pending = 1'b0;
          burst_left--;
          issue = 1'b1;
          cover_fillers++;
        end else if (packer_flag && int'(read_pointer[burst_ring] % 16) == packer_bank) begin
          if (queue_data[4].size() == 2) cover_packer_wait[2]++;
          else if (queue_data[4].size() == 1) cover_packer_wait[1]++;
          else cover_packer_wait[0]++;
        end else begin
          slot = '{kind: SLOT_READ, ring: burst_ring, index: read_pointer[burst_ring],
                   word: history[burst_ring][read_pointer[burst_ring] % HISTORY], start_discard: 1'b0,
                   read_edge: next_edge + 2, out_edge: next_edge + 5};
          if (burst_ring == 4 && packed_drop_seen) begin
            slot.start_discard = 1'b1;
            packed_drop_seen = 1'b0;
          end
          if (visible[burst_ring] == read_pointer[burst_ring] + 1) cover_close_reads++;
          read_pointer[burst_ring]++;
          burst_left--;
          issue = 1'b1;
          readout_event = 1'b1;
          cover_reads++;
        end
      end else if (next_edge - last_header_edge >= HEADER_SPACING) begin
        for (int i = 1; i <= 5; i++) begin
          int r;
          r = (last_ring + i) % 5;
          if (ring_en[r] && visible[r] > read_pointer[r]) begin
            header_now = 1'b1;
            header_ring = r;
            break;
          end
        end
        if (header_now) begin
          longint unread;
          unread = visible[header_ring] - read_pointer[header_ring];
          burst_left = (unread > BURST_MAX) ? BURST_MAX : int'(unread);
          burst_ring = header_ring;
          filler_pending = 1'b0;
          last_ring = header_ring;
          last_header_edge = next_edge;
          slot = '{kind: SLOT_HEADER, ring: header_ring, index: burst_left, word: '0, start_discard: 1'b0,
                   read_edge: -1, out_edge: next_edge + 5};
          issue = 1'b1;
          readout_event = 1'b1;
          cover_headers++;
        end
      end
    end

    // RING MARGIN
    // A ring over its limit after this cycle's read loses its oldest word.
    for (int r = 0; r < 5; r++) begin
      drop[r] = (visible[r] - read_pointer[r]) > ring_limit(r);
      if (drop[r]) begin
        read_pointer[r]++;
        lost[r] = sat16(lost[r] + 1);
        lost_since_header[r] = sat16(lost_since_header[r] + 1);
        cover_drops[r]++;
        if (r == 4) packed_drop_seen = 1'b1;
        // A filler issued in this cycle already stands for this word.
        if (burst_was_active && burst_left > 0 && burst_ring == r && !(issue && slot.kind == SLOT_FILLER))
          filler_pending = 1'b1;
      end
    end
    if (header_now) begin
      slot.word = {8'hA0 + 8'(header_ring), 16'(lost_since_header[header_ring]), 24'h0, 16'(burst_left)};
      lost_since_header[header_ring] = 0;
    end
    for (int p = 0; p < 4; p++) lost_event[p] = drop[p];
    if (trace)
      $display("step %0d: issue %b kind %0d ready_q %b reserved %0d vis0 %0d rptr0 %0d q0 %0d gs0 %b drop0 %b pending %b",
               next_edge, issue, issue ? slot.kind : -1, ready_q, reserved, visible[0], read_pointer[0],
               queue_data[0].size(), grant_valid[0], drop[0], filler_pending);

    // PORT STATISTICS
    for (int q = 0; q < 5; q++) begin
      if (perf_run && !perf_run_q) begin
        perf_offered[q] = int'(valid[q]);
        perf_taken[q] = int'(valid[q] && ready[q]);
      end else if (perf_run) begin
        perf_offered[q] = sat16(perf_offered[q] + int'(valid[q]));
        perf_taken[q] = sat16(perf_taken[q] + int'(valid[q] && ready[q]));
      end
    end
    // The readout's event is counted in the cycle its slot is in the
    // request register.
    if (perf_run && !perf_run_q) begin
      perf_offered[5] = int'(readout_event_q);
      perf_taken[5] = int'(readout_event_q);
    end else if (perf_run) begin
      perf_offered[5] = sat16(perf_offered[5] + int'(readout_event_q));
      perf_taken[5] = sat16(perf_taken[5] + int'(readout_event_q));
    end
    readout_event_q = readout_event;
    perf_run_q = perf_run;

    // EDGE: BANK WRITES
    for (int q = 0; q < 5; q++) begin
      if (grant_valid[q]) begin
        slot_owner[q][visible[q] % ring_words(q)] = visible[q];
        visible[q]++;
      end
    end

    // EDGE: BANK READS AT E3
    // A read must find the word of its own pass round the ring.
    foreach (in_flight[i]) begin
      if (in_flight[i].kind == SLOT_READ && in_flight[i].read_edge == next_edge) begin
        longint owner;
        owner = slot_owner[in_flight[i].ring][in_flight[i].index % ring_words(in_flight[i].ring)];
        if (owner != in_flight[i].index)
          model_error($sformatf("model: read of ring %0d word %0d finds word %0d in its slot",
                                in_flight[i].ring, in_flight[i].index, owner));
      end
    end

    // EDGE: GRANT STAGE AND QUEUES
    for (int q = 0; q < 5; q++) begin
      grant_valid[q] = grant[q];
      if (grant[q]) void'(queue_data[q].pop_front());
      if (push[q]) begin
        queue_data[q].push_back(data[q]);
        history[q][accepted[q] % HISTORY] = data[q];
        accepted[q]++;
      end
    end

    // EDGE: READOUT PIPELINE AND PORT
    if (take) void'(port_words.pop_front());
    while (in_flight.size() > 0 && in_flight[0].out_edge == next_edge) begin
      slot_t arrived;
      logic [63:0] word;
      arrived = in_flight.pop_front();
      word = arrived.word;
      if (arrived.kind == SLOT_READ && arrived.ring == 4) begin
        if (arrived.start_discard) discard = 1'b1;
        if (discard) begin
          if (word[63:60] == 4'h2 || word[63:60] == 4'h3) begin
            discard = 1'b0;
          end else begin
            word = FILLER;
            cover_discards++;
          end
        end
      end
      port_words.push_back(word);
    end
    if (issue) in_flight.push_back(slot);
    request_valid = issue && (slot.kind == SLOT_READ);
    request_bank = int'(slot.index % 16);
    reserved = reserved + int'(issue) - int'(take);
    ready_q = ro_ready;
    edge_count = next_edge;
  endtask
