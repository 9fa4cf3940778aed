  // READOUT STREAM STATE
  logic [63:0] rx_mem [RINGS][QN];
  int          rx_head [RINGS];
  int          rx_tail [RINGS];
  bit          rx_loss_mark [QN];  // packed word opens a burst whose header reported a loss
  bit          cmp_exact [RINGS];
  int          rx_left;
  int          rx_ring;
  bit          rx_data_seen;
  int          rx_hdr_lost [RINGS];
  int          rx_bursts [RINGS];
  int          rx_fillers [RINGS];
  int          rx_data [RINGS];
  int          rx_matched [RINGS];
  int          rx_pending_lost;
  longint      rx_last_cycle;

  function automatic void rx_reset();
    rx_left = 0;
    rx_ring = 0;
    rx_data_seen = 1'b0;
    rx_pending_lost = 0;
    for (int r = 0; r < RINGS; r++) begin
      rx_head[r] = 0;
      rx_tail[r] = 0;
      rx_hdr_lost[r] = 0;
      rx_bursts[r] = 0;
      rx_fillers[r] = 0;
      rx_data[r] = 0;
      rx_matched[r] = 0;
      cmp_exact[r] = 1'b1;
    end
  endfunction

  function automatic string word_text(int r, logic [63:0] w);
    if (w == FILLER) return "filler";
    if (r < PACKED_RING_ID)
      return $sformatf("record time %h ch %0d sat %0d charge %0d tot %0d", w[63:32], w[31:27], w[26],
                       sext(32'(w[25:8]), CHARGE_W), w[7:0]);
    case (w[63:60])
      PK_HIT: return $sformatf("HIT delta %0d ch %0d sat %0d charge %0d tot %0d", w[59:32], w[31:27], w[26],
                               sext(32'(w[25:8]), CHARGE_W), w[7:0]);
      PK_FULL_TIME: return $sformatf("FULL_TIME %h", w[47:0]);
      PK_SLICE: return $sformatf("SLICE %h", w[47:0]);
      PK_COINC_A: return $sformatf("COINC_A mask %h X %0d", w[56:26], sext(32'(w[22:0]), SUM_W));
      PK_COINC_B: return $sformatf("COINC_B Y %0d Z %0d", sext(32'(w[45:23]), SUM_W), sext(32'(w[22:0]), SUM_W));
      PK_GAP: return $sformatf("GAP parts %b count %0d", w[35:32], w[15:0]);
      default: return "unknown packed type";
    endcase
  endfunction

  // BURST FRAMING
  function automatic void rx_word(logic [63:0] w);
    if (ro_quiet) fail($sformatf("readout: word %h while the store must be empty", w));
    rx_last_cycle = cyc;
    if (rx_left == 0) begin
      if (w[63:56] < BURST_TAG || w[63:56] > BURST_TAG + 8'(RINGS - 1))
        fail($sformatf("readout: burst header expected, seen %h", w));
      if (w[39:16] != 0) fail($sformatf("readout: header %h has bits 39:16 set", w));
      if (w[15:0] == 0 || w[15:0] > BURST_MAX) fail($sformatf("readout: header %h counts %0d words", w, w[15:0]));
      rx_ring = int'(w[63:56] - BURST_TAG);
      rx_left = int'(w[15:0]);
      rx_data_seen = 1'b0;
      rx_hdr_lost[rx_ring] += int'(w[55:40]);
      rx_bursts[rx_ring]++;
      if (cmp_exact[rx_ring] && w[55:40] != 0)
        fail($sformatf("readout: ring %0d header reports %0d lost words", rx_ring, w[55:40]));
      rx_pending_lost = (w[55:40] != 0);
    end else begin
      rx_left--;
      rx_data_seen = 1'b1;
      if (rx_tail[rx_ring] >= QN) fail("bench: readout store full");
      rx_mem[rx_ring][rx_tail[rx_ring]] = w;
      if (rx_ring == PACKED_RING_ID) rx_loss_mark[rx_tail[rx_ring]] = rx_pending_lost;
      rx_tail[rx_ring] = rx_tail[rx_ring] + 1;
      rx_pending_lost = 0;
      if (w == FILLER) rx_fillers[rx_ring]++;
      else rx_data[rx_ring]++;
      if (cmp_exact[rx_ring]) begin
        if (w == FILLER) fail($sformatf("readout: filler in ring %0d", rx_ring));
        compare_ring(rx_ring);
      end
    end
  endfunction

  function automatic void compare_ring(int r);
    logic [63:0] seen;
    logic [63:0] expected;
    if (!cmp_exact[r]) return;
    while (rx_head[r] < rx_tail[r] && exp_head[r] < exp_tail[r]) begin
      seen = rx_mem[r][rx_head[r]];
      expected = exp_mem[r][exp_head[r]];
      rx_head[r] = rx_head[r] + 1;
      exp_head[r] = exp_head[r] + 1;
      if (seen !== expected) begin
        $display("  expected %h  %s", expected, word_text(r, expected));
        $display("  seen     %h  %s", seen, word_text(r, seen));
        fail($sformatf("readout: ring %0d word %0d differs from the reference", r, rx_matched[r]));
      end
      rx_matched[r] = rx_matched[r] + 1;
    end
  endfunction

  // CHECKPOINT REQUEST
  // The reference streams are extended by the cycle process alone, so that
  // the sort and the packer model exist once in the compiled bench.
  bit checkpoint_req;

  task automatic request_checkpoint();
    checkpoint_req = 1'b1;
    wait (!checkpoint_req);
  endtask

  // DRAIN
  // Waits until every expected word has arrived, then for a quiet spell in
  // which nothing more may come.
  task automatic drain(int limit, int quiet);
    longint start;
    bit done;
    start = cyc;
    request_checkpoint();
    forever begin
      done = (rx_left == 0);
      for (int r = 0; r < RINGS; r++) if (cmp_exact[r] && exp_head[r] < exp_tail[r]) done = 1'b0;
      if (done && cyc - rx_last_cycle > quiet) break;
      if (cyc - start > limit) begin
        for (int r = 0; r < RINGS; r++)
          $display("  ring %0d: %0d words matched, %0d expected words missing", r, rx_matched[r], exp_tail[r] - exp_head[r]);
        fail("readout: expected words did not arrive");
      end
      @(negedge clk_i);
    end
    for (int r = 0; r < RINGS; r++) begin
      if (cmp_exact[r] && rx_head[r] < rx_tail[r])
        fail($sformatf("readout: ring %0d sent %0d words more than expected, first %h", r, rx_tail[r] - rx_head[r], rx_mem[r][rx_head[r]]));
    end
  endtask

  // Waits for the stream to stop, for runs that lose words by design.
  task automatic drain_lossy(int limit, int quiet);
    longint start;
    start = cyc;
    while (!(rx_left == 0 && cyc - rx_last_cycle > quiet && ro_valid_o !== 1'b1)) begin
      if (cyc - start > limit) fail("readout: stream did not drain");
      @(negedge clk_i);
    end
  endtask

  // LOSSY RAW RING CHECK
  // Every record that comes out is in the reference, in order, and none twice.
  function automatic int check_raw_lossy(int r);
    int index;
    int found;
    found = 0;
    index = exp_head[r];
    for (int i = rx_head[r]; i < rx_tail[r]; i++) begin
      if (rx_mem[r][i] == FILLER) continue;
      while (index < exp_tail[r] && exp_mem[r][index] != rx_mem[r][i]) index++;
      if (index >= exp_tail[r]) begin
        $display("  seen %h  %s", rx_mem[r][i], word_text(r, rx_mem[r][i]));
        fail($sformatf("readout: ring %0d word %0d is not the next reference record", r, i));
      end
      index++;
      found++;
    end
    return found;
  endfunction

  // PACKED RING DECODE
  // Rebuilds every item from the packed words and checks each HIT against
  // the reference records. After a loss the words up to the next time base
  // must be fillers.
  logic [127:0] dec_items [$];
  int           dec_gap_count;
  int           dec_gap_parts;
  int           dec_hits;
  bit           dec_has_base;
  logic [47:0]  dec_base;
  int           dec_since;

  function automatic void decode_packed(bit check_records);
    logic [63:0] w;
    logic [47:0] base;
    logic [47:0] t;
    logic [47:0] last_t;
    logic [47:0] last_slice;
    bit          have_base;
    bit          resync;
    bit          after_full;
    bit          after_hit;
    int          own;

    dec_items.delete();
    dec_gap_count = 0;
    dec_gap_parts = 0;
    dec_hits = 0;
    dec_since = 0;
    have_base = 1'b0;
    resync = 1'b0;
    after_full = 1'b0;
    after_hit = 1'b0;
    last_t = '0;
    last_slice = '0;
    own = 0;
    for (int i = rx_head[PACKED_RING_ID]; i < rx_tail[PACKED_RING_ID]; i++) begin
      w = rx_mem[PACKED_RING_ID][i];
      if (rx_loss_mark[i]) begin
        resync = 1'b1;
        have_base = 1'b0;
      end
      if (w == FILLER) begin
        resync = 1'b1;
        have_base = 1'b0;
        after_full = 1'b0;
        after_hit = 1'b0;
        continue;
      end
      if (resync && w[63:60] != PK_FULL_TIME && w[63:60] != PK_SLICE)
        fail($sformatf("readout: packed word %0d (%s) follows a loss before any time base", i, word_text(PACKED_RING_ID, w)));
      resync = 1'b0;
      if (w[63:60] == PK_FULL_TIME || w[63:60] == PK_SLICE) dec_since = 0;
      else dec_since++;
      if (after_full && w[63:60] != PK_HIT) fail($sformatf("packed word %0d: FULL_TIME not followed by a HIT", i));
      case (w[63:60])
        PK_FULL_TIME: begin
          if (w[59:48] != 0) fail($sformatf("packed word %0d: FULL_TIME with bits 59:48 set", i));
          base = w[47:0];
          have_base = 1'b1;
          after_full = 1'b1;
          after_hit = 1'b0;
        end
        PK_SLICE: begin
          if (w[59:48] != 0) fail($sformatf("packed word %0d: SLICE with bits 59:48 set", i));
          if (dec_hits > 0 && last_t >= w[47:0])
            fail($sformatf("packed word %0d: SLICE %h after a hit at %h", i, w[47:0], last_t));
          base = w[47:0];
          have_base = 1'b1;
          last_slice = w[47:0];
          after_hit = 1'b0;
          dec_items.push_back({w[47:0], 6'd0, ITEM_SLICE, 8'h0, 16'h0, w[47:0]});
        end
        PK_HIT: begin
          if (!have_base) fail($sformatf("packed word %0d: HIT without a time base", i));
          if (after_full && w[59:32] != 0) fail($sformatf("packed word %0d: HIT after FULL_TIME with delta %0d", i, w[59:32]));
          t = base + 48'(w[59:32]);
          if (check_records && !rec_set.exists({t[31:0], w[31:0]}))
            fail($sformatf("packed word %0d: HIT at %h (%s) is not a reference record", i, t, word_text(PACKED_RING_ID, w)));
          if (t < last_t) fail($sformatf("packed word %0d: HIT at %h after a hit at %h", i, t, last_t));
          if (last_slice != '0 && t < last_slice) fail($sformatf("packed word %0d: HIT at %h after SLICE %h", i, t, last_slice));
          base = t;
          last_t = t;
          own = int'(w[31:27]);
          after_full = 1'b0;
          after_hit = 1'b1;
          dec_hits++;
          dec_items.push_back({t, 6'(own + 1), ITEM_HIT, 8'h0, t[31:0], w[31:0]});
          continue;
        end
        PK_COINC_A: begin
          if (!after_hit) fail($sformatf("packed word %0d: COINC_A not after a HIT", i));
          if (w[59:57] != 0 || w[25:23] != 0) fail($sformatf("packed word %0d: COINC_A reserved bits set", i));
          if (!w[26 + own]) fail($sformatf("packed word %0d: COINC_A mask %h lacks the hit's own PMT %0d", i, w[56:26], own));
          if (w[56:26] == (31'h1 << own)) fail($sformatf("packed word %0d: COINC_A without a match", i));
          continue;
        end
        PK_COINC_B: begin
          if (i == 0 || rx_mem[PACKED_RING_ID][i-1][63:60] != PK_COINC_A) fail($sformatf("packed word %0d: COINC_B not after COINC_A", i));
          if (w[59:46] != 0) fail($sformatf("packed word %0d: COINC_B reserved bits set", i));
          after_hit = 1'b0;
        end
        PK_GAP: begin
          if (w[59:36] != 0 || w[31:16] != 0) fail($sformatf("packed word %0d: GAP reserved bits set", i));
          if (w[35:32] == 0 || w[15:0] == 0) fail($sformatf("packed word %0d: empty GAP %h", i, w));
          dec_gap_count += int'(w[15:0]);
          dec_gap_parts |= int'(w[35:32]);
          after_hit = 1'b0;
        end
        default: fail($sformatf("packed word %0d: unknown type %h", i, w));
      endcase
    end
    dec_has_base = have_base;
    dec_base = base;
  endfunction
