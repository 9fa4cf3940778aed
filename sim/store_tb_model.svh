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
    longint      out_edge;              // E6
  } slot_t;

  typedef struct {
    int          ring;
    longint      index;
    logic [63:0] word;
    bit          start_discard;
    longint      read_edge;             // E3
  } read_t;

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
  int          burst_left;            // slots of the burst still to issue
  int          burst_ring;
  longint      burst_next;            // next word of the burst to read
  bit          header_pending;        // burst chosen, its header not yet issued
  logic [63:0] header_word;
  read_t       ahead [$];             // words read ahead of their slots
  read_t       bank_reads [$];        // reads on their way to the bank
  longint      last_header_edge;
  int          last_ring;
  bit          packed_drop_seen;
  bit          discard;
  bit          request_valid;
  int          request_bank;
  bit          passed;                // burst_next passed over, the word after it read ahead
  bit          passed_held;           // the passed word is read ahead, its slot waits
  slot_t       in_flight [$];
  logic [63:0] port_words [$];
  int          perf_offered [6];
  int          perf_taken [6];
  bit          perf_run_q;
  bit          readout_event_q;
  bit          readout_offer_q;

  // COVERAGE
  int          cover_packer_wait [3];   // reads held with 0, 1 or 2 packer words queued
  int          cover_put_off;           // reads put off for the packer without a lost slot
  int          cover_read_ahead;        // reads made ahead of their slots
  int          cover_passed;            // words passed over for the packer's bank
  int          cover_passed_held;       // passed words read while their slot waits
  int          cover_early_choice;      // bursts chosen beside the last slot of a burst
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
    burst_next = 0;
    header_pending = 1'b0;
    header_word = '0;
    ahead.delete();
    bank_reads.delete();
    last_header_edge = -1000;
    last_ring = 4;
    packed_drop_seen = 1'b0;
    discard = 1'b0;
    request_valid = 1'b0;
    request_bank = 0;
    passed = 1'b0;
    passed_held = 1'b0;
    in_flight.delete();
    port_words.delete();
    for (int k = 0; k < 6; k++) begin
      perf_offered[k] = 0;
      perf_taken[k] = 0;
    end
    perf_run_q = 1'b0;
    readout_event_q = 1'b0;
    readout_offer_q = 1'b0;
  endtask

  // READS OF THE READOUT
  function automatic bit idle_drop(int r);
    return (visible[r] - read_pointer[r]) > ring_limit(r);
  endfunction

  function automatic void drop_word(int r);
    read_pointer[r]++;
    lost[r] = sat16(lost[r] + 1);
    lost_since_header[r] = sat16(lost_since_header[r] + 1);
    cover_drops[r]++;
    if (r == 4) packed_drop_seen = 1'b1;
  endfunction

  // Reads the oldest word held by ring r. A packed read after a drop starts
  // the discard.
  function automatic read_t read_word(int r, longint next_edge);
    read_t word_read;
    word_read = '{ring: r, index: read_pointer[r], word: history[r][read_pointer[r] % HISTORY],
                  start_discard: 1'b0, read_edge: next_edge + 2};
    if (r == 4 && packed_drop_seen) begin
      word_read.start_discard = 1'b1;
      packed_drop_seen = 1'b0;
    end
    if (visible[r] == read_pointer[r] + 1) cover_close_reads++;
    read_pointer[r]++;
    bank_reads.push_back(word_read);
    cover_reads++;
    return word_read;
  endfunction

  // Reads word index of ring r without moving the read pointer. Only the
  // first read in port order takes a pending discard.
  function automatic read_t read_word_at(int r, longint index, longint next_edge, bit first);
    read_t word_read;
    word_read = '{ring: r, index: index, word: history[r][index % HISTORY],
                  start_discard: 1'b0, read_edge: next_edge + 2};
    if (first && r == 4 && packed_drop_seen) begin
      word_read.start_discard = 1'b1;
      packed_drop_seen = 1'b0;
    end
    bank_reads.push_back(word_read);
    cover_reads++;
    return word_read;
  endfunction

  // Passes over the oldest word of ring r, reads the one after it ahead and
  // takes both from the ring. The next slot reads the passed word.
  function automatic void pass_word(int r, longint next_edge);
    ahead.push_back(read_word_at(r, read_pointer[r] + 1, next_edge, 1'b0));
    read_pointer[r] += 2;
    passed = 1'b1;
    cover_passed++;
  endfunction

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
    bit          readout_offer;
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
      // The writer with the most words queued goes first, and writers with
      // equal queues take turns.
      begin
        int chosen;
        chosen = -1;
        for (int i = 0; i < 4; i++) begin
          int w;
          w = (writer_next[b] + i) % 4;
          if (queue_data[w].size() > 0 && head_bank[w] == b
              && (chosen < 0 || queue_data[w].size() > queue_data[chosen].size()))
            chosen = w;
        end
        if (chosen >= 0) begin
          grant[chosen] = 1'b1;
          writer_next[b] = (chosen + 1) % 4;
        end
      end
    end

    // PACKER'S NEXT BANK
    packer_flag = (queue_data[4].size() == 2) || push[4];
    packer_bank = int'((visible[4] + longint'(grant_valid[4]) + longint'(grant[4])) % 16);

    // READOUT ISSUE
    // A slot that reads no bank of its own reads a later word of the burst
    // ahead, up to two words. No read goes to the packer's next bank. When
    // the next slot would read the word on that bank itself, the word after
    // it is read ahead instead and the next slot reads the passed word.
    begin
      bit     may_issue;
      bit     burst_active;
      bit     slot_read;
      bit     packer_hit;
      bit     issue_slot;
      bit     issue_pending;
      bit     found;
      int     found_ring;
      bit     found_busy;
      longint found_first;
      bit     choose;
      bit     read_done;
      bit     early_ring [5];
      bit     early_drop [5];
      bit     resume_after_margin;
      int     words_ahead;
      read_t  word_read;

      issue = 1'b0;
      header_now = 1'b0;
      readout_event = 1'b0;
      read_done = 1'b0;
      resume_after_margin = 1'b0;
      for (int r = 0; r < 5; r++) begin
        early_ring[r] = 1'b0;
        early_drop[r] = 1'b0;
      end
      burst_was_active = (burst_left > 0);
      may_issue = (reserved == 0 || (ready_q && reserved < PLACES));
      burst_active = burst_left > 0;
      words_ahead = ahead.size();
      slot_read = burst_active && burst_next == read_pointer[burst_ring];
      packer_hit = packer_flag && int'(burst_next % 16) == packer_bank;
      issue_slot = burst_active && !header_pending && may_issue
                && (passed_held || !packer_hit || (!passed && (words_ahead > 0 || !slot_read)));
      issue_pending = header_pending && may_issue;

      found = 1'b0;
      found_ring = 0;
      for (int i = 1; i <= 5; i++) begin
        int r;
        r = (last_ring + i) % 5;
        if (ring_en[r] && visible[r] > read_pointer[r]) begin
          found = 1'b1;
          found_ring = r;
          break;
        end
      end
      found_first = read_pointer[found_ring] + longint'(idle_drop(found_ring));
      found_busy = packer_flag && int'(found_first % 16) == packer_bank;
      choose = found && !header_pending && next_edge - last_header_edge >= HEADER_SPACING
            && (burst_active ? issue_slot && burst_left == 1 && !(words_ahead == 0 && slot_read) : may_issue);

      // DATA SLOT
      if (issue_slot) begin
        if (passed_held) begin
          read_t held;
          held = ahead.pop_front();
          slot = '{kind: SLOT_READ, ring: held.ring, index: held.index, word: held.word,
                   start_discard: held.start_discard, out_edge: next_edge + 5};
          burst_next += 2;
          passed = 1'b0;
          passed_held = 1'b0;
          readout_event = 1'b1;
        end else if (passed) begin
          word_read = read_word_at(burst_ring, burst_next, next_edge, 1'b1);
          slot = '{kind: SLOT_READ, ring: burst_ring, index: word_read.index, word: word_read.word,
                   start_discard: word_read.start_discard, out_edge: next_edge + 5};
          burst_next += 2;
          passed = 1'b0;
          read_done = 1'b1;
          readout_event = 1'b1;
        end else if (words_ahead > 0) begin
          read_t held;
          held = ahead.pop_front();
          slot = '{kind: SLOT_READ, ring: held.ring, index: held.index, word: held.word,
                   start_discard: held.start_discard, out_edge: next_edge + 5};
          if (slot_read && !packer_hit && burst_left > words_ahead) begin
            ahead.push_back(read_word(burst_ring, next_edge));
            burst_next++;
            read_done = 1'b1;
            cover_read_ahead++;
          end else if (words_ahead == 1 && slot_read && packer_hit && burst_left > 2) begin
            pass_word(burst_ring, next_edge);
            read_done = 1'b1;
          end else if (slot_read && packer_hit && burst_left > words_ahead) begin
            cover_put_off++;
          end
          readout_event = 1'b1;
        end else if (slot_read) begin
          word_read = read_word(burst_ring, next_edge);
          slot = '{kind: SLOT_READ, ring: burst_ring, index: word_read.index, word: word_read.word,
                   start_discard: word_read.start_discard, out_edge: next_edge + 5};
          burst_next++;
          read_done = 1'b1;
          readout_event = 1'b1;
        end else begin
          // The burst resumes at the oldest word still held, which the
          // filler reads ahead, or passes when it is on the packer's bank.
          bit resume_packer;
          resume_packer = packer_flag
                       && int'((read_pointer[burst_ring] + longint'(idle_drop(burst_ring))) % 16) == packer_bank;
          slot = '{kind: SLOT_FILLER, ring: burst_ring, index: -1, word: FILLER, start_discard: 1'b0,
                   out_edge: next_edge + 5};
          cover_fillers++;
          if (burst_left > 1 && !resume_packer) begin
            early_ring[burst_ring] = 1'b1;
            early_drop[burst_ring] = idle_drop(burst_ring);
            if (early_drop[burst_ring]) drop_word(burst_ring);
            ahead.push_back(read_word(burst_ring, next_edge));
            burst_next = read_pointer[burst_ring];
            read_done = 1'b1;
            cover_read_ahead++;
          end else if (burst_left > 2) begin
            early_ring[burst_ring] = 1'b1;
            early_drop[burst_ring] = idle_drop(burst_ring);
            if (early_drop[burst_ring]) drop_word(burst_ring);
            burst_next = read_pointer[burst_ring];
            pass_word(burst_ring, next_edge);
            read_done = 1'b1;
          end else begin
            resume_after_margin = 1'b1;
          end
        end
        burst_left--;
        issue = 1'b1;
      end else if (passed && !passed_held && !packer_hit) begin
        // The passed word has left the ring's count, so it is read now even
        // though its slot waits, and goes in front of the word read past it.
        ahead.push_front(read_word_at(burst_ring, burst_next, next_edge, 1'b1));
        passed_held = 1'b1;
        read_done = 1'b1;
        cover_passed_held++;
      end else if (burst_active && !header_pending && may_issue) begin
        if (queue_data[4].size() == 2) cover_packer_wait[2]++;
        else if (queue_data[4].size() == 1) cover_packer_wait[1]++;
        else cover_packer_wait[0]++;
      end

      // PENDING HEADER
      if (issue_pending) begin
        slot = '{kind: SLOT_HEADER, ring: burst_ring, index: burst_left, word: header_word, start_discard: 1'b0,
                 out_edge: next_edge + 5};
        header_pending = 1'b0;
        last_header_edge = next_edge;
        issue = 1'b1;
        readout_event = 1'b1;
        cover_headers++;
        if (slot_read && !packer_hit && burst_left > words_ahead) begin
          ahead.push_back(read_word(burst_ring, next_edge));
          burst_next++;
          read_done = 1'b1;
          cover_read_ahead++;
        end else if (words_ahead == 0 && slot_read && packer_hit && burst_left > 1) begin
          pass_word(burst_ring, next_edge);
          read_done = 1'b1;
        end else if (slot_read && packer_hit) begin
          cover_put_off++;
        end
      end

      // CHOICE OF THE NEXT BURST
      // The header counts the word that its ring drops in this cycle.
      if (choose) begin
        longint unread;
        unread = visible[found_ring] - read_pointer[found_ring];
        header_now = 1'b1;
        header_ring = found_ring;
        burst_left = (unread > BURST_MAX) ? BURST_MAX : int'(unread);
        burst_ring = found_ring;
        last_ring = found_ring;
        resume_after_margin = 1'b1;
        if (!found_busy) begin
          early_ring[found_ring] = 1'b1;
          early_drop[found_ring] = idle_drop(found_ring);
          if (early_drop[found_ring]) drop_word(found_ring);
          ahead.push_back(read_word(found_ring, next_edge));
          read_done = 1'b1;
          cover_read_ahead++;
        end else if (!burst_was_active && unread > 1) begin
          early_ring[found_ring] = 1'b1;
          early_drop[found_ring] = idle_drop(found_ring);
          if (early_drop[found_ring]) drop_word(found_ring);
          burst_next = read_pointer[found_ring];
          pass_word(found_ring, next_edge);
          resume_after_margin = 1'b0;
          read_done = 1'b1;
        end
        if (burst_was_active) begin
          header_pending = 1'b1;
          cover_early_choice++;
        end else begin
          slot = '{kind: SLOT_HEADER, ring: found_ring, index: burst_left, word: '0, start_discard: 1'b0,
                   out_edge: next_edge + 5};
          last_header_edge = next_edge;
          issue = 1'b1;
          readout_event = 1'b1;
          cover_headers++;
        end
      end
      readout_offer = readout_event || (may_issue && (burst_active || found) && !issue);

      // RING MARGIN
      // A ring over its limit after this cycle's read loses its oldest word.
      // A ring read ahead in a slot without a read of its own dropped first.
      for (int r = 0; r < 5; r++) begin
        if (early_ring[r]) begin
          drop[r] = early_drop[r];
        end else begin
          drop[r] = idle_drop(r);
          if (drop[r]) drop_word(r);
        end
      end
      for (int p = 0; p < 4; p++) lost_event[p] = drop[p];
      if (resume_after_margin) burst_next = read_pointer[burst_ring];
      if (header_now) begin
        header_word = {8'hA0 + 8'(header_ring), 16'(lost_since_header[header_ring]), 24'h0, 16'(burst_left)};
        if (!header_pending) slot.word = header_word;
        lost_since_header[header_ring] = 0;
      end
      request_valid = read_done;
      request_bank = read_done ? int'(bank_reads[$].index % 16) : 0;
      if (trace)
        $display("step %0d: issue %b kind %0d ready_q %b reserved %0d ahead %0d pending %b vis0 %0d rptr0 %0d q0 %0d gs0 %b drop0 %b",
                 next_edge, issue, issue ? slot.kind : -1, ready_q, reserved, ahead.size(), header_pending,
                 visible[0], read_pointer[0], queue_data[0].size(), grant_valid[0], drop[0]);
    end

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
    // The readout's events are counted in the cycle after the issue
    // decision, when a slot is in the request register. A cycle in which it
    // could issue and has a word to give, but holds it back, is offered and
    // not taken.
    if (perf_run && !perf_run_q) begin
      perf_offered[5] = int'(readout_offer_q);
      perf_taken[5] = int'(readout_event_q);
    end else if (perf_run) begin
      perf_offered[5] = sat16(perf_offered[5] + int'(readout_offer_q));
      perf_taken[5] = sat16(perf_taken[5] + int'(readout_event_q));
    end
    readout_event_q = readout_event;
    readout_offer_q = readout_offer;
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
    while (bank_reads.size() > 0 && bank_reads[0].read_edge == next_edge) begin
      read_t at_bank;
      longint owner;
      at_bank = bank_reads.pop_front();
      owner = slot_owner[at_bank.ring][at_bank.index % ring_words(at_bank.ring)];
      if (owner != at_bank.index)
        model_error($sformatf("model: read of ring %0d word %0d finds word %0d in its slot",
                              at_bank.ring, at_bank.index, owner));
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
    reserved = reserved + int'(issue) - int'(take);
    ready_q = ro_ready;
    edge_count = next_edge;
  endtask
