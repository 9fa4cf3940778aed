  // CONFIGURATION MIRROR
  logic [4:0]  m_ring_en;
  bit          m_merge_en;
  int          m_window;
  logic [30:0] m_nb [NCH];
  logic [23:0] m_dw [NCH];
  bit          m_en [NCH];
  int          m_thr [NCH];
  int          m_shift [NCH];
  int          m_w [NCH][8];
  int          m_off [NUM_PART];

  // CHANNEL MODEL STATE
  localparam int SETTLE = 16;    // samples after an enable in which the bench starts no pulse
  int          m_acc [NCH];
  int          m_state [NCH];    // 0 idle, 1 pulse, 2 rearm
  int          m_tot [NCH];
  longint      m_n [NCH];
  longint      m_last [NCH];
  longint      m_ensamp [NCH];
  bit          m_pend [NCH];
  bit          m_closed [NCH];
  bit          m_sat [NCH];
  logic [47:0] m_ptime [NCH];
  longint      m_q [NCH];
  int          m_win [NCH];
  int          m_records [NCH];
  int          m_keep [NCH];     // records kept before m_lose records are lost
  int          m_lose [NCH];

  // REFERENCE STREAMS
  // An item is {time[47:0], rank[5:0], kind[1:0], 8'h0, data[63:0]}, so that a
  // plain sort gives time order, slices ahead of hits and lower channels first.
  logic [127:0] pend_items [$];
  logic [127:0] exp_items [$];
  bit           collect_items;   // keep merged items instead of packing them
  bit           rec_set [logic [63:0]];
  localparam int QN = 65536;      // words a ring can hold in the bench per run
  logic [63:0]  exp_mem [RINGS][QN];
  int           exp_head [RINGS];
  int           exp_tail [RINGS];

  // COINCIDENCE AND PACKER MODEL STATE
  bit          c_valid [NCH];
  logic [31:0] c_time [NCH];
  int          c_prod [NCH][3];
  bit          pk_has_base;
  logic [47:0] pk_base;
  int          pk_since;
  int          pk_coinc;

  // FAILURE
  bit bench_failed;

  function automatic void fail(string msg);
    if (bench_failed) return;
    bench_failed = 1'b1;
    $display("ERROR cycle %0d (%0t): %s", cyc, $realtime, msg);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic int sext(logic [31:0] value, int bits);
    int v;
    v = int'(value & ((32'h1 << bits) - 1));
    if (value[bits-1]) v = v - (1 << bits);
    return v;
  endfunction

  function automatic int sat18(longint value);
    if (value > 131071) return 131071;
    if (value < -131072) return -131072;
    return int'(value);
  endfunction

  // DEFAULTS AFTER A CORE RESET
  function automatic void model_reset();
    m_ring_en = '0;
    m_merge_en = 1'b0;
    m_window = 16;
    for (int c = 0; c < NCH; c++) begin
      m_nb[c] = '0;
      m_dw[c] = '0;
      m_en[c] = 1'b0;
      m_thr[c] = 32;
      m_shift[c] = 4;
      for (int k = 0; k < 8; k++) m_w[c][k] = (k < TAPS) ? 1 : 0;
      m_acc[c] = 0;
      m_state[c] = 0;
      m_tot[c] = 0;
      m_last[c] = -1000000;
      m_ensamp[c] = 0;
      m_pend[c] = 1'b0;
      m_records[c] = 0;
      m_keep[c] = 0;
      m_lose[c] = 0;
      c_valid[c] = 1'b0;
      c_time[c] = '0;
      for (int d = 0; d < 3; d++) c_prod[c][d] = 0;
    end
    for (int p = 0; p < NUM_PART; p++) m_off[p] = 0;
    pk_has_base = 1'b0;
    pk_base = '0;
    pk_since = 0;
    pk_coinc = 0;
    pend_items.delete();
    exp_items.delete();
    for (int r = 0; r < RINGS; r++) begin
      exp_head[r] = 0;
      exp_tail[r] = 0;
    end
  endfunction

  // REGISTER WRITES SEEN BY THE MODEL
  function automatic void mirror_write(logic [11:0] address, logic [31:0] data);
    int a;
    a = int'(address) & 'hFFC;
    if (a >= 'h800) begin
      int p, off, lane, c;
      p = (a - 'h800) >> 8;
      off = a & 'hFF;
      if (p >= NUM_PART) return;
      if (off == 0) begin
        for (int l = 0; l < LANES; l++) begin
          c = LANES * p + l;
          if (c < NCH) begin
            if (m_en[c] && !data[l]) begin
              m_state[c] = 0;
              m_pend[c] = 1'b0;
            end
            if (!m_en[c] && data[l]) m_ensamp[c] = 0;
            m_en[c] = data[l];
          end
        end
      end else if (off >= 'h20 && off < 'h20 + 'h10 * LANES) begin
        lane = (off - 'h20) >> 4;
        c = LANES * p + lane;
        if (c < NCH) begin
          case (off & 'hF)
            'h0: m_thr[c] = int'(data[9:0]);
            'h4: m_shift[c] = int'(data[2:0]);
            'h8: for (int k = 0; k < 4; k++) m_w[c][k] = (k < TAPS) ? sext(32'(data[8*k +: 8]), 8) : 0;
            default: for (int k = 4; k < 8; k++) m_w[c][k] = (k < TAPS) ? sext(32'(data[8*(k-4) +: 8]), 8) : 0;
          endcase
        end
      end
      return;
    end
    case (a)
      'h004: begin
        m_ring_en = data[4:0];
        m_merge_en = data[8];
      end
      'h00C: m_window = int'(data[15:0]);
      default: begin
        if (a >= 'h080 && a < 'h080 + 4 * NCH) m_nb[(a - 'h080) >> 2] = data[30:0];
        if (a >= 'h100 && a < 'h100 + 4 * NCH) m_dw[(a - 'h100) >> 2] = data[23:0];
      end
    endcase
  endfunction

  // CHANNEL
  // One sample of one channel, in the cycle in which it is on adc_i. A sample
  // is frozen when the discriminator stays in or enters PULSE with it, so the
  // closing sample and the saturating sample are tracked.
  function automatic void chan_step(int c, int x);
    int b;
    int d;
    bit over;
    bit frozen;

    b = m_acc[c] >> BASE_FRAC;
    d = x - b;
    over = d > m_thr[c] + m_off[c / LANES];
    frozen = 1'b0;
    if (!m_en[c]) begin
      m_state[c] = 0;
      m_pend[c] = 1'b0;
      m_ensamp[c] = 0;
    end else begin
      case (m_state[c])
        0: begin
          if (over && m_n[c] - m_last[c] >= TAPS && m_ensamp[c] >= TAPS + SETTLE) begin
            m_state[c] = 1;
            m_last[c] = m_n[c];
            m_pend[c] = 1'b1;
            m_closed[c] = 1'b0;
            m_sat[c] = 1'b0;
            m_tot[c] = 1;
            m_q[c] = 0;
            m_win[c] = 0;
            m_ptime[c] = time_start + 48'(cyc);
            frozen = 1'b1;
          end
        end
        1: begin
          if (!over) begin
            m_closed[c] = 1'b1;
            m_state[c] = 0;
          end else if (m_tot[c] == TOT_MAX) begin
            m_closed[c] = 1'b1;
            m_sat[c] = 1'b1;
            m_state[c] = 2;
          end else begin
            m_tot[c]++;
            frozen = 1'b1;
          end
        end
        default: if (!over) m_state[c] = 0;
      endcase
      m_ensamp[c]++;
      if (m_pend[c]) begin
        if (m_win[c] < TAPS) begin
          m_q[c] += longint'(m_w[c][m_win[c]]) * longint'(d);
          m_win[c]++;
        end
        if (m_closed[c] && m_win[c] == TAPS) begin
          emit_record(c);
          m_pend[c] = 1'b0;
        end
      end
    end
    m_n[c]++;
    if (!frozen) m_acc[c] = m_acc[c] + (((x << BASE_FRAC) - m_acc[c]) >>> m_shift[c]);
  endfunction

  function automatic void emit_record(int c);
    logic [63:0] rec;
    logic [17:0] q;
    if (m_keep[c] > 0) begin
      m_keep[c]--;
    end else if (m_lose[c] > 0) begin
      m_lose[c]--;
      return;
    end
    q = 18'(sat18(m_q[c]));
    rec = {m_ptime[c][31:0], 5'(c), m_sat[c], q, 8'(m_tot[c])};
    pend_items.push_back({m_ptime[c], 6'(c + 1), ITEM_HIT, 8'h0, rec});
    m_records[c]++;
  endfunction

  function automatic void new_slice(logic [47:0] t);
    pend_items.push_back({t, 6'd0, ITEM_SLICE, 8'h0, 16'h0, t});
  endfunction

  function automatic logic [63:0] model_baseline(int c);
    return 64'(m_acc[c] >> BASE_FRAC);
  endfunction

  function automatic void exp_push(int r, logic [63:0] w);
    if (exp_tail[r] >= QN) fail("bench: reference ring store full");
    exp_mem[r][exp_tail[r]] = w;
    exp_tail[r] = exp_tail[r] + 1;
  endfunction

  // CHECKPOINT
  // Everything the model produced so far is complete and earlier than what
  // follows, so it can be placed in ring order.
  function automatic void checkpoint();
    logic [127:0] item;
    int ch;
    int p;

    pend_items.sort();
    foreach (pend_items[i]) begin
      item = pend_items[i];
      if (item[73:72] == ITEM_HIT) begin
        ch = int'(item[79:74]) - 1;
        p = ch / LANES;
        rec_set[item[63:0]] = 1'b1;
        if (m_ring_en[p]) exp_push(p, item[63:0]);
        if (m_merge_en) begin
          if (collect_items) exp_items.push_back(item);
          else pack_hit(item[127:80], ch, item[63:0]);
        end
      end else begin
        if (collect_items) exp_items.push_back(item);
        else pack_slice(item[127:80]);
      end
    end
    pend_items.delete();
    for (int r = 0; r < RINGS; r++) compare_ring(r);
  endfunction

  // COINCIDENCE, DIRECTION SUMS AND PACKER
  function automatic void pack_put(logic [63:0] w);
    if (m_ring_en[PACKED_RING_ID]) exp_push(PACKED_RING_ID, w);
  endfunction

  function automatic void pack_hit(logic [47:0] t, int ch, logic [63:0] rec);
    int q;
    int w;
    int prod [3];
    int sum [3];
    logic [30:0] mask;
    logic [31:0] stamp;
    logic [31:0] delta;

    // COINCIDENCE
    stamp = rec[63:32];
    q = sext(32'(rec[25:8]), CHARGE_W);
    for (int d = 0; d < 3; d++) begin
      w = sext(32'(m_dw[ch][8*d +: 8]), DIRW_W);
      prod[d] = (w * q) >>> PROD_SHIFT;
    end
    mask = '0;
    for (int j = 0; j < NCH; j++) begin
      if (j != ch && m_nb[ch][j] && c_valid[j] && (stamp - c_time[j]) <= 32'(m_window)) mask[j] = 1'b1;
    end
    c_valid[ch] = 1'b1;
    c_time[ch] = stamp;
    for (int d = 0; d < 3; d++) begin
      c_prod[ch][d] = prod[d];
      sum[d] = prod[d];
    end
    for (int j = 0; j < NCH; j++) begin
      if (mask[j]) for (int d = 0; d < 3; d++) sum[d] += c_prod[j][d];
    end

    // PACKER
    delta = stamp - pk_base[31:0];
    if (!pk_has_base || delta[31:DELTA_W] != 0 || pk_since >= TIME_BASE_EVERY - 1) begin
      pack_put({PK_FULL_TIME, 12'h0, t});
      pk_since = 0;
      delta = '0;
    end
    pack_put({PK_HIT, delta[DELTA_W-1:0], rec[31:0]});
    pk_since++;
    pk_has_base = 1'b1;
    pk_base = t;
    if (mask != 0) begin
      logic [22:0] sx;
      logic [22:0] sy;
      logic [22:0] sz;
      mask[ch] = 1'b1;
      sx = 23'(sum[0]);
      sy = 23'(sum[1]);
      sz = 23'(sum[2]);
      pack_put({PK_COINC_A, 3'b0, mask, 3'b0, sx});
      pack_put({PK_COINC_B, 14'h0, sy, sz});
      pk_since += 2;
      pk_coinc++;
    end
  endfunction

  function automatic void pack_slice(logic [47:0] t);
    pack_put({PK_SLICE, 12'h0, t});
    pk_has_base = 1'b1;
    pk_base = t;
    pk_since = 0;
  endfunction

  // STIMULUS
  function automatic void put_sample(int c, longint at, int value);
    int slot;
    if (at < cyc || at >= cyc + WAVE_N - 2) fail($sformatf("bench: sample of channel %0d scheduled at cycle %0d from cycle %0d", c, at, cyc));
    slot = int'(at % WAVE_N);
    if (wave_set[c][slot]) fail($sformatf("bench: two samples of channel %0d at cycle %0d", c, at));
    if (value < 0) value = 0;
    if (value > 1023) value = 1023;
    wave[c][slot] = 10'(value);
    wave_set[c][slot] = 1'b1;
  endfunction

  // A pulse is len samples at the pedestal plus height, closed by a sample at
  // the pedestal.
  function automatic void pulse(int c, longint at, int len, int height);
    for (int i = 0; i < len; i++) put_sample(c, at + i, ped[c] + height);
  endfunction

  function automatic void strobe(longint at, bit lost);
    int slot;
    if (at <= cyc || at >= cyc + WAVE_N - 2) fail("bench: slice strobe out of the schedule window");
    slot = int'(at % WAVE_N);
    slice_set[slot] = 1'b1;
    slice_lost[slot] = lost;
  endfunction

  function automatic void auto_pulse(int c);
    int len;
    int height;
    len = $urandom_range(auto_len_max, 1);
    height = $urandom_range(auto_height_max, auto_height_min);
    for (int i = 0; i < len; i++) put_sample(c, cyc + i, ped[c] + height);
    auto_next[c] = cyc + $urandom_range(auto_gap_max, auto_gap_min);
  endfunction

  function automatic void clear_schedule();
    for (int c = 0; c < NCH; c++) begin
      auto_on[c] = 1'b0;
      for (int s = 0; s < WAVE_N; s++) wave_set[c][s] = 1'b0;
    end
    for (int s = 0; s < WAVE_N; s++) begin
      slice_set[s] = 1'b0;
      slice_lost[s] = 1'b0;
    end
  endfunction
