// Readout engine that drains the store rings in bursts.
module hag_readout
  import hag_pkg::*;
(
  input  logic             clk_i,
  input  logic             rst_ni,
  input  logic             test_en_i,

  input  logic [4:0]       ring_en_i,
  input  logic [3:0][9:0]  raw_wptr_i,      // visible write pointers, with wrap bit
  input  logic [11:0]      pk_wptr_i,
  input  logic             pk_next_valid_i, // the packer writes in the next cycle
  input  logic [3:0]       pk_next_bank_i,

  output logic             rd_valid_o,      // readout request, E1
  output logic [11:0]      rd_addr_o,
  input  logic [63:0]      rd_data_i,       // OR of the group read-data registers, E4

  output logic [63:0]      ro_data_o,
  output logic             ro_valid_o,
  input  logic             ro_ready_i,

  output logic             issue_o,         // a read or a header left the engine
  output logic             offer_o,         // an issue, or a word held back
  output logic [4:0][15:0] ring_lost_o,
  output logic [3:0]       raw_lost_event_o
);

  localparam int RAW_LIMIT = RAW_RING_WORDS - RING_MARGIN;
  localparam int PACKED_LIMIT = PACKED_RING_WORDS - RING_MARGIN;
  // A word issued in the cycle in which ro_ready_i falls and the five in
  // flight behind it are all that can arrive once the output register holds
  // a word, so six skid entries never overflow and at most seven places are
  // ever reserved.
  localparam int SKID_DEPTH = 6;
  localparam int HOLD_WORDS = SKID_DEPTH + 1;  // skid buffer and output register
  localparam int STAGES = 5;                   // E1 to E5
  localparam logic [63:0] FILLER = '1;

  typedef struct packed {
    logic valid;
    logic header;
    logic filler;
    logic packed_ring;
    logic after_loss;  // first packed read after the packed ring lost words
    logic ahead;       // word read by an earlier slot
    logic fetch;       // read for a later slot, kept in the ahead buffer
    logic hold;        // read of a passed word whose slot waits, put before the words ahead
  } slot_t;

  logic              clk_engine;
  logic              engine_enable;
  logic              ready_q;

  logic [4:0][11:0]  unread;
  logic [4:0]        idle_skip;        // drop without a read of the ring in this cycle
  logic [4:0][11:0]  idle_ptr_next;
  logic [4:0][11:0]  early_ptr_next;   // after a read at idle_ptr_next
  logic [4:0]        bank_busy;        // idle_ptr_next meets the packer's next bank
  logic [4:0][11:0]  pass_ptr_next;    // after a choice that passes over the first word
  logic [4:0][11:0]  choose_ptr_next;  // burst pointer after a choice of the ring
  logic [4:0]        slot_held;
  logic [4:0]        read_step;
  logic [4:0]        early_step;
  logic [4:0]        swap_step;        // burst word passed over, the next one read
  logic [4:0]        early_swap_step;  // first word passed over, the next one read
  logic [4:0]        skip;
  logic [4:0][15:0]  lost_since_header;
  logic              packed_loss_pending;

  logic              burst_active;
  logic [2:0]        burst_ring;
  logic [5:0]        burst_left;
  logic [11:0]       burst_ptr;
  logic [2:0]        visit;
  logic [2:0]        header_ring;
  logic [15:0]       header_lost;
  logic [5:0]        header_count;
  logic [2:0]        reserved;

  logic [4:0]        avail;
  logic              found;
  logic [4:0]        pick;             // found_ring, one-hot
  logic [2:0]        found_ring;
  logic [11:0]       found_unread;
  logic [4:0][15:0]  header_lost_ring; // a ring's next header count, its own drop included
  logic [11:0]       found_ptr;
  logic [5:0]        found_count;
  logic [15:0]       header_lost_next;
  logic [11:0]       burst_resume;
  logic [11:0]       found_ptr_choose;
  logic [11:0]       burst_resume_early;
  logic              found_busy;
  logic [11:0]       found_ptr_after;
  logic              resume_packer;
  logic              header_pending;   // burst chosen, its header not yet issued
  logic [1:0]        ahead_count;      // words read ahead of their slots
  logic              last_slot;
  logic              issue_slot;
  logic              issue_pending;
  logic              choose;
  logic              choose_open;      // a ring found now would be chosen
  logic              direct_read;
  logic              burst_read;
  logic              filler_read;
  logic              choose_read;
  logic              early_read;
  logic              read_ahead;
  logic              port_free;
  logic              found_select;
  logic              offer;
  logic              held_q;
  logic [2:0]        read_ring;
  logic [11:0]       read_addr;
  logic              may_issue;
  logic              header_free;
  logic              slot_read;
  logic              packer_bank;      // burst_ptr is on the packer's next bank
  logic              passed;           // burst_ptr passed over, the word after it read ahead
  logic              passed_held;      // the passed word is read into the ahead buffer
  logic              data_swap;
  logic              header_swap;
  logic              choose_swap;
  logic              filler_swap;
  logic              swap_read;
  logic              pass_read;
  logic              hold_read;
  logic              held_slot;
  logic              issue;
  logic              issue_header;
  slot_t             slot_new;
  slot_t [STAGES:1]  slot;

  logic [63:0]       return_data;
  logic [1:0][63:0]  ahead_data;
  logic [1:0]        ahead_loss;
  logic              ahead_head;
  logic              ahead_tail;
  logic [63:0]       slot_data;
  logic              slot_loss;
  logic              discard;
  logic              keep_word;
  logic [63:0]       word;
  logic              take;
  logic              out_load;
  logic [SKID_DEPTH-1:0][63:0] skid;
  logic [2:0]        skid_head;
  logic [2:0]        skid_tail;
  logic [2:0]        skid_count;
  logic              skid_push;
  logic              skid_pop;

  // READOUT CLOCK
  // The whole engine stops once a word is shown and the consumer stalls.
  // Pointers and loss counters move only with an issue or a ring over its
  // limit, and the ready sample follows ro_ready_i.
  logic              clk_free;
  logic              readout_enable;

  assign readout_enable = engine_enable
                       || ready_q
                       || (|idle_skip)
                       || (|raw_lost_event_o);

  hag_clock_gate u_readout_gate (
    .clk_i     (clk_i),
    .en_i      (readout_enable),
    .test_en_i (test_en_i),
    .clk_o     (clk_free)
  );

  // READY SAMPLE, E0
  always_ff @(posedge clk_free or negedge rst_ni) begin
    if (!rst_ni) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ro_ready_i;
    end
  end

  // RING POINTERS
  // A ring that holds more unread words than its limit drops its oldest word
  // in the same cycle. The writer lands one word a cycle at most, so the
  // excess never exceeds one.
  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    localparam int W = (r == RINGS - 1) ? 12 : 10;
    localparam int LIMIT = (r == RINGS - 1) ? PACKED_LIMIT : RAW_LIMIT;

    logic [W-1:0] write_ptr;
    logic [W-1:0] read_ptr;
    logic [W-1:0] left;
    logic         skip_read;
    logic [W-1:0] read_ptr_read;
    logic [W-1:0] ptr_plus_one;
    logic [W-1:0] ptr_plus_two;
    logic [W-1:0] ptr_plus_three;
    logic         busy_now;
    logic         busy_next;

    if (r == RINGS - 1) begin : g_packed
      assign write_ptr = pk_wptr_i;
    end else begin : g_raw
      assign write_ptr = raw_wptr_i[r];
    end

    // Every outcome is formed ahead of the late skip and read step, which
    // only select.
    assign left = write_ptr - read_ptr;
    assign idle_skip[r] = left > W'(LIMIT);
    assign skip_read = left > W'(LIMIT + 1);
    assign skip[r] = read_step[r] ? skip_read : !swap_step[r] && idle_skip[r];
    assign unread[r] = 12'(left);
    assign ptr_plus_one = read_ptr + W'(1);
    assign ptr_plus_two = read_ptr + W'(2);
    assign ptr_plus_three = read_ptr + W'(3);
    assign idle_ptr_next[r] = 12'(idle_skip[r] ? ptr_plus_one : read_ptr);
    assign early_ptr_next[r] = 12'(idle_skip[r] ? ptr_plus_two : ptr_plus_one);
    assign pass_ptr_next[r] = 12'(idle_skip[r] ? ptr_plus_three : ptr_plus_two);
    assign read_ptr_read = skip_read ? ptr_plus_two : ptr_plus_one;
    assign busy_now = pk_next_valid_i && read_ptr[3:0] == pk_next_bank_i;
    assign busy_next = pk_next_valid_i && ptr_plus_one[3:0] == pk_next_bank_i;
    assign bank_busy[r] = idle_skip[r] ? busy_next : busy_now;
    assign choose_ptr_next[r] = bank_busy[r] ? idle_ptr_next[r] : early_ptr_next[r];
    assign slot_held[r] = burst_ptr[W-1:0] == read_ptr;

    always_ff @(posedge clk_free or negedge rst_ni) begin
      if (!rst_ni) begin
        read_ptr <= '0;
      end else begin
        if (read_step[r]) begin
          read_ptr <= read_ptr_read;
        end else if (swap_step[r]) begin
          read_ptr <= ptr_plus_two;
        end else if (early_swap_step[r]) begin
          read_ptr <= W'(pass_ptr_next[r]);
        end else if (early_step[r]) begin
          read_ptr <= W'(early_ptr_next[r]);
        end else begin
          read_ptr <= W'(idle_ptr_next[r]);
        end
      end
    end

    always_ff @(posedge clk_free or negedge rst_ni) begin
      if (!rst_ni) begin
        ring_lost_o[r] <= '0;
      end else if (skip[r] && ring_lost_o[r] != 16'hFFFF) begin
        ring_lost_o[r] <= ring_lost_o[r] + 1'b1;
      end
    end

    always_ff @(posedge clk_free or negedge rst_ni) begin
      if (!rst_ni) begin
        lost_since_header[r] <= '0;
      end else if (choose && found_ring == 3'(r)) begin
        lost_since_header[r] <= '0;
      end else if (skip[r] && lost_since_header[r] != 16'hFFFF) begin
        lost_since_header[r] <= lost_since_header[r] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_free or negedge rst_ni) begin
    if (!rst_ni) begin
      raw_lost_event_o <= '0;
    end else begin
      raw_lost_event_o <= skip[RINGS-2:0];
    end
  end

  // The first packed read after a loss starts the discard at the return stage.
  // An early read comes after its own cycle's drop, so it takes that loss
  // with it. A word read past a passed-over one leaves the loss to the
  // passed word, which comes first at the port.
  always_ff @(posedge clk_free or negedge rst_ni) begin
    if (!rst_ni) begin
      packed_loss_pending <= 1'b0;
    end else if (early_step[RINGS-1]) begin
      packed_loss_pending <= 1'b0;
    end else if (skip[RINGS-1]) begin
      packed_loss_pending <= 1'b1;
    end else if (read_step[RINGS-1] || ((pass_read || hold_read) && burst_ring == 3'(RINGS - 1))) begin
      packed_loss_pending <= 1'b0;
    end
  end

  // RING SEARCH
  for (genvar r = 0; r < RINGS; r++) begin : g_avail
    assign avail[r] = ring_en_i[r] && unread[r] != '0;
  end

  always_comb begin
    found = 1'b0;
    pick = '0;
    found_ring = '0;
    for (int k = 0; k < RINGS; k++) begin
      for (int r = 0; r < RINGS; r++) begin
        if (!found && avail[r] && (r >= int'(visit) ? r - int'(visit) : r + RINGS - int'(visit)) == k) begin
          found = 1'b1;
          pick[r] = 1'b1;
          found_ring = 3'(r);
        end
      end
    end
  end

  // RING SELECT
  always_comb begin
    found_unread = '0;
    header_lost_next = '0;
    found_ptr = '0;
    found_ptr_choose = '0;
    found_busy = 1'b0;
    found_ptr_after = '0;
    slot_read = 1'b0;
    burst_resume = '0;
    burst_resume_early = '0;
    resume_packer = 1'b0;
    for (int r = 0; r < RINGS; r++) begin
      if (found_ring == 3'(r)) begin
        found_unread = unread[r];
        header_lost_next = header_lost_ring[r];
        found_ptr = idle_ptr_next[r];
        found_ptr_choose = choose_ptr_next[r];
        found_busy = bank_busy[r];
        found_ptr_after = early_ptr_next[r];
      end
      if (burst_ring == 3'(r)) begin
        slot_read = slot_held[r];
        burst_resume = idle_ptr_next[r];
        burst_resume_early = early_ptr_next[r];
        resume_packer = bank_busy[r];
      end
    end
  end

  assign found_count = (found_unread > 12'(BURST_MAX)) ? 6'(BURST_MAX) : 6'(found_unread);

  // The header counts a word dropped in the cycle in which its ring is
  // chosen, because the burst starts after it. Each ring's count is formed
  // beside the ring search, so that the search only selects it.
  for (genvar r = 0; r < RINGS; r++) begin : g_header_lost
    assign header_lost_ring[r] = (idle_skip[r] && lost_since_header[r] != 16'hFFFF) ? lost_since_header[r] + 1'b1 : lost_since_header[r];
  end

  // ISSUE
  // The first word is fetched while nothing is held or in flight. Later slots
  // need ready sampled high and a free place in the skid buffer.
  assign may_issue = (reserved == '0) || (ready_q && reserved < 3'(HOLD_WORDS));
  assign header_free = !(slot[1].header || slot[2].header || slot[3].header || slot[4].header);
  assign packer_bank = pk_next_valid_i && pk_next_bank_i == burst_ptr[3:0];
  assign last_slot = burst_left == 6'd1;
  assign issue_slot = burst_active && !header_pending && may_issue
                   && (passed_held || !packer_bank || (!passed && (ahead_count != '0 || !slot_read)));
  assign issue_pending = header_pending && may_issue;

  // The next burst is chosen with the last slot of a burst when that slot
  // reads no bank, or with its own header when the engine is idle.
  assign port_free = !(ahead_count == '0 && slot_read);
  assign choose_open = header_free && !header_pending
                    && (burst_active ? issue_slot && last_slot && port_free : may_issue);
  assign choose = found && choose_open;
  assign issue_header = issue_pending || (choose && !burst_active);
  assign issue = issue_header || issue_slot;
  assign offer = may_issue && (burst_active || found);

  // READ AHEAD
  // No read goes to the bank of the packer's head in the next cycle, so that
  // the packer never loses a bank cycle. A slot that reads no bank of its
  // own (a header, a filler, a slot whose word was read before, the last
  // slot of a burst) reads a later word of the burst in its place. Up to two
  // words are read ahead of their slots, so a read that meets the packer's
  // bank is put off without losing a slot.
  assign direct_read = issue_slot && ahead_count == '0 && slot_read;
  assign burst_read = (issue_slot || issue_pending) && slot_read && !packer_bank
                   && burst_left > 6'(ahead_count);
  assign filler_read = issue_slot && ahead_count == '0 && !slot_read && !last_slot && !resume_packer;
  assign choose_read = choose && !found_busy;
  assign early_read = filler_read || choose_read;
  assign read_ahead = early_read || (burst_read && !direct_read);

  // PASSING THE PACKER'S BANK
  // When the next slot would take the word on the packer's bank straight
  // from its own read, the word after it is read ahead instead and the next
  // slot reads the passed word. The packer moves on by one bank a cycle, so
  // a burst keeps one word ahead however often the packer stops and restarts
  // on the bank of its next read. The passed word has left the ring's count,
  // so it is read in the next cycle in any case, before the writer can come
  // round to it. When its slot must wait for the consumer, the word goes into
  // the ahead buffer in front of the word read past it.
  assign data_swap = issue_slot && !passed && ahead_count == 2'd1 && slot_read && packer_bank
                  && burst_left > 6'd2;
  assign header_swap = issue_pending && ahead_count == '0 && slot_read && packer_bank
                    && burst_left > 6'd1;
  assign choose_swap = choose && !burst_active && found_busy && found_unread > 12'd1;
  assign filler_swap = issue_slot && ahead_count == '0 && !slot_read && resume_packer && burst_left > 6'd2;
  assign swap_read = data_swap || header_swap;
  assign pass_read = issue_slot && passed && !passed_held;
  assign hold_read = passed && !passed_held && !issue_slot && !packer_bank;
  assign held_slot = issue_slot && passed_held;

  for (genvar r = 0; r < RINGS; r++) begin : g_step
    assign read_step[r] = burst_read && burst_ring == 3'(r);
    assign swap_step[r] = swap_read && burst_ring == 3'(r);
    assign early_step[r] = (choose_open && pick[r] && !bank_busy[r]) || (filler_read && burst_ring == 3'(r));
    assign early_swap_step[r] = (choose_swap && pick[r]) || (filler_swap && burst_ring == 3'(r));
  end

  assign found_select = !burst_active || (!header_pending && last_slot && port_free);
  assign read_ring = found_select ? found_ring : burst_ring;

  always_comb begin
    if (found_select) begin
      read_addr = found_busy ? found_ptr_after : found_ptr;
    end else if (passed || !slot_read) begin
      read_addr = passed ? burst_ptr : (resume_packer ? burst_resume_early : burst_resume);
    end else begin
      read_addr = packer_bank ? burst_ptr + 12'd1 : burst_ptr;
    end
  end

  always_comb begin
    slot_new = '0;
    slot_new.valid = issue;
    slot_new.header = issue_header;
    slot_new.filler = issue_slot && ahead_count == '0 && !slot_read && !passed;
    slot_new.packed_ring = burst_ring == 3'(RINGS - 1);
    slot_new.after_loss = !(swap_read || choose_swap || filler_swap)
                       && (packed_loss_pending || (early_step[RINGS-1] && idle_skip[RINGS-1]));
    slot_new.ahead = issue_slot && ahead_count != '0 && (!passed || passed_held);
    slot_new.fetch = read_ahead || swap_read || choose_swap || filler_swap;
    slot_new.hold = hold_read;
  end

  // ENGINE CLOCK GATE
  // The gate closes while the output waits for the consumer with nothing in
  // flight. Ring pointers and loss counters stay on the readout clock.
  assign engine_enable = offer
                      || held_q
                      || ro_ready_i
                      || slot[1].valid
                      || slot[2].valid
                      || slot[3].valid
                      || slot[4].valid
                      || slot[5].valid;

  hag_clock_gate u_gate (
    .clk_i     (clk_free),
    .en_i      (engine_enable),
    .test_en_i (test_en_i),
    .clk_o     (clk_engine)
  );

  // BURST STATE
  // A fallen slot goes out as a filler and the burst resumes at the oldest
  // word still held. Otherwise a single stall against a writer running at
  // full rate would turn the rest of the burst into fillers.
  always_ff @(posedge clk_engine or negedge rst_ni) begin
    if (!rst_ni) begin
      burst_active <= 1'b0;
      header_pending <= 1'b0;
      burst_ring <= '0;
      burst_left <= '0;
      burst_ptr <= '0;
      visit <= '0;
      passed <= 1'b0;
      passed_held <= 1'b0;
    end else if (choose) begin
      burst_active <= 1'b1;
      header_pending <= burst_active;
      burst_ring <= found_ring;
      burst_left <= found_count;
      burst_ptr <= found_ptr_choose;
      visit <= (found_ring == 3'(RINGS - 1)) ? '0 : found_ring + 1'b1;
      passed <= choose_swap;
    end else if (issue) begin
      if (issue_slot) begin
        burst_active <= !last_slot;
        burst_left <= burst_left - 1'b1;
      end
      header_pending <= 1'b0;
      passed <= swap_read || filler_swap;
      passed_held <= 1'b0;
      if (burst_read) begin
        burst_ptr <= burst_ptr + 1'b1;
      end else if (pass_read || held_slot) begin
        burst_ptr <= burst_ptr + 12'd2;
      end else if (slot_new.filler) begin
        burst_ptr <= filler_read ? burst_resume_early : burst_resume;
      end
    end else if (hold_read) begin
      passed_held <= 1'b1;
    end
  end

  always_ff @(posedge clk_engine or negedge rst_ni) begin
    if (!rst_ni) begin
      ahead_count <= '0;
    end else if (issue) begin
      ahead_count <= ahead_count - 2'(slot_new.ahead) + 2'(slot_new.fetch);
    end else if (hold_read) begin
      ahead_count <= ahead_count + 2'd1;
    end
  end

  // HEADER REGISTER
  always_ff @(posedge clk_engine or negedge rst_ni) begin
    if (!rst_ni) begin
      header_ring <= '0;
      header_lost <= '0;
      header_count <= '0;
    end else if (choose) begin
      header_ring <= found_ring;
      header_lost <= header_lost_next;
      header_count <= found_count;
    end
  end

  // REQUEST, E1
  always_ff @(posedge clk_engine or negedge rst_ni) begin
    if (!rst_ni) begin
      rd_valid_o <= 1'b0;
    end else begin
      rd_valid_o <= burst_read || early_read || swap_read || choose_swap || filler_swap || pass_read || hold_read;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (read_ring == 3'(RINGS - 1)) begin
      rd_addr_o <= {1'b1, read_addr[10:0]};
    end else begin
      rd_addr_o <= {1'b0, read_ring[1:0], read_addr[8:0]};
    end
  end

  // SLOT PIPELINE, E1 TO E5
  always_ff @(posedge clk_engine or negedge rst_ni) begin
    if (!rst_ni) begin
      slot <= '0;
    end else begin
      slot[1] <= slot_new;
      for (int s = 2; s <= STAGES; s++) begin
        slot[s] <= slot[s-1];
      end
    end
  end

  // A cycle in which the engine could issue and has a word to give, but
  // holds it back, is offered and not taken.
  always_ff @(posedge clk_engine or negedge rst_ni) begin
    if (!rst_ni) begin
      held_q <= 1'b0;
    end else begin
      held_q <= offer && !issue;
    end
  end

  assign issue_o = slot[1].valid && !slot[1].filler;
  assign offer_o = issue_o || held_q;

  // RETURN REGISTER, E5
  // The output register loads the return word also while it stays invalid,
  // so this register keeps its reset to keep ro_data_o defined at the port.
  always_ff @(posedge clk_engine or negedge rst_ni) begin
    if (!rst_ni) begin
      return_data <= '0;
    end else begin
      return_data <= rd_data_i;
    end
  end

  // AHEAD BUFFER
  // Holds the words read ahead until their own slots reach this stage. A
  // passed word read for a waiting slot arrives after the word read past it
  // and goes in front of it, where the buffer always has a free entry.
  always_ff @(posedge clk_engine) begin
    if (slot[STAGES].fetch) begin
      ahead_data[ahead_tail] <= return_data;
      ahead_loss[ahead_tail] <= slot[STAGES].after_loss;
    end else if (slot[STAGES].hold) begin
      ahead_data[!ahead_head] <= return_data;
      ahead_loss[!ahead_head] <= slot[STAGES].after_loss;
    end
  end

  always_ff @(posedge clk_engine or negedge rst_ni) begin
    if (!rst_ni) begin
      ahead_head <= 1'b0;
      ahead_tail <= 1'b0;
    end else begin
      ahead_head <= ahead_head ^ slot[STAGES].ahead ^ slot[STAGES].hold;
      ahead_tail <= ahead_tail ^ slot[STAGES].fetch;
    end
  end

  assign slot_data = slot[STAGES].ahead ? ahead_data[ahead_head] : return_data;
  assign slot_loss = slot[STAGES].ahead ? ahead_loss[ahead_head] : slot[STAGES].after_loss;

  // WORD AT THE RETURN STAGE
  // Packed words after a loss have lost their time base and are sent as
  // fillers up to the next word that sets a new one.
  assign keep_word = !slot[STAGES].packed_ring
                  || !(discard || slot_loss)
                  || slot_data[63:60] == PK_FULL_TIME
                  || slot_data[63:60] == PK_SLICE;

  always_comb begin
    if (slot[STAGES].header) begin
      word = {BURST_TAG + 8'(header_ring), header_lost, 24'd0, 10'd0, header_count};
    end else if (slot[STAGES].filler || !keep_word) begin
      word = FILLER;
    end else begin
      word = slot_data;
    end
  end

  always_ff @(posedge clk_engine or negedge rst_ni) begin
    if (!rst_ni) begin
      discard <= 1'b0;
    end else if (slot[STAGES].valid && !slot[STAGES].header && !slot[STAGES].filler && slot[STAGES].packed_ring) begin
      discard <= !keep_word;
    end
  end

  // OUTPUT REGISTER AND SKID BUFFER, E6
  assign take = ro_valid_o && ro_ready_i;
  assign out_load = !ro_valid_o || ro_ready_i;
  assign skid_pop = out_load && skid_count != '0;
  assign skid_push = slot[STAGES].valid && !(out_load && skid_count == '0);

  always_ff @(posedge clk_engine or negedge rst_ni) begin
    if (!rst_ni) begin
      ro_valid_o <= 1'b0;
      ro_data_o <= '0;
    end else if (out_load) begin
      if (skid_count != '0) begin
        ro_valid_o <= 1'b1;
        ro_data_o <= skid[skid_head];
      end else begin
        ro_valid_o <= slot[STAGES].valid;
        ro_data_o <= word;
      end
    end
  end

  always_ff @(posedge clk_engine) begin
    if (skid_push) begin
      skid[skid_tail] <= word;
    end
  end

  always_ff @(posedge clk_engine or negedge rst_ni) begin
    if (!rst_ni) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
    end else begin
      if (skid_pop) begin
        skid_head <= (skid_head == 3'(SKID_DEPTH - 1)) ? '0 : skid_head + 1'b1;
      end
      if (skid_push) begin
        skid_tail <= (skid_tail == 3'(SKID_DEPTH - 1)) ? '0 : skid_tail + 1'b1;
      end
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
    end
  end

  // RESERVED PLACES
  always_ff @(posedge clk_engine or negedge rst_ni) begin
    if (!rst_ni) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(issue) - 3'(take);
    end
  end

endmodule
