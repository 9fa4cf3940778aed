  // REGISTER ADDRESSES
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_WINDOW = 12'h00C;
  localparam logic [11:0] A_THR_HIGH = 12'h010;
  localparam logic [11:0] A_THR_LOW = 12'h014;
  localparam logic [11:0] A_THR_PERIOD = 12'h018;
  localparam logic [11:0] A_THR_CTRL = 12'h01C;
  localparam logic [11:0] A_DROP_MARK = 12'h020;
  localparam logic [11:0] A_SLICE_DROPS = 12'h024;
  localparam logic [11:0] A_MERGE_DROPS = 12'h030;
  localparam logic [11:0] A_RING_LOST = 12'h040;
  localparam logic [11:0] A_THR_OFFSET = 12'h060;
  localparam logic [11:0] A_NEIGHBOUR = 12'h080;
  localparam logic [11:0] A_DIR_WEIGHT = 12'h100;
  localparam logic [11:0] A_PERF_CTRL = 12'h180;
  localparam logic [11:0] A_PERF_OFFERED = 12'h1A0;
  localparam logic [11:0] A_PERF_TAKEN = 12'h1C0;
  localparam int P_CH_ENABLE = 'h00;
  localparam int P_STATUS = 'h04;
  localparam int P_CH_DROPS = 'h08;
  localparam int L_THRESHOLD = 'h0;
  localparam int L_BASELINE = 'h4;
  localparam int L_WEIGHT_LO = 'h8;
  localparam int L_WEIGHT_HI = 'hC;
  localparam logic [30:0] ALL_CH = 31'h7FFF_FFFF;

  // BENCH SET-UP
  task automatic init_bench();
    rst_ni = 1'b0;
    rst_axi_ni = 1'b0;
    core_in_reset = 1'b1;
    adc_i = '0;
    time_i = '0;
    time_slice_i = 1'b0;
    ro_ready_i = 1'b0;
    axi_awaddr_i = '0;
    axi_wdata_i = '0;
    axi_wstrb_i = '0;
    axi_araddr_i = '0;
    axi_idle();
    axi_busy = 1'b0;
    axi_b_delay = 0;
    axi_r_delay = 0;
    axi_rst_ticks = 0;
    core_rst_ticks = 0;
    scan_en_i = 1'b0;
    test_mode_i = 1'b0;
    scan_in_i = '0;
    cyc = 0;
    watchdog_cycles = 60000;
    time_start = 48'h0000_0100_0000;
    for (int c = 0; c < NCH; c++) begin
      ped[c] = 40 + 3 * c;
      auto_next[c] = 0;
    end
    clear_schedule();
    auto_gap_min = 6;
    auto_gap_max = 9;
    auto_len_max = 2;
    auto_height_min = 150;
    auto_height_max = 500;
    auto_slice_every = 0;
    auto_exclusive = 1'b1;
    ro_mode = 1;
    ro_pct = 100;
    ro_lazy_seen = 1'b0;
    ro_quiet = 1'b0;
    ro_idle_check = 1'b0;
    lat_arm = 1'b0;
    lat_wait = 1'b0;
    lat_n = 0;
    ro_prev_ready = 1'b0;
    burst_gap_check = 1'b0;
    collect_items = 1'b0;
    checkpoint_req = 1'b0;
    xfer_mirror = 1'b0;
    rx_last_cycle = 0;
    case_on = 1'b0;
    axi_skip_tick = 1'b0;
    model_reset();
    rx_reset();
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk_i);
  endtask

  task automatic release_core();
    model_reset();
    rx_reset();
    core_in_reset = 1'b0;
  endtask

  // Both resets from an axi_clk tick, released together at another.
  task automatic reset_both(int cycles);
    axi_tick();
    rst_ni = 1'b0;
    rst_axi_ni = 1'b0;
    core_in_reset = 1'b1;
    clear_schedule();
    wait_cycles(cycles);
    axi_tick();
    rst_ni = 1'b1;
    rst_axi_ni = 1'b1;
    release_core();
    wait_reset_done();
  endtask

  task automatic start_run(logic [47:0] t0, longint limit);
    time_start = t0;
    watchdog_cycles = limit;
    reset_both(20);
  endtask

  // RANDOM PULSES
  // Pulses on the given channels, each closed by a sample at the pedestal
  // and kept clear of the dead time. Returns once the last has passed.
  // Crossings never share a cycle, because records of equal time from two
  // partitions may leave the merge in either order. A long pulse holds its
  // partition's merge, and a lane keeps one finished record meanwhile, so the
  // other lanes of that partition wait for its end.
  task automatic random_pulses(logic [30:0] chans, int count, int spacing, int len_max, int height_min, int height_max);
    longint next_free [NCH];
    longint t;
    longint last;
    int c;
    int len;
    int height;
    int picks [$];

    for (int i = 0; i < NCH; i++) begin
      next_free[i] = 0;
      if (chans[i]) picks.push_back(i);
    end
    t = cyc + 8;
    last = t;
    for (int i = 0; i < count; i++) begin
      if (t > cyc + WAVE_N / 2) wait_cycles(WAVE_N / 4);
      c = picks[$urandom_range(picks.size() - 1)];
      if (next_free[c] > t) t = next_free[c];
      if (t < cyc + 4) t = cyc + 4;
      len = $urandom_range(len_max, 1);
      height = $urandom_range(height_max, height_min);
      pulse(c, t, len, height);
      next_free[c] = t + len + TAPS + 2;
      if (len > 3) begin
        for (int l = 0; l < LANES; l++) begin
          int other;
          other = LANES * (c / LANES) + l;
          if (other < NCH && other != c && next_free[other] < t + len + 4) next_free[other] = t + len + 4;
        end
      end
      if (t + len > last) last = t + len;
      t = t + $urandom_range(spacing < 1 ? 1 : spacing, 1);
    end
    while (cyc < last + 40) @(negedge clk_i);
  endtask

  task automatic auto_start(logic [30:0] chans);
    for (int c = 0; c < NCH; c++) begin
      if (chans[c]) begin
        auto_next[c] = cyc + 2 + $urandom_range(auto_gap_max);
        auto_on[c] = 1'b1;
      end
    end
  endtask

  task automatic auto_stop();
    for (int c = 0; c < NCH; c++) auto_on[c] = 1'b0;
    wait_cycles(auto_len_max + 2 * TAPS + 40);
  endtask

  // DEFAULT CONFIGURATION
  function automatic logic [31:0] weight_default(int first);
    logic [31:0] w;
    w = '0;
    for (int k = 0; k < 4; k++) if (first + k < TAPS) w[8*k +: 8] = 8'h01;
    return w;
  endfunction

  function automatic logic [31:0] weight_mask(int first);
    logic [31:0] w;
    w = '0;
    for (int k = 0; k < 4; k++) if (first + k < TAPS) w[8*k +: 8] = 8'hFF;
    return w;
  endfunction

  task automatic check_baseline_field(int c);
    logic [31:0] d;
    reg_read(lane_addr(c, L_BASELINE), d);
    if (d[2:0] != 3'(m_shift[c])) fail($sformatf("BASELINE of channel %0d: shift %0d, expected %0d", c, d[2:0], m_shift[c]));
    if (64'(d[25:16]) != model_baseline(c))
      fail($sformatf("BASELINE of channel %0d: current baseline %0d, expected %0d", c, d[25:16], model_baseline(c)));
  endtask

  // Reset values of the top registers, address then value.
  localparam int TOP_DEFAULTS = 11;
  localparam logic [43:0] TOP_DEFAULT [TOP_DEFAULTS] = '{
    {A_ID, 32'h4841_4701}, {A_CTRL, 32'h0}, {A_STATUS, 32'hF}, {A_WINDOW, 32'd16},
    {A_THR_HIGH, 32'd384}, {A_THR_LOW, 32'd128}, {A_THR_PERIOD, 32'd1024}, {A_THR_CTRL, 32'd4},
    {A_DROP_MARK, 32'd448}, {A_PERF_CTRL, 32'd0}, {A_SLICE_DROPS, 32'd0}};

  task automatic check_defaults(bit full);
    logic [31:0] d;
    logic [11:0] a;
    logic [31:0] expected;
    int c;
    for (int i = 0; i < TOP_DEFAULTS; i++) reg_expect(TOP_DEFAULT[i][43:32], TOP_DEFAULT[i][31:0], "reset value");
    for (int i = 0; i < 2 * NCH + 2 * NUM_PART + RINGS + 12; i++) begin
      if (i < NCH) a = A_NEIGHBOUR + 12'(4 * i);
      else if (i < 2 * NCH) a = A_DIR_WEIGHT + 12'(4 * (i - NCH));
      else if (i < 2 * NCH + NUM_PART) a = A_MERGE_DROPS + 12'(4 * (i - 2 * NCH));
      else if (i < 2 * NCH + 2 * NUM_PART) a = A_THR_OFFSET + 12'(4 * (i - 2 * NCH - NUM_PART));
      else if (i < 2 * NCH + 2 * NUM_PART + RINGS) a = A_RING_LOST + 12'(4 * (i - 2 * NCH - 2 * NUM_PART));
      else if (i < 2 * NCH + 2 * NUM_PART + RINGS + 6) a = A_PERF_OFFERED + 12'(4 * (i - 2 * NCH - 2 * NUM_PART - RINGS));
      else a = A_PERF_TAKEN + 12'(4 * (i - 2 * NCH - 2 * NUM_PART - RINGS - 6));
      if (!full && i % 7 != 0) continue;
      reg_expect(a, 32'h0, "reset value");
    end
    for (int p = 0; p < NUM_PART; p++) begin
      for (int i = 0; i < 3 + 4 * LANES; i++) begin
        c = LANES * p + (i - 3) / 4;
        if (i >= 3 && (c >= NCH || !full && (i - 3) / 4 != 0 && (i - 3) / 4 != LANES - 1)) continue;
        case (i < 3 ? i : 3 + (i - 3) % 4)
          0: begin a = part_addr(p, P_CH_ENABLE); expected = 32'h0; end
          1: begin a = part_addr(p, P_STATUS); expected = 32'h0001_0000; end
          2: begin a = part_addr(p, P_CH_DROPS); expected = 32'h0; end
          3: begin a = lane_addr(c, L_THRESHOLD); expected = 32'd32; end
          4: begin a = lane_addr(c, L_BASELINE); expected = 32'd4; end
          5: begin a = lane_addr(c, L_WEIGHT_LO); expected = weight_default(0); end
          default: begin a = lane_addr(c, L_WEIGHT_HI); expected = weight_default(4); end
        endcase
        reg_read(a, d);
        if (i >= 3 && (i - 3) % 4 == 1) d = d & 32'hFC00_FFFF;
        if (d !== expected) fail($sformatf("reset value at %h reads %h, expected %h", a, d, expected));
      end
    end
  endtask

  task automatic expect_counters_zero();
    for (int r = 0; r < RINGS; r++) reg_expect(A_RING_LOST + 12'(4 * r), 32'h0, "RING_LOST");
    for (int p = 0; p < NUM_PART; p++) begin
      reg_expect(A_MERGE_DROPS + 12'(4 * p), 32'h0, "MERGE_DROPS");
      reg_expect(part_addr(p, P_CH_DROPS), 32'h0, "CH_DROPS");
    end
    reg_expect(A_SLICE_DROPS, 32'h0, "SLICE_DROPS");
  endtask

  task automatic report_rings(string what);
    $display("hag_tb: %s: words matched per ring %0d %0d %0d %0d %0d, bursts %0d %0d %0d %0d %0d, coincidences %0d",
             what, rx_matched[0], rx_matched[1], rx_matched[2], rx_matched[3], rx_matched[4],
             rx_bursts[0], rx_bursts[1], rx_bursts[2], rx_bursts[3], rx_bursts[4], pk_coinc);
  endtask

  task automatic read_value(logic [11:0] a, output int value);
    logic [31:0] d;
    reg_read(a, d);
    value = int'(d);
  endtask

  // SMOKE
  task automatic run_smoke();
    logic [30:0] chans;
    longint t;

    start_run(48'h0002_0000_0000 - 48'd4000, 30000);
    reg_write(A_CTRL, 32'h11F);
    reg_write(lane_addr(1, L_WEIGHT_LO), 32'h02FF_7F03);
    reg_write(lane_addr(1, L_WEIGHT_HI), 32'h0000_80FE);
    reg_write(lane_addr(2, L_THRESHOLD), 32'd100);
    reg_write(lane_addr(5, L_BASELINE), 32'd2);
    reg_write(lane_addr(10, L_BASELINE), 32'd0);
    reg_write(lane_addr(23, L_WEIGHT_LO), 32'hFDFE_FF04);
    chans = '0;
    chans[0] = 1'b1;
    chans[1] = 1'b1;
    chans[2] = 1'b1;
    chans[5] = 1'b1;
    chans[7] = 1'b1;
    chans[8] = 1'b1;
    chans[10] = 1'b1;
    chans[23] = 1'b1;
    chans[24] = 1'b1;
    chans[30] = 1'b1;
    set_enables(chans);
    wait_cycles(400);
    check_baseline_field(0);
    check_baseline_field(5);

    // SINGLE PULSES
    random_pulses(chans, 60, 30, 12, 20, 600);

    // ADJACENT CYCLES IN EVERY PARTITION
    for (int i = 0; i < 4; i++) begin
      t = cyc + 10;
      pulse(0, t, 2, 200 + 50 * i);
      pulse(1, t, 1, 220);
      pulse(8, t + 1, 1 + i, 300);
      pulse(23, t + 2, 3, 250);
      pulse(24, t + 3, 2, 180);
      pulse(30, t + 3, 1, 400);
      wait_cycles(40);
    end

    // SLICES IN QUIET TIME
    strobe(cyc + 20, 1'b0);
    wait_cycles(60);
    strobe(cyc + 20, 1'b0);
    wait_cycles(60);

    // MERGE ORDER ACROSS PARTITIONS
    // A long pulse holds one partition's watermark while a later short pulse
    // of another partition is complete at the merge first.
    for (int k = 1; k < 17; k++) begin
      t = cyc + 10;
      pulse(8, t, 24, 300);
      pulse(0, t + k, 1, 300);
      wait_cycles(80);
      t = cyc + 10;
      pulse(0, t, 16 + k, 300);
      pulse(10, t + k + 1, 1, 300);
      pulse(24, t + k + 2, 2, 300);
      wait_cycles(80);
    end

    drain(8000, 200);
    report_rings("smoke");
    expect_counters_zero();
    if (rx_matched[0] < 50 || rx_matched[PACKED_RING_ID] < 100) fail("smoke: too few words to count as a check");
  endtask

  // WORKLOAD
  task automatic run_workload();
    int offered [6];
    int taken [6];
    int rate;
    int lowest;
    longint t0;
    longint window;
    int found;
    int value;
    int level;

    start_run(48'h0000_7FFF_F000, 40000);
    reg_write(A_THR_PERIOD, 32'd0);
    reg_write(A_DROP_MARK, 32'd64);
    // Every PMT is a neighbour of every other, so that most hits are
    // coincidences and the packer has more than one word per merged item.
    reg_write(A_WINDOW, 32'd16);
    for (int i = 0; i < NCH; i++) begin
      reg_write(A_NEIGHBOUR + 12'(4 * i), 32'h7FFF_FFFF);
      reg_write(A_DIR_WEIGHT + 12'(4 * i), $urandom() & 32'h00FF_FFFF);
    end
    reg_write(A_CTRL, 32'h11F);
    set_enables(ALL_CH);
    for (int r = 0; r < RINGS; r++) cmp_exact[r] = 1'b0;
    collect_items = 1'b1;
    wait_cycles(400);

    // SUSTAINED HITS
    auto_gap_min = 6;
    auto_gap_max = 9;
    auto_len_max = 2;
    auto_height_min = 150;
    auto_height_max = 500;
    auto_exclusive = 1'b0;
    auto_start(ALL_CH);
    auto_slice_every = 997;
    wait_cycles(1500);

    // STATISTICS WINDOW
    reg_write(A_PERF_CTRL, 32'd1);
    t0 = cyc;
    wait_cycles(10000);
    reg_write(A_PERF_CTRL, 32'd0);
    window = cyc - t0;
    for (int p = 0; p < NUM_PART; p++) begin
      read_value(part_addr(p, P_STATUS), value);
      level = value & 'h3FF;
      $display("hag_tb: partition %0d FIFO level %0d", p, level);
    end
    auto_stop();
    auto_slice_every = 0;

    lowest = 100;
    for (int k = 0; k < 6; k++) begin
      read_value(A_PERF_OFFERED + 12'(4 * k), offered[k]);
      read_value(A_PERF_TAKEN + 12'(4 * k), taken[k]);
      if (taken[k] > offered[k]) fail($sformatf("PERF_TAKEN[%0d] %0d exceeds PERF_OFFERED %0d", k, taken[k], offered[k]));
      if (offered[k] == 0) fail($sformatf("PERF_OFFERED[%0d] is 0", k));
      rate = int'((longint'(taken[k]) * 100) / offered[k]);
      if (rate < lowest) lowest = rate;
      $display("hag_tb: store port %0d offered %0d taken %0d in a window of %0d cycles", k, offered[k], taken[k], window);
    end
    $display("FIGURE store_rate_pct %0d", lowest);

    // COUNTERS
    for (int p = 0; p < NUM_PART; p++) begin
      read_value(A_MERGE_DROPS + 12'(4 * p), value);
      $display("hag_tb: MERGE_DROPS[%0d] %0d", p, value);
      read_value(part_addr(p, P_CH_DROPS), value);
      $display("hag_tb: CH_DROPS[%0d] %0d", p, value);
    end
    for (int r = 0; r < RINGS; r++) begin
      read_value(A_RING_LOST + 12'(4 * r), value);
      $display("hag_tb: RING_LOST[%0d] %0d", r, value);
      if (value == 0) fail($sformatf("ring %0d lost no word although the readout is slower than the writers", r));
    end
    for (int k = 0; k < NUM_PART; k++)
      if (offered[k] < (window - 16) / 2) fail($sformatf("writer %0d offered %0d words in %0d cycles, below one every two cycles", k, offered[k], window));
    if (offered[4] < window - 16) fail($sformatf("packer offered %0d words in %0d cycles, below one a cycle", offered[4], window));
    if (taken[5] != offered[5]) fail("the store did not take every readout word");

    for (int p = 0; p < NUM_PART; p++) reg_expect(A_THR_OFFSET + 12'(4 * p), 32'h0, "THR_OFFSET with THR_PERIOD 0");

    // STREAM CHECKS
    // A last record of each partition, once the rings have drained, gives
    // every ring a header after its last loss, so the header counts must add
    // up to RING_LOST.
    drain_lossy(12000, 300);
    for (int p = 0; p < NUM_PART; p++) pulse(LANES * p, cyc + 8 + 3 * p, 1, 300);
    wait_cycles(60);
    request_checkpoint();
    drain_lossy(2000, 300);
    for (int r = 0; r < RINGS; r++) begin
      read_value(A_RING_LOST + 12'(4 * r), value);
      if (value != rx_hdr_lost[r]) fail($sformatf("ring %0d: headers report %0d lost words, RING_LOST %0d", r, rx_hdr_lost[r], value));
    end
    for (int r = 0; r < NUM_PART; r++) begin
      found = check_raw_lossy(r);
      $display("hag_tb: ring %0d: %0d records in reference order, %0d fillers, %0d lost in headers", r, found, rx_fillers[r], rx_hdr_lost[r]);
      if (found < 500) fail($sformatf("ring %0d delivered only %0d records", r, found));
    end
    decode_packed(1'b1);
    $display("hag_tb: packed ring: %0d hits decoded, %0d fillers, %0d copies reported dropped by GAP words", dec_hits, rx_fillers[PACKED_RING_ID], dec_gap_count);
    if (dec_hits < 500) fail("packed ring delivered too few hits");
  endtask

  // IDLE
  task automatic run_idle();
    logic [31:0] d;
    start_run(48'h0000_0003_0000, 20000);
    reg_write(A_CTRL, 32'h11F);
    ro_mode = 0;
    wait_cycles(50);
    ro_idle_check = 1'b1;
    for (int i = 0; i < 12; i++) begin
      for (int c = 1; c < NCH; c += 3) pulse(c, cyc + 10 + $urandom_range(100), 3, 300);
      wait_cycles(200);
      reg_expect(A_ID, 32'h4841_4701, "ID");
      reg_expect(A_STATUS, 32'hF, "STATUS");
      reg_expect(part_addr(i % NUM_PART, P_STATUS), 32'h0001_0000, "PART_STATUS");
      reg_write(A_WINDOW, 32'(100 + i));
      reg_expect(A_WINDOW, 32'(100 + i), "COINC_WINDOW");
      reg_expect(A_THR_OFFSET + 12'(4 * (i % NUM_PART)), 32'h0, "THR_OFFSET");
      check_baseline_field(0);
    end
    ro_idle_check = 1'b0;
    ro_quiet = 1'b1;
    ro_mode = 1;
    wait_cycles(300);
    expect_counters_zero();
    ro_quiet = 1'b0;
  endtask

  // GATED BRANCHES
  // The statistics start and stop while every gated branch stands still, and
  // the first records arrive after a long quiet spell. Each writer port
  // must count exactly the words that its ring delivered.
  task automatic run_gating();
    logic [30:0] chans;
    int offered;
    int taken;

    start_run(48'h0000_0005_0000, 30000);
    reg_write(A_CTRL, 32'h11F);
    wait_cycles(300);
    reg_write(A_PERF_CTRL, 32'h1);
    wait_cycles(300);
    for (int k = 0; k < NUM_PART + 2; k++) begin
      reg_expect(A_PERF_OFFERED + 12'(4 * k), 32'h0, "PERF_OFFERED while idle");
      reg_expect(A_PERF_TAKEN + 12'(4 * k), 32'h0, "PERF_TAKEN while idle");
    end

    chans = '0;
    for (int p = 0; p < NUM_PART; p++) chans[LANES * p + 2] = 1'b1;
    set_enables(chans);
    wait_cycles(600);
    random_pulses(chans, 40, 40, 8, 20, 400);
    drain(4000, 100);
    set_enables('0);
    wait_cycles(300);
    reg_write(A_PERF_CTRL, 32'h0);
    wait_cycles(300);

    for (int p = 0; p < NUM_PART; p++) begin
      read_value(A_PERF_OFFERED + 12'(4 * p), offered);
      read_value(A_PERF_TAKEN + 12'(4 * p), taken);
      $display("hag_tb: writer %0d offered %0d taken %0d, ring words %0d", p, offered, taken, rx_matched[p]);
      if (rx_matched[p] == 0) fail($sformatf("gating: ring %0d received no words", p));
      if (taken != rx_matched[p]) fail($sformatf("gating: writer %0d took %0d words, its ring sent %0d", p, taken, rx_matched[p]));
      if (offered < taken) fail($sformatf("gating: writer %0d offered %0d words, fewer than taken", p, offered));
    end

    // A restart while idle clears the counts
    reg_write(A_PERF_CTRL, 32'h1);
    wait_cycles(300);
    for (int k = 0; k < NUM_PART + 2; k++) begin
      reg_expect(A_PERF_OFFERED + 12'(4 * k), 32'h0, "PERF_OFFERED after a restart");
      reg_expect(A_PERF_TAKEN + 12'(4 * k), 32'h0, "PERF_TAKEN after a restart");
    end
    expect_counters_zero();
  endtask

  // LATENCY
  task automatic wait_valid(int limit);
    int n;
    n = 0;
    while (ro_valid_o !== 1'b1) begin
      n++;
      if (n > limit) fail("readout: no word waits at the output");
      @(negedge clk_i);
    end
  endtask

  task automatic run_latency();
    int worst;
    int n;

    start_run(48'h0000_0400_0000, 30000);
    reg_write(A_CTRL, 32'h001);
    set_enables(31'h3);
    wait_cycles(400);

    // ONE WORD PER BANK
    // Each record lands in the next word of raw ring 0, so that sixteen of them
    // visit every bank once.
    worst = 0;
    for (int i = 0; i < BANKS + 1; i++) begin
      ro_mode = 0;
      wait_cycles(4);
      pulse(0, cyc + 4, 1, 300);
      wait_valid(200);
      wait_cycles(30);
      request_checkpoint();
      lat_arm = 1'b1;
      ro_mode = 1;
      n = 0;
      while (lat_arm || lat_wait) begin
        @(negedge clk_i);
        n++;
        if (n > 100) fail("latency: the word after the header never came");
      end
      $display("hag_tb: ring 0 word %0d (bank %0d): %0d cycles from ready to data", i, i % BANKS, lat_n);
      if (lat_n > worst) worst = lat_n;
      wait_cycles(20);
      if (rx_matched[0] != i + 1) fail("latency: the record did not arrive");
    end
    $display("FIGURE ro_latency_cycles %0d", worst);
    if (worst > 7) fail($sformatf("fetch latency %0d cycles exceeds 7", worst));

    // CONSECUTIVE WORDS UNDER WRITER CONTENTION
    // With ready held high a burst streams one word a cycle, whatever the
    // writers of the other rings do at the same banks.
    reg_write(A_CTRL, 32'h00F);
    set_enables(31'h7F7F_7F03);
    wait_cycles(80);
    ro_mode = 0;
    random_pulses(31'h3, 70, 6, 3, 100, 400);
    wait_cycles(50);
    auto_gap_min = 13;
    auto_gap_max = 16;
    auto_start(31'h7F7F_7F00);
    wait_cycles(100);
    burst_gap_check = 1'b1;
    ro_mode = 1;
    wait_cycles(500);
    auto_stop();
    drain(4000, 100);
    burst_gap_check = 1'b0;
    report_rings("latency contention");

    // CONSUMER THAT WAITS FOR VALID
    ro_mode = 3;
    ro_pct = 100;
    random_pulses(31'h3, 30, 12, 3, 100, 400);
    drain(3000, 100);
    ro_pct = 60;
    random_pulses(31'h3, 30, 12, 3, 100, 400);
    drain(3000, 100);
    ro_mode = 2;
    ro_pct = 30;
    random_pulses(31'h7F7F_7F03, 60, 8, 3, 100, 400);
    drain(5000, 100);
    ro_mode = 1;
    report_rings("latency");
    expect_counters_zero();
  endtask

  // RESETS
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;

  task automatic traffic_setup();
    reg_write(A_CTRL, 32'h11F);
    reg_write(A_NEIGHBOUR + 12'(4 * 4), 32'h0000_0120);
    reg_write(A_DIR_WEIGHT + 12'(4 * 4), 32'h0011_2233);
    set_enables(31'h4100_C131);
    auto_gap_min = 20;
    auto_gap_max = 40;
  endtask

  // The core reset is asserted at an axi_clk tick plus a random part of a
  // cycle and held for its minimum length in clk cycles.
  task automatic core_reset_pulse(int cycles, bit with_axi);
    real offset;
    offset = period_ns * real'($urandom_range(90)) / 100.0;
    axi_tick();
    #(offset);
    rst_ni = 1'b0;
    if (with_axi) rst_axi_ni = 1'b0;
    core_in_reset = 1'b1;
    clear_schedule();
    wait_cycles(cycles);
    #(offset);
    axi_tick();
    rst_ni = 1'b1;
    if (with_axi) rst_axi_ni = 1'b1;
    release_core();
  endtask

  task automatic run_resets();
    logic [31:0] d;
    logic [1:0] bresp;
    logic [1:0] rresp;
    bit aborted;

    start_run(48'h0000_0900_0000, 40000);

    // CORE RESET IN MID-TRAFFIC
    traffic_setup();
    wait_cycles(400);
    auto_start(31'h4100_C131);
    wait_cycles(300 + $urandom_range(200));
    core_reset_pulse(CORE_RESET_CYCLES, 1'b0);
    // first access after the reset, at the first axi_clk edge
    axi_skip_tick = 1'b1;
    axi_read(A_CTRL, d, rresp);
    if (rresp !== OKAY || d !== 32'h0) fail($sformatf("first read after the core reset: CTRL %h resp %b", d, rresp));
    ro_quiet = 1'b1;
    wait_reset_done();
    check_defaults(1'b0);
    wait_cycles(200);
    ro_quiet = 1'b0;
    traffic_setup();
    wait_cycles(400);
    random_pulses(31'h4100_C131, 40, 20, 8, 50, 500);
    drain(4000, 100);
    report_rings("after core reset");

    // AXI RESET IN MID-TRAFFIC
    // The data path must not notice: the streams stay exact across it.
    auto_start(31'h4100_C131);
    wait_cycles(100 + $urandom_range(100));
    axi_tick();
    rst_axi_ni = 1'b0;
    repeat (AXI_RESET_CYCLES) axi_tick();
    rst_axi_ni = 1'b1;
    axi_skip_tick = 1'b1;
    reg_write(A_THR_LOW, 32'd77);
    reg_expect(A_THR_LOW, 32'd77, "THR_LOW after the AXI reset");
    reg_expect(A_CTRL, 32'h11F, "CTRL after the AXI reset");
    reg_expect(A_NEIGHBOUR + 12'(4 * 4), 32'h0000_0120, "NEIGHBOUR after the AXI reset");
    reg_expect(part_addr(0, P_CH_ENABLE), 32'h31, "CH_ENABLE after the AXI reset");
    wait_cycles(200);
    auto_stop();
    drain(4000, 100);
    report_rings("across the AXI reset");

    // BOTH RESETS TOGETHER
    auto_start(31'h4100_C131);
    wait_cycles(200 + $urandom_range(100));
    core_reset_pulse(CORE_RESET_CYCLES, 1'b1);
    axi_skip_tick = 1'b1;
    axi_xfer(1'b1, A_WINDOW, 32'd9, 4'hF, 1'b0, '0, 0, 0, bresp, rresp, d, aborted);
    if (aborted || bresp !== OKAY) fail($sformatf("first write after both resets answered %b", bresp));
    mirror_write(A_WINDOW, 32'd9);
    reg_expect(A_WINDOW, 32'd9, "COINC_WINDOW after both resets");
    ro_quiet = 1'b1;
    wait_reset_done();
    reg_expect(A_CTRL, 32'h0, "CTRL after both resets");
    wait_cycles(200);
    ro_quiet = 1'b0;

    // CORE RESET WITH A TRANSFER IN FLIGHT
    for (int kind = 0; kind < 4; kind++) begin
      fork
        begin
          if (kind == 0) axi_xfer(1'b0, '0, '0, '0, 1'b1, lane_addr(17, L_THRESHOLD), 0, 0, bresp, rresp, d, aborted);
          else if (kind == 1) axi_xfer(1'b1, lane_addr(9, L_THRESHOLD), 32'd77, 4'hF, 1'b0, '0, 0, 0, bresp, rresp, d, aborted);
          else if (kind == 2) axi_xfer(1'b1, lane_addr(30, L_WEIGHT_LO), 32'h0505_0505, 4'hF, 1'b1, lane_addr(26, L_BASELINE), 0, 0, bresp, rresp, d, aborted);
          else axi_xfer(1'b0, '0, '0, '0, 1'b1, part_addr(2, P_STATUS), 0, 0, bresp, rresp, d, aborted);
        end
        begin
          // assert once the address has been taken
          do @(negedge clk_i); while (!(axi_arvalid_i && axi_arready_o === 1'b1) && !(axi_awvalid_i && axi_awready_o === 1'b1));
          @(negedge clk_i);
          rst_ni = 1'b0;
          core_in_reset = 1'b1;
          wait_cycles(CORE_RESET_CYCLES);
          axi_tick();
          rst_ni = 1'b1;
          release_core();
        end
      join
      if (aborted) fail("transfer abandoned at a core reset");
      if ((kind == 1 || kind == 2) && bresp !== SLVERR || (kind == 0 || kind == 3) && rresp !== SLVERR)
        fail($sformatf("transfer %0d in flight at a core reset answered write %b read %b, expected SLVERR", kind, bresp, rresp));
      wait_reset_done();
      reg_expect(lane_addr(9, L_THRESHOLD), 32'd32, "THRESHOLD after the core reset");
      reg_expect(lane_addr(30, L_WEIGHT_LO), weight_default(0), "WEIGHT_LO after the core reset");
    end

    // AXI RESET ALONE, THEN AN ACCESS IN ITS FIRST CYCLE
    reg_write(A_THR_LOW, 32'd55);
    axi_tick();
    rst_axi_ni = 1'b0;
    repeat (AXI_RESET_CYCLES) axi_tick();
    rst_axi_ni = 1'b1;
    axi_skip_tick = 1'b1;
    axi_xfer(1'b1, A_THR_HIGH, 32'd200, 4'hF, 1'b1, A_THR_LOW, 0, 0, bresp, rresp, d, aborted);
    if (aborted || bresp !== OKAY || rresp !== OKAY || d !== 32'd55)
      fail($sformatf("first access after the AXI reset: write %b, read %b data %h", bresp, rresp, d));
    reg_expect(A_THR_HIGH, 32'd200, "THR_HIGH");

    // TRAFFIC AFTER EVERYTHING
    traffic_setup();
    wait_cycles(400);
    random_pulses(31'h4100_C131, 30, 20, 8, 50, 500);
    drain(4000, 100);
    report_rings("resets");
  endtask

  // RESET PHASE
  task automatic axi_reset_during_write(logic [11:0] a, logic [31:0] old_value, logic [31:0] new_value, int k, bit late);
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] d;
    logic [31:0] d2;
    bit aborted;
    bit done;

    reg_write(a, old_value);
    done = 1'b0;
    fork
      begin
        axi_xfer(1'b1, a, new_value, 4'hF, 1'b0, '0, 0, 0, bresp, rresp, d, aborted);
        done = !aborted;
      end
      begin
        axi_tick();
        wait_cycles(k);
        if (late) #(period_ns * 0.25);
        rst_axi_ni = 1'b0;
      end
    join
    if (done && bresp !== OKAY) fail($sformatf("write at %h answered %b", a, bresp));
    if (rst_axi_ni) begin
      // the write completed before the reset came
      axi_tick();
      rst_axi_ni = 1'b0;
    end
    repeat (AXI_RESET_CYCLES) axi_tick();
    rst_axi_ni = 1'b1;
    axi_skip_tick = 1'b1;
    axi_read(a, d, rresp);
    if (rresp !== OKAY) fail($sformatf("first read after the AXI reset answered %b", rresp));
    if (d !== old_value && d !== new_value)
      fail($sformatf("AXI reset %0d cycles into a write of %h: register %h reads %h, neither old %h nor new", k, new_value, a, d, old_value));
    if (done && d !== new_value) fail($sformatf("completed write to %h lost at an AXI reset", a));
    wait_cycles(24);
    reg_read(a, d2);
    if (d2 !== d) fail($sformatf("register %h changed from %h to %h after the AXI reset", a, d, d2));
    mirror_write(a, d);
  endtask

  // Returns the value the register must hold afterwards: a write answered
  // OKAY after the reset was released took place after it.
  task automatic core_reset_during_transfer(bit write, logic [11:0] a, int k, logic [31:0] default_value,
                                            output logic [31:0] expected);
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] d;
    bit aborted;
    longint released;

    // A negative k asserts the reset before the transfer is offered.
    fork
      begin
        if (k < 0) wait_cycles(-k);
        axi_xfer(write, a, 32'h0000_0155, 4'hF, !write, a, 0, 0, bresp, rresp, d, aborted);
      end
      begin
        axi_tick();
        if (k > 0) wait_cycles(k);
        if (k % 3 == 1 || k % 3 == -2) #(period_ns * 0.25);
        rst_ni = 1'b0;
        core_in_reset = 1'b1;
        wait_cycles(CORE_RESET_CYCLES);
        axi_tick();
        rst_ni = 1'b1;
        released = cyc;
        release_core();
      end
    join
    if (aborted) fail("transfer abandoned at a core reset");
    if (write && bresp !== OKAY && bresp !== SLVERR) fail($sformatf("write answered %b at a core reset", bresp));
    if (!write && rresp !== OKAY && rresp !== SLVERR) fail($sformatf("read answered %b at a core reset", rresp));
    if (!write && rresp === OKAY && d !== default_value) fail($sformatf("read at a core reset returned %h", d));
    expected = (write && bresp === OKAY && axi_done_cycle > released) ? 32'h155 : default_value;
    wait_reset_done();
  endtask

  task automatic run_reset_phase();
    int len_top;
    int len_part;
    logic [31:0] d;
    logic [1:0] resp;

    start_run(48'h0000_0A00_0000, 40000);
    reg_write(A_CTRL, 32'h11F);

    // TRANSFER LENGTHS
    reg_write(A_WINDOW, 32'h5A5A);
    len_top = axi_last_cycles;
    reg_write(lane_addr(10, L_THRESHOLD), 32'h155);
    len_part = axi_last_cycles;
    $display("hag_tb: write takes %0d clk cycles to a top register, %0d to a partition register", len_top, len_part);

    // AXI RESET IN EVERY CYCLE OF A WRITE, AT BOTH CLK PHASES
    for (int k = 0; k <= len_top + 2; k++) begin
      axi_reset_during_write(A_WINDOW, 32'h0000_5A5A, 32'h0000_A5A5, k, 1'b0);
      axi_reset_during_write(A_WINDOW, 32'h0000_5A5A, 32'h0000_A5A5, k, 1'b1);
    end
    for (int k = 0; k <= len_part + 2; k++) begin
      axi_reset_during_write(lane_addr(10, L_THRESHOLD), 32'h155, 32'h2AA, k, k % 2 == 1);
      axi_reset_during_write(A_NEIGHBOUR + 12'(4 * 7), 32'h2AAA_AAAA, 32'h5555_5555, k, k % 2 == 0);
    end

    // CORE RESET IN EVERY CYCLE OF A TRANSFER
    for (int k = -8; k <= len_part + 2; k++) begin
      core_reset_during_transfer(k % 2 == 0, lane_addr(20, L_THRESHOLD), k, 32'd32, d);
      reg_expect(lane_addr(20, L_THRESHOLD), d, "THRESHOLD after a core reset");
    end
    for (int k = -8; k <= len_top + 2; k++) begin
      core_reset_during_transfer(k % 2 != 0, A_THR_LOW, k, 32'd128, d);
      reg_expect(A_THR_LOW, d, "THR_LOW after a core reset");
    end
    check_defaults(1'b0);

    // DATA PATH STILL WORKS
    traffic_setup();
    wait_cycles(400);
    random_pulses(31'h4100_C131, 30, 20, 8, 50, 500);
    drain(4000, 100);
    report_rings("reset_phase");
  endtask

  // AXI
  task automatic run_axi();
    logic [31:0] d;
    logic [1:0] bresp;
    logic [1:0] rresp;
    bit aborted;
    logic [11:0] unmapped [20];

    start_run(48'h0000_0B00_0000, 40000);
    check_defaults(1'b1);
    for (int c = 0; c < NCH; c += 6) check_baseline_field(c);

    // READ-WRITE TOP REGISTERS
    begin
      logic [11:0] addrs [8] = '{A_CTRL, A_WINDOW, A_THR_HIGH, A_THR_LOW, A_THR_PERIOD, A_THR_CTRL, A_DROP_MARK, A_PERF_CTRL};
      logic [31:0] masks [8] = '{32'h11F, 32'hFFFF, 32'h3FF, 32'h3FF, 32'hFFFF, 32'h13F, 32'h3FF, 32'h1};
      for (int i = 0; i < 8; i++) begin
        reg_write(addrs[i], 32'hFFFF_FFFF);
        reg_expect(addrs[i], masks[i], "all ones");
        reg_write(addrs[i], 32'h5A5A_A5A5);
        reg_expect(addrs[i], 32'h5A5A_A5A5 & masks[i], "pattern");
        reg_write(addrs[i], 32'hA5A5_5A5A);
        reg_expect(addrs[i], 32'hA5A5_5A5A & masks[i], "pattern");
      end
      reg_write(A_PERF_CTRL, 32'h0);
      reg_write(A_CTRL, 32'h0);
    end
    for (int i = 0; i < NCH; i++) begin
      reg_write(A_NEIGHBOUR + 12'(4 * i), 32'h8000_0000 | (32'h1 << i) | (32'h3 << (i / 2)));
      reg_write(A_DIR_WEIGHT + 12'(4 * i), {8'hFF, 8'(i * 7), 8'(i * 13 + 1), 8'(256 - i)});
    end
    for (int i = 0; i < NCH; i++) begin
      reg_expect(A_NEIGHBOUR + 12'(4 * i), (32'h1 << i) | (32'h3 << (i / 2)), "NEIGHBOUR");
      reg_expect(A_DIR_WEIGHT + 12'(4 * i), {8'h00, 8'(i * 7), 8'(i * 13 + 1), 8'(256 - i)}, "DIR_WEIGHT");
    end
    reg_write(A_NEIGHBOUR + 12'(4 * 30), 32'hFFFF_FFFF);
    reg_expect(A_NEIGHBOUR + 12'(4 * 30), 32'h7FFF_FFFF, "NEIGHBOUR all ones");

    // READ-ONLY TOP REGISTERS
    begin
      logic [11:0] ro [8] = '{A_ID, A_STATUS, A_SLICE_DROPS, A_MERGE_DROPS + 12'h4, A_RING_LOST + 12'h10,
                              A_THR_OFFSET + 12'hC, A_PERF_OFFERED + 12'h14, A_PERF_TAKEN + 12'h8};
      logic [31:0] val [8] = '{32'h4841_4701, 32'hF, 0, 0, 0, 0, 0, 0};
      for (int i = 0; i < 8; i++) begin
        axi_write(ro[i], 32'hFFFF_FFFF, 4'hF, bresp);
        if (bresp !== OKAY) fail($sformatf("write to read-only %h answered %b", ro[i], bresp));
        reg_expect(ro[i], val[i], "read-only register after a write");
      end
    end

    // PARTITION REGISTERS
    for (int p = 0; p < NUM_PART; p++) begin
      reg_write(part_addr(p, P_CH_ENABLE), 32'hFFFF_FFFF);
      reg_expect(part_addr(p, P_CH_ENABLE), p == NUM_PART - 1 ? 32'h7F : 32'hFF, "CH_ENABLE");
      reg_write(part_addr(p, P_CH_ENABLE), 32'h0);
      axi_write(part_addr(p, P_STATUS), 32'hFFFF_FFFF, 4'hF, bresp);
      reg_expect(part_addr(p, P_STATUS), 32'h0001_0000, "PART_STATUS after a write");
      axi_write(part_addr(p, P_CH_DROPS), 32'hFFFF_FFFF, 4'hF, bresp);
      reg_expect(part_addr(p, P_CH_DROPS), 32'h0, "CH_DROPS after a write");
      for (int l = 0; l < LANES; l++) begin
        if (LANES * p + l >= NCH) continue;
        reg_write(lane_addr(LANES * p + l, L_THRESHOLD), 32'hFFFF_FC00 | (32'(37 * (LANES * p + l) + 100) & 32'h3FF));
        reg_write(lane_addr(LANES * p + l, L_WEIGHT_LO), 32'h1020_3040 ^ 32'(LANES * p + l));
        reg_write(lane_addr(LANES * p + l, L_WEIGHT_HI), 32'h8090_A0B0 ^ 32'(LANES * p + l));
        reg_write(lane_addr(LANES * p + l, L_BASELINE), 32'hFFFF_FFF8 | 32'(l));
      end
      for (int l = 0; l < LANES; l++) begin
        if (LANES * p + l >= NCH) continue;
        reg_expect(lane_addr(LANES * p + l, L_THRESHOLD), 32'(37 * (LANES * p + l) + 100) & 32'h3FF, "THRESHOLD");
        reg_expect(lane_addr(LANES * p + l, L_WEIGHT_LO), (32'h1020_3040 ^ 32'(LANES * p + l)) & weight_mask(0), "WEIGHT_LO");
        reg_expect(lane_addr(LANES * p + l, L_WEIGHT_HI), (32'h8090_A0B0 ^ 32'(LANES * p + l)) & weight_mask(4), "WEIGHT_HI");
        reg_read(lane_addr(LANES * p + l, L_BASELINE), d);
        if (d[15:0] != 16'(l) || d[31:26] != 0) fail($sformatf("BASELINE of lane %0d reads %h", l, d));
      end
      for (int i = 0; i < 4; i++) begin
        int offsets [4] = '{'h0C, 'h1C, 'hA0, 'hFC};
        axi_read(part_addr(p, offsets[i]), d, rresp);
        if (rresp !== SLVERR || d !== 32'h0) fail($sformatf("read of unused partition offset %h answered %b data %h", offsets[i], rresp, d));
        axi_write(part_addr(p, offsets[i]), 32'hFFFF_FFFF, 4'hF, bresp);
        if (bresp !== SLVERR) fail($sformatf("write to unused partition offset %h answered %b", offsets[i], bresp));
      end
    end

    // UNMAPPED ADDRESSES AND PARTIAL STROBES
    unmapped = '{12'h028, 12'h02C, 12'h054, 12'h05C, 12'h070, 12'h07C, 12'h0FC, 12'h17C, 12'h184, 12'h19C,
                 12'h1B8, 12'h1BC, 12'h1D8, 12'h1FC, 12'h200, 12'h47C, 12'h7FC, 12'hC00, 12'hE24, 12'hFFC};
    reg_write(A_WINDOW, 32'h1234);
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, bresp);
      if (bresp !== SLVERR) fail($sformatf("write to unmapped %h answered %b", unmapped[i], bresp));
      axi_read(unmapped[i], d, rresp);
      if (rresp !== SLVERR || d !== 32'h0) fail($sformatf("read of unmapped %h answered %b data %h", unmapped[i], rresp, d));
    end
    reg_expect(A_NEIGHBOUR + 12'(4 * 30), 32'h7FFF_FFFF, "NEIGHBOUR[30] after unmapped writes");
    reg_expect(A_DIR_WEIGHT + 12'(4 * 30), {8'h00, 8'(30 * 7), 8'(30 * 13 + 1), 8'(256 - 30)}, "DIR_WEIGHT[30] after unmapped writes");
    reg_expect(A_PERF_CTRL, 32'h0, "PERF_CTRL after unmapped writes");
    for (int s = 0; s < 15; s++) begin
      axi_write(A_WINDOW, 32'h0000_FFFF, 4'(s), bresp);
      if (bresp !== SLVERR) fail($sformatf("write with WSTRB %b answered %b", 4'(s), bresp));
      axi_write(lane_addr(12, L_THRESHOLD), 32'h0000_03FF, 4'(s), bresp);
      if (bresp !== SLVERR) fail($sformatf("partition write with WSTRB %b answered %b", 4'(s), bresp));
    end
    reg_expect(A_WINDOW, 32'h1234, "COINC_WINDOW after partial writes");
    reg_expect(lane_addr(12, L_THRESHOLD), 32'(37 * 12 + 100), "THRESHOLD after partial writes");

    // LOW ADDRESS BITS
    reg_write(A_WINDOW + 12'h3, 32'h0777);
    reg_expect(A_WINDOW + 12'h1, 32'h0777, "COINC_WINDOW through a byte address");

    // WRITE AND READ IN ONE CYCLE
    axi_xfer(1'b1, A_WINDOW, 32'h0BEE, 4'hF, 1'b1, A_WINDOW, 0, 0, bresp, rresp, d, aborted);
    if (bresp !== OKAY || rresp !== OKAY || d !== 32'h0BEE) fail($sformatf("write and read of one register: read %h, expected the new value", d));
    axi_xfer(1'b1, lane_addr(3, L_THRESHOLD), 32'h0123, 4'hF, 1'b1, lane_addr(3, L_THRESHOLD), 0, 0, bresp, rresp, d, aborted);
    if (bresp !== OKAY || rresp !== OKAY || d !== 32'h0123) fail($sformatf("write and read of one partition register: read %h", d));
    axi_xfer(1'b1, A_THR_HIGH, 32'h0155, 4'hF, 1'b1, lane_addr(3, L_THRESHOLD), 0, 0, bresp, rresp, d, aborted);
    if (d !== 32'h0123) fail("read beside a write of another register");
    reg_expect(A_THR_HIGH, 32'h0155, "THR_HIGH");

    // HANDSHAKE ORDER AND BACK-PRESSURE
    axi_xfer(1'b1, A_THR_LOW, 32'h0011, 4'hF, 1'b0, '0, 0, 5, bresp, rresp, d, aborted);
    if (bresp !== OKAY) fail("write with late data");
    axi_xfer(1'b1, A_THR_LOW, 32'h0022, 4'hF, 1'b0, '0, 6, 0, bresp, rresp, d, aborted);
    if (bresp !== OKAY) fail("write with a late address");
    reg_expect(A_THR_LOW, 32'h0022, "THR_LOW");
    axi_b_delay = 4;
    axi_r_delay = 5;
    reg_write(A_THR_LOW, 32'h0033);
    reg_expect(A_THR_LOW, 32'h0033, "THR_LOW with slow responses");
    axi_xfer(1'b1, A_THR_LOW, 32'h0044, 4'hF, 1'b1, A_THR_LOW, 0, 0, bresp, rresp, d, aborted);
    if (d !== 32'h0044) fail("write and read with slow responses");
    axi_b_delay = 0;
    axi_r_delay = 0;

    // READS AND WRITES BACK TO BACK
    for (int i = 0; i < 10; i++) begin
      reg_write(lane_addr(i * 3, L_THRESHOLD), 32'(i + 1));
      reg_expect(lane_addr(i * 3, L_THRESHOLD), 32'(i + 1), "THRESHOLD back to back");
    end
  endtask

  // COINCIDENCE
  task automatic pair(int a, int b, int dt, int height);
    longint t;
    t = cyc + 8;
    pulse(a, t, 1, height);
    pulse(b, t + dt, 1, height + 17);
    wait_cycles(dt + 40);
  endtask

  task automatic run_coinc();
    int w;
    start_run(48'h0000_0C00_0000, 30000);
    reg_write(A_CTRL, 32'h11F);
    reg_write(A_WINDOW, 32'd5);
    for (int i = 0; i < NCH; i++) begin
      logic [31:0] nb;
      nb = '0;
      if (i > 0) nb[i - 1] = 1'b1;
      if (i < NCH - 1) nb[i + 1] = 1'b1;
      if (i % 5 == 0) nb[i] = 1'b1;
      if (i == 25) nb[29] = 1'b1;
      if (i == 29) nb[25] = 1'b0;
      reg_write(A_NEIGHBOUR + 12'(4 * i), nb);
    end
    reg_write(A_NEIGHBOUR + 12'(4 * 24), 32'h0000_0000);
    reg_write(A_NEIGHBOUR + 12'(4 * 29), 32'h1000_0000);
    reg_write(A_DIR_WEIGHT + 12'(4 * 0), 32'h0080_7F01);
    reg_write(A_DIR_WEIGHT + 12'(4 * 1), 32'h007F_8001);
    for (int i = 2; i < NCH; i++) reg_write(A_DIR_WEIGHT + 12'(4 * i), $urandom() & 32'h00FF_FFFF);
    for (int c = 0; c < NCH; c += 7) begin
      reg_write(lane_addr(c, L_WEIGHT_LO), 32'h7F7F_7F7F);
      reg_write(lane_addr(c, L_WEIGHT_HI), 32'h7F7F_7F7F);
    end
    set_enables(ALL_CH);
    wait_cycles(400);

    // PAIRS ACROSS THE WINDOW
    for (int dt = 0; dt <= 7; dt++) begin
      if (dt > 0) pair(7, 8, dt, 300);
      pair(14, 13, dt, 200);
    end
    pair(0, 1, 0, 900);
    pair(1, 0, 3, 900);

    // BACK-TO-BACK HITS
    // Records one cycle apart from two partitions reach the merge heads one
    // cycle apart, so the second meets the first in the next cycle of the
    // coincidence unit.
    for (int i = 0; i < 3; i++) pair(7, 8, 1, 250 + 100 * i);
    for (int i = 0; i < 3; i++) pair(15, 16, 1, 250 + 100 * i);
    for (int i = 0; i < 3; i++) pair(23, 24, 1, 250 + 100 * i);
    for (int i = 0; i < 3; i++) pair(5, 6, 0, 250 + 100 * i);

    // CHAINS, OWN BIT, SAME PMT AND ONE-WAY MASKS
    begin
      longint t;
      t = cyc + 8;
      pulse(20, t, 1, 300);
      pulse(21, t + 1, 1, 300);
      pulse(22, t + 2, 1, 300);
      pulse(23, t + 3, 2, 300);
      wait_cycles(60);
      t = cyc + 8;
      pulse(10, t, 1, 300);
      pulse(10, t + TAPS + 1, 1, 300);
      pulse(11, t + TAPS + 3, 1, 300);
      wait_cycles(60);
      pair(25, 29, 3, 300);
      pair(29, 25, 3, 300);
      pair(24, 23, 1, 300);
    end

    // EVERY PMT AT ONCE
    begin
      longint t;
      t = cyc + 8;
      for (int c = 0; c < NCH; c++) pulse(c, t + c, 1 + c % 2, 200 + 20 * c);
      wait_cycles(120);
    end
    drain(4000, 100);

    // WIDE WINDOW, EVERY PMT A NEIGHBOUR
    reg_write(A_WINDOW, 32'd40);
    for (int i = 0; i < NCH; i++) reg_write(A_NEIGHBOUR + 12'(4 * i), 32'h7FFF_FFFF);
    random_pulses(ALL_CH, 150, 4, 4, 100, 900);
    drain(4000, 100);

    // ZERO WINDOW
    reg_write(A_WINDOW, 32'd0);
    for (int dt = 0; dt <= 2; dt++) pair(3, 4, dt, 300);
    pair(7, 8, 1, 300);
    random_pulses(ALL_CH, 60, 3, 3, 100, 900);
    drain(4000, 100);

    // EVERY ENTRY IN THE SUMS
    // Each PMT is hit in turn inside one window with every PMT a neighbour,
    // so every table entry joins the sums of the later hits. Full-scale
    // weights and direction weights of both signs reach every product bit.
    reg_write(A_WINDOW, 32'd100);
    for (int c = 0; c < NCH; c++) begin
      reg_write(lane_addr(c, L_WEIGHT_LO), 32'h7F7F_7F7F);
      reg_write(lane_addr(c, L_WEIGHT_HI), 32'h7F7F_7F7F);
    end
    for (int pass = 0; pass < 3; pass++) begin
      longint t;
      for (int i = 0; i < NCH; i++) reg_write(A_DIR_WEIGHT + 12'(4 * i), $urandom() & 32'h00FF_FFFF);
      wait_cycles(120);
      t = cyc + 8;
      for (int c = 0; c < NCH; c++) pulse(c, t + c, 1, pass == 0 ? 900 : $urandom_range(800, 20));
      wait_cycles(NCH + 40);
      drain(4000, 100);
    end
    report_rings("coinc");
    if (pk_coinc < 50) fail("coinc: too few coincidences to count as a check");
    expect_counters_zero();
  endtask

  // CHANNEL
  // The channel is switched off 50 cycles into a 200-cycle pulse. Its lane
  // neighbour must still get its records through, and nothing of the
  // interrupted pulse may come out after the channel is enabled again.
  task automatic disable_mid_pulse(logic [30:0] chans, int c, int neighbour);
    longint t;
    int p;
    logic [31:0] lanes;
    p = c / LANES;
    lanes = 32'(chans[LANES * p +: LANES]);
    t = cyc + 8;
    pulse(c, t, 200, 300);
    pulse(neighbour, t + 20, 2, 300);
    wait_cycles(58);
    reg_write(part_addr(p, P_CH_ENABLE), lanes & ~(32'h1 << (c % LANES)));
    pulse(neighbour, cyc + 30, 1, 300);
    pulse(neighbour, cyc + 90, 3, 300);
    pulse(neighbour, cyc + 150, 2, 300);
    wait_cycles(600);
    reg_write(part_addr(p, P_CH_ENABLE), lanes);
    wait_cycles(100);
    pulse(c, cyc + 8, 3, 300);
    pulse(neighbour, cyc + 10, 1, 300);
    wait_cycles(60);
    drain(4000, 100);
  endtask

  function automatic int part_lanes(int p);
    return (NCH - LANES * p < LANES) ? NCH - LANES * p : LANES;
  endfunction

  function automatic logic [31:0] lane_mask(int p);
    return (32'h1 << part_lanes(p)) - 1;
  endfunction

  // WARM-UP
  // Every lane of a partition is enabled with its input already far above
  // threshold, so it crosses at the first sample the warm-up allows. Returns
  // the cycle in which the write response was taken.
  task automatic enable_into_pulse(int p, output longint done_cycle);
    for (int l = 0; l < part_lanes(p); l++) pulse(LANES * p + l, cyc + 2, 60, 600);
    reg_write(part_addr(p, P_CH_ENABLE), lane_mask(p));
    done_cycle = axi_done_cycle;
    wait_cycles(300);
  endtask

  // The first enable after reset and an enable after a disable in idle must
  // both hold off the crossing for the same warm-up. The model is not used
  // here. The records are read from the raw rings, which are then skipped.
  task automatic check_warmup();
    longint done_cycle [2][NUM_PART];
    int     seen [NCH];
    int     delta [NCH][2];
    logic [63:0] w;
    int     c;
    int     p;

    reg_write(A_CTRL, 32'h00F);
    for (int r = 0; r < NUM_PART; r++) cmp_exact[r] = 1'b0;
    for (int q = 0; q < NUM_PART; q++) enable_into_pulse(q, done_cycle[0][q]);
    for (int q = 0; q < NUM_PART; q++) begin
      reg_write(part_addr(q, P_CH_ENABLE), 32'h0);
      wait_cycles(100);
      enable_into_pulse(q, done_cycle[1][q]);
    end
    set_enables('0);
    request_checkpoint();
    drain_lossy(3000, 100);

    for (int i = 0; i < NCH; i++) seen[i] = 0;
    for (int r = 0; r < NUM_PART; r++) begin
      for (int i = rx_head[r]; i < rx_tail[r]; i++) begin
        w = rx_mem[r][i];
        c = int'(w[31:27]);
        p = c / LANES;
        if (w == FILLER || p != r || seen[c] >= 2) fail($sformatf("warm-up: unexpected word %h in ring %0d", w, r));
        delta[c][seen[c]] = int'(w[63:32] - 32'(time_start + 48'(done_cycle[seen[c]][p])));
        seen[c]++;
      end
      rx_head[r] = rx_tail[r];
      exp_head[r] = exp_tail[r];
      cmp_exact[r] = 1'b1;
    end
    for (int i = 0; i < NCH; i++) begin
      if (seen[i] != 2) fail($sformatf("warm-up: channel %0d gave %0d records for two enables", i, seen[i]));
      if (delta[i][1] != delta[i][0])
        fail($sformatf("warm-up: channel %0d crosses %0d cycles from the write response after reset, %0d after a disable",
                       i, delta[i][0], delta[i][1]));
    end
    $display("hag_tb: warm-up: every lane crosses %0d cycles from the enable's write response, after reset and after a disable", delta[0][0]);
  endtask

  // OUTPUT REGISTER FULL
  // A 200-sample pulse on the holder lane of every partition holds its merge.
  // Every other lane keeps its first record in its output register and loses
  // the next two.
  task automatic drops_behind_holder(int holder, int round);
    longint t;
    int p;
    int l;
    t = cyc + 8;
    for (int c = 0; c < NCH; c++) begin
      p = c / LANES;
      l = c % LANES;
      if (l == holder) begin
        pulse(c, t + p, 200, 300);
      end else begin
        pulse(c, t + 10 + 8 * p + l, 1, 300);
        pulse(c, t + 60 + 8 * p + l, 2, 300);
        pulse(c, t + 110 + 8 * p + l, 1, 300);
        m_keep[c] = 1;
        m_lose[c] = 2;
      end
    end
    wait_cycles(260);
    drain(4000, 100);
    for (int q = 0; q < NUM_PART; q++)
      reg_expect(part_addr(q, P_CH_DROPS), 32'(2 * round * (part_lanes(q) - 1)), "CH_DROPS behind a long pulse");
  endtask

  task automatic run_channel();
    longint t;
    logic [30:0] chans;

    start_run(48'h0000_0D00_0000, 60000);
    ped[4] = 20;

    // WARM-UP AFTER RESET AND AFTER A DISABLE
    wait_cycles(300);
    check_warmup();
    wait_cycles(200);

    reg_write(A_CTRL, 32'h11F);
    // every lane index has a shift of 0 or 1 in some partition, and every
    // shift from 0 to 7 is used
    reg_write(lane_addr(1, L_BASELINE), 32'd2);
    reg_write(lane_addr(2, L_BASELINE), 32'd5);
    reg_write(lane_addr(3, L_BASELINE), 32'd0);
    reg_write(lane_addr(4, L_BASELINE), 32'd7);
    reg_write(lane_addr(5, L_BASELINE), 32'd0);
    reg_write(lane_addr(6, L_BASELINE), 32'd1);
    reg_write(lane_addr(7, L_BASELINE), 32'd0);
    reg_write(lane_addr(8, L_BASELINE), 32'd0);
    reg_write(lane_addr(9, L_BASELINE), 32'd1);
    reg_write(lane_addr(10, L_BASELINE), 32'd1);
    reg_write(lane_addr(11, L_BASELINE), 32'd3);
    reg_write(lane_addr(12, L_BASELINE), 32'd0);
    reg_write(lane_addr(13, L_BASELINE), 32'd6);
    reg_write(lane_addr(3, L_WEIGHT_LO), 32'h81FF_0A7F);
    reg_write(lane_addr(3, L_WEIGHT_HI), 32'h0102_F680);
    reg_write(lane_addr(17, L_WEIGHT_LO), 32'h7F7F_7F7F);
    reg_write(lane_addr(17, L_WEIGHT_HI), 32'h7F7F_7F7F);
    reg_write(lane_addr(26, L_WEIGHT_LO), 32'h8080_8080);
    reg_write(lane_addr(26, L_WEIGHT_HI), 32'h8080_8080);
    reg_write(lane_addr(20, L_THRESHOLD), 32'd3);
    reg_write(lane_addr(21, L_THRESHOLD), 32'd1023);
    reg_write(lane_addr(12, L_THRESHOLD), 32'd200);
    chans = 31'h0000_7FFF;
    chans[17] = 1'b1;
    chans[20] = 1'b1;
    chans[21] = 1'b1;
    chans[26] = 1'b1;
    set_enables(chans);
    wait_cycles(1200);
    for (int c = 3; c <= 14; c++) check_baseline_field(c);

    // PULSES OF EVERY SHAPE
    random_pulses(31'h0000_7FFF & chans, 60, 20, 30, 10, 700);

    // TIME OVER THRESHOLD AT ITS LIMIT
    t = cyc + 8;
    pulse(11, t, 300, 200);
    pulse(20, t + 1, 255, 150);
    pulse(12, t, 254, 400);
    pulse(13, t, 256, 150);
    pulse(1, t + 2, 300, 250);
    pulse(6, t + 2, 255, 200);
    wait_cycles(340);

    // CHARGE SATURATION
    t = cyc + 8;
    pulse(17, t, 6, 900);
    pulse(26, t + 1, 6, 900);
    pulse(3, t + 2, 8, 950);
    pulse(21, t + 3, 6, 900);
    wait_cycles(60);

    // DEAD TIME
    t = cyc + 8;
    pulse(0, t, 1, 300);
    pulse(0, t + TAPS, 1, 300);
    t = t + 3 * TAPS;
    pulse(0, t, 1, 300);
    for (int i = 2; i <= TAPS; i++) put_sample(0, t + i, ped[0] + 300);
    t = t + 4 * TAPS;
    pulse(0, t, TAPS + 3, 300);
    pulse(0, t + TAPS + 4, 2, 300);
    t = t + 6 * TAPS;
    pulse(6, t, 1, 300);
    for (int i = 2; i <= TAPS; i++) put_sample(6, t + i, ped[6] + 300);
    wait_cycles(100);
    drain(4000, 100);

    // DISABLE IN MID-PULSE
    disable_mid_pulse(chans, 9, 8);
    disable_mid_pulse(chans, 2, 1);

    // DISABLE AND ENABLE IN QUICK SUCCESSION
    reg_write(part_addr(0, P_CH_ENABLE), 32'(chans[7:0]) & ~32'h20);
    reg_write(part_addr(0, P_CH_ENABLE), 32'(chans[7:0]));
    wait_cycles(60);
    pulse(5, cyc + 8, 2, 300);
    wait_cycles(40);

    // PEDESTAL STEP DURING A PULSE
    // Channel 14 steps up by 200 in mid-pulse: one saturated record, then the
    // restorer follows and the channel re-arms on the new pedestal.
    t = cyc + 8;
    for (int i = 0; i < 700; i++) put_sample(14, t + i, ped[14] + 200);
    for (int i = 700; i < 1300; i++) put_sample(14, t + i, ped[14] + 150);
    for (int i = 1300; i < 1303; i++) put_sample(14, t + i, ped[14] + 450);
    for (int i = 1303; i < 1900; i++) put_sample(14, t + i, ped[14] + 150);
    pulse(7, t + 400, 2, 300);
    wait_cycles(2200);
    pulse(14, cyc + 8, 2, 300);
    wait_cycles(40);
    check_baseline_field(14);
    drain(4000, 100);
    if (m_records[11] < 1 || m_records[14] < 2) fail("channel: the long pulses produced no record in the reference");
    expect_counters_zero();

    // EVERY LANE
    // All channels at the default threshold, so that every lane of every
    // partition meets the cases below.
    reg_write(lane_addr(12, L_THRESHOLD), 32'd32);
    reg_write(lane_addr(20, L_THRESHOLD), 32'd32);
    reg_write(lane_addr(21, L_THRESHOLD), 32'd32);
    set_enables(ALL_CH);
    wait_cycles(100);

    // Crossings exactly TAPS apart, then a pulse that saturates, on every lane
    t = cyc + 8;
    for (int c = 0; c < NCH; c++) begin
      pulse(c, t + 4 * c, 1, 300);
      pulse(c, t + 4 * c + TAPS, 1, 300);
    end
    wait_cycles(4 * NCH + 40);
    t = cyc + 8;
    for (int c = 0; c < NCH; c++) pulse(c, t + c / LANES, 300, 250);
    wait_cycles(340);
    drain(4000, 100);
    expect_counters_zero();

    // Output register full, with two holder lanes in turn
    drops_behind_holder(3, 1);
    drops_behind_holder(4, 2);

    // LOWER BOUND OF A NEW CROSSING
    // Lane y holds the merge until its record leaves at a + 14. Lane x has a
    // record waiting, popped at a + 15, and completes its next one in that
    // same cycle. Lane z crosses at a + 13 and must report that crossing at
    // a + 15, or the pop slips and x loses its second record.
    for (int z = 0; z < LANES; z++) begin
      t = cyc + 8;
      for (int p = 0; p < NUM_PART; p++) begin
        int n;
        longint a;
        n = part_lanes(p);
        a = t + 20 * p;
        pulse(LANES * p + (z + 1) % n, a, 12, 300);
        pulse(LANES * p + (z + 2) % n, a + 3, 1, 300);
        pulse(LANES * p + (z + 2) % n, a + 11, 1, 300);
        pulse(LANES * p + z % n, a + 13, 1, 300);
      end
      wait_cycles(120);
    end
    drain(4000, 100);
    for (int p = 0; p < NUM_PART; p++)
      reg_expect(part_addr(p, P_CH_DROPS), 32'(4 * (part_lanes(p) - 1)), "CH_DROPS after the lower bound cases");

    // ODD DROP COUNT
    // Every count checked so far is even, which hides a counter bit that
    // toggles on each drop. One lane of partition 0 now loses a single record.
    t = cyc + 8;
    pulse(3, t, 200, 300);
    pulse(5, t + 15, 1, 300);
    pulse(5, t + 65, 1, 300);
    m_keep[5] = 1;
    m_lose[5] = 1;
    wait_cycles(260);
    drain(4000, 100);
    for (int p = 0; p < NUM_PART; p++)
      reg_expect(part_addr(p, P_CH_DROPS), 32'(4 * (part_lanes(p) - 1) + (p == 0)), "CH_DROPS after a single drop");

    // RESTORER LOW BITS
    // Shift 0 first brings every accumulator to its pedestal exactly, so the
    // shift writes that follow change nothing by their timing. A step of one
    // count then leaves the accumulator a fraction short of the new pedestal
    // at each of the shifts 1 to 3.
    for (int c = 0; c < NCH; c++) reg_write(lane_addr(c, L_BASELINE), 32'd0);
    wait_cycles(20);
    for (int s = 1; s <= 3; s++) begin
      for (int c = 0; c < NCH; c++) reg_write(lane_addr(c, L_BASELINE), 32'(s));
      wait_cycles(20);
      for (int c = 0; c < NCH; c++) ped[c] = ped[c] + 1;
      wait_cycles(150);
      for (int c = 0; c < NCH; c++) check_baseline_field(c);
    end
    report_rings("channel");
  endtask

  // SLICES
  task automatic run_slices();
    longint t;
    int value;

    start_run(48'h0000_0E00_0000, 30000);
    reg_write(A_CTRL, 32'h11F);
    set_enables(31'h0101_01FF);
    wait_cycles(400);

    // QUIET TIME
    t = cyc + 10;
    strobe(t, 1'b0);
    strobe(t + 50, 1'b0);
    pulse(0, t + 100, 2, 300);
    pulse(1, t + 150, 1, 300);
    strobe(t + 150, 1'b0);
    pulse(8, t + 200, 1, 300);
    strobe(t + 201, 1'b0);
    strobe(t + 249, 1'b0);
    pulse(16, t + 250, 1, 300);
    for (int i = 0; i < 4; i++) strobe(t + 300 + i, 1'b0);
    pulse(24, t + 302, 3, 300);
    wait_cycles(400);
    drain(3000, 100);

    // STROBES BEHIND A BACKLOG
    // Channel 8 holds the merge frontier at its crossing for 220 cycles while
    // partition 0 fills its FIFO. Four strobes wait in the slice queue and the
    // next two find it full.
    t = cyc + 10;
    pulse(8, t, 220, 300);
    for (int l = 0; l < LANES; l++)
      for (longint s = t + 1 + l; s < t + 200; s += 9) pulse(l, s, 1, 200 + 10 * l);
    for (longint s = t + 9; s < t + 200; s += 18) pulse(16, s, 1, 300);
    strobe(t + 30, 1'b0);
    strobe(t + 60, 1'b0);
    strobe(t + 90, 1'b0);
    strobe(t + 120, 1'b0);
    strobe(t + 150, 1'b1);
    strobe(t + 180, 1'b1);
    wait_cycles(200);
    read_value(part_addr(0, P_STATUS), value);
    $display("hag_tb: partition 0 FIFO level %0d behind the held frontier", value & 'h3FF);
    if ((value & 'h3FF) < 100) fail("slices: no backlog built up in partition 0");
    wait_cycles(100);
    drain(4000, 100);
    reg_expect(A_SLICE_DROPS, 32'd2, "SLICE_DROPS");

    // STROBES UNDER STEADY LOAD
    auto_gap_min = 20;
    auto_gap_max = 30;
    auto_start(31'h0101_01FF);
    for (int i = 0; i < 20; i++) strobe(cyc + 20 + 97 * i, 1'b0);
    wait_cycles(2000);
    auto_stop();
    drain(4000, 100);
    reg_expect(A_SLICE_DROPS, 32'd2, "SLICE_DROPS");

    // HIT JUST AHEAD OF A STROBE
    // A crossing one or two cycles before a strobe must leave the merge ahead
    // of the slice. Each partition does this at all sixteen phases of the low
    // time bits, because its lower bound in the crossing cycle holds the slice.
    for (int p = 0; p < NUM_PART; p++) begin
      for (int k = 0; k < 32; k++) begin
        t = cyc + 10;
        pulse(LANES * p, t, 1, 300);
        strobe(t + 1 + k / 16, 1'b0);
        wait_cycles(33);
      end
    end
    drain(4000, 100);
    reg_expect(A_SLICE_DROPS, 32'd2, "SLICE_DROPS");
    report_rings("slices");

    packed_overrun();
  endtask

  // PACKED RING OVERRUN
  // A strobe in every cycle fills the packed ring with SLICE words while the
  // readout is stalled, then a consumer with random ready keeps it overrun.
  // SLICE words are never discarded after a loss, so every filler is a slot
  // that fell, and each of those stands for a word counted in RING_LOST.
  task automatic packed_overrun();
    longint strobes;
    int drops_before;
    int drops_after;
    int lost;
    int words;
    int fillers;
    int run;
    int longest;
    int late_fillers;
    longint start;
    logic [63:0] w;
    logic [47:0] last;

    drain(3000, 100);
    reg_write(A_CTRL, 32'h110);
    read_value(A_SLICE_DROPS, drops_before);
    cmp_exact[PACKED_RING_ID] = 1'b0;
    rx_head[PACKED_RING_ID] = rx_tail[PACKED_RING_ID];
    ro_mode = 0;
    strobes = strobe_count;
    auto_slice_every = 1;
    wait_cycles(2300);
    ro_mode = 2;
    ro_pct = 60;
    wait_cycles(2000);

    // One stall in the middle of a full burst, then no more writes. The slot
    // after the words already fetched falls during the stall, and the burst
    // must go on from the oldest word still held, with no further filler.
    ro_mode = 1;
    wait_cycles(40);
    start = cyc;
    while (!(rx_ring == PACKED_RING_ID && rx_left == BURST_MAX / 2 && rx_data_seen)) begin
      if (cyc - start > 400) fail("packed overrun: no full burst of the packed ring");
      @(negedge clk_i);
    end
    ro_mode = 0;
    wait_cycles(40);
    auto_slice_every = 0;
    wait_cycles(40);
    late_fillers = rx_fillers[PACKED_RING_ID];
    ro_mode = 1;
    drain_lossy(6000, 200);
    late_fillers = rx_fillers[PACKED_RING_ID] - late_fillers;
    if (late_fillers != 1)
      fail($sformatf("packed overrun: %0d fillers after a stall inside a burst with the writer stopped, expected 1", late_fillers));
    strobe(cyc + 4, 1'b0);
    wait_cycles(40);
    strobes = strobe_count - strobes;
    drain_lossy(3000, 200);
    read_value(A_SLICE_DROPS, drops_after);
    read_value(A_RING_LOST + 12'(4 * PACKED_RING_ID), lost);

    words = 0;
    fillers = 0;
    run = 0;
    longest = 0;
    last = '0;
    for (int i = rx_head[PACKED_RING_ID]; i < rx_tail[PACKED_RING_ID]; i++) begin
      w = rx_mem[PACKED_RING_ID][i];
      if (w == FILLER) begin
        fillers++;
        run++;
        if (run > longest) longest = run;
        continue;
      end
      run = 0;
      if (w[63:60] != PK_SLICE || w[59:48] != 0) fail($sformatf("packed overrun: word %0d is %s, expected a SLICE", i, word_text(PACKED_RING_ID, w)));
      if (words > 0 && w[47:0] <= last) fail($sformatf("packed overrun: SLICE %h after SLICE %h", w[47:0], last));
      last = w[47:0];
      words++;
    end
    $display("hag_tb: packed overrun: %0d strobes, %0d slices dropped, %0d SLICE words, %0d fillers (at most %0d in a row), RING_LOST %0d",
             strobes, drops_after - drops_before, words, fillers, longest, lost);
    if (lost == 0 || fillers == 0) fail("packed overrun: the packed ring lost no word inside a burst");
    if (longint'(words + lost) != strobes - (drops_after - drops_before))
      fail($sformatf("packed overrun: %0d words delivered and %0d lost for %0d written", words, lost, strobes - longint'(drops_after - drops_before)));
    if (fillers > lost) fail($sformatf("packed overrun: %0d fillers for %0d lost words", fillers, lost));
    if (rx_hdr_lost[PACKED_RING_ID] != lost)
      fail($sformatf("packed overrun: headers report %0d lost words, RING_LOST %0d", rx_hdr_lost[PACKED_RING_ID], lost));
  endtask

  // OVERFLOW
  // The holder channel holds its partition's watermark while every lane of
  // the heavy partition fires, so that the heavy partition builds a backlog
  // behind the merge. Its lanes cross in eight of every nine cycles, and the
  // light partitions in the ninth, so that no two partitions share a time
  // stamp.
  task automatic backlog_in(int heavy, int holder, int length);
    longint t;
    int k;
    t = cyc + 10;
    pulse(holder, t, length, 300);
    for (int l = 0; l < part_lanes(heavy); l++)
      for (longint s = t + 1 + l; s < t + length - 10; s += 9) pulse(LANES * heavy + l, s, 1, 300);
    k = 0;
    for (int p = 0; p < NUM_PART; p++) begin
      if (p == heavy || p == holder / LANES) continue;
      for (longint s = t + 9 * (k + 1); s < t + length; s += 27) pulse(LANES * p, s, 1, 300);
      k++;
    end
  endtask

  task automatic backlog(int length);
    backlog_in(0, 8, length);
  endtask

  task automatic run_overflow();
    int value;
    int level;
    int drops;
    int skipped;
    int index;
    int offsets [$];
    int written;
    int found;
    int lost;
    bit seen_top;
    logic [127:0] item;

    start_run(48'h0000_0F00_0000, 40000);
    reg_write(A_CTRL, 32'h11F);
    reg_write(A_THR_HIGH, 32'd1023);
    reg_write(A_THR_PERIOD, 32'd0);
    set_enables(31'h0101_01FF);
    wait_cycles(400);

    // LIGHT PARTITION BESIDE A BACKLOG
    backlog(250);
    wait_cycles(230);
    read_value(part_addr(0, P_STATUS), value);
    level = value & 'h3FF;
    $display("hag_tb: partition 0 FIFO level %0d with DROP_MARK 448", level);
    if (level < 150) fail("overflow: no backlog built up in partition 0");
    wait_cycles(100);
    drain(4000, 100);
    expect_counters_zero();
    report_rings("below DROP_MARK");

    // Every other partition takes its turn as the heavy one
    set_enables(ALL_CH);
    wait_cycles(100);
    for (int p = 1; p < NUM_PART; p++) begin
      backlog_in(p, LANES * ((p + 1) % NUM_PART), 250);
      wait_cycles(230);
      read_value(part_addr(p, P_STATUS), value);
      $display("hag_tb: partition %0d FIFO level %0d", p, value & 'h3FF);
      if ((value & 'h3FF) < 150) fail($sformatf("overflow: no backlog built up in partition %0d", p));
      wait_cycles(100);
      drain(4000, 100);
    end
    expect_counters_zero();
    set_enables(31'h0101_01FF);
    wait_cycles(100);

    // MERGE QUEUE DROPS
    // The packed ring is checked item by item: only partition 0 copies may be
    // missing, and GAP words and MERGE_DROPS must count them.
    reg_write(A_DROP_MARK, 32'd40);
    collect_items = 1'b1;
    cmp_exact[PACKED_RING_ID] = 1'b0;
    backlog(250);
    wait_cycles(350);
    drain(4000, 100);
    decode_packed(1'b1);
    read_value(A_MERGE_DROPS, drops);
    index = 0;
    skipped = 0;
    foreach (dec_items[i]) begin
      while (index < exp_items.size() && exp_items[index] != dec_items[i]) begin
        item = exp_items[index];
        if (item[73:72] != ITEM_HIT || int'(item[79:74]) - 1 >= LANES)
          fail($sformatf("overflow: packed stream lacks an item of channel %0d at %h", int'(item[79:74]) - 1, item[127:80]));
        skipped++;
        index++;
      end
      if (index >= exp_items.size()) fail($sformatf("overflow: packed item %0d is not in the reference", i));
      index++;
    end
    while (index < exp_items.size()) begin
      item = exp_items[index];
      if (item[73:72] != ITEM_HIT || int'(item[79:74]) - 1 >= LANES) fail("overflow: packed stream ends early");
      skipped++;
      index++;
    end
    $display("hag_tb: %0d partition 0 copies missing, GAP words count %0d, MERGE_DROPS[0] %0d", skipped, dec_gap_count, drops);
    if (skipped == 0) fail("overflow: no merge copy was dropped below a DROP_MARK of 40");
    if (drops != skipped || dec_gap_count != skipped || dec_gap_parts != 1)
      fail($sformatf("overflow: dropped copies %0d, MERGE_DROPS %0d, GAP count %0d parts %b", skipped, drops, dec_gap_count, dec_gap_parts));
    for (int p = 1; p < NUM_PART; p++) reg_expect(A_MERGE_DROPS + 12'(4 * p), 32'h0, "MERGE_DROPS");
    rx_head[PACKED_RING_ID] = rx_tail[PACKED_RING_ID];
    exp_items.delete();
    collect_items = 1'b0;
    cmp_exact[PACKED_RING_ID] = 1'b1;
    pk_has_base = dec_has_base;
    pk_base = dec_base;
    pk_since = dec_since;
    reg_write(A_DROP_MARK, 32'd448);

    // THROTTLE
    // The pulses stand far above any threshold plus offset, so the records
    // do not depend on the offset that the throttle applies.
    reg_write(A_THR_HIGH, 32'd100);
    reg_write(A_THR_LOW, 32'd20);
    reg_write(A_THR_CTRL, 32'd40);
    reg_write(A_THR_PERIOD, 32'd64);
    backlog(250);
    seen_top = 1'b0;
    for (int i = 0; i < 100; i++) begin
      read_value(A_THR_OFFSET, value);
      if (offsets.size() == 0 || offsets[$] != value) offsets.push_back(value);
      if (value != 0 && value != 23 && value != 40 && value != 63)
        fail($sformatf("THR_OFFSET[0] reads %0d, not a step of 40 saturated at 0 and 63", value));
      if (value == 63) seen_top = 1'b1;
      if (seen_top && value == 0) break;
      if (i % 8 == 0) for (int p = 1; p < NUM_PART; p++) reg_expect(A_THR_OFFSET + 12'(4 * p), 32'h0, "THR_OFFSET of a quiet partition");
      wait_cycles(16);
    end
    $display("hag_tb: THR_OFFSET[0] took the values %p", offsets);
    if (!seen_top) fail("overflow: THR_OFFSET[0] never reached 63");
    if (value != 0) fail($sformatf("overflow: THR_OFFSET[0] stays at %0d after the backlog drained", value));
    drain(4000, 100);
    report_rings("throttle");

    // RING OVERWRITE, THEN THE PACKED RING ALONE
    reg_write(A_THR_CTRL, 32'h104);
    reg_write(A_THR_HIGH, 32'd1023);
    cmp_exact[0] = 1'b0;
    ro_mode = 0;
    auto_gap_min = 10;
    auto_gap_max = 14;
    auto_len_max = 1;
    auto_height_min = 250;
    auto_height_max = 400;
    auto_start(31'h0000_00FF);
    wait_cycles(1500);
    auto_stop();
    do begin
      wait_cycles(50);
      read_value(part_addr(0, P_STATUS), level);
    end while ((level & 'h3FF) != 0);
    wait_cycles(50);
    read_value(A_THR_OFFSET, value);
    $display("hag_tb: THR_OFFSET[0] %0d after raw ring 0 overwrote words", value);
    if (value == 0) fail("overflow: ring overwrites with THR_CTRL.ring set did not raise THR_OFFSET[0]");
    request_checkpoint();
    written = exp_tail[0] - exp_head[0];
    reg_write(A_CTRL, 32'h110);
    ro_mode = 1;
    auto_start(31'h0000_00FF);
    wait_cycles(600);
    auto_stop();
    wait_cycles(100);
    drain(6000, 200);
    report_rings("packed ring alone");

    reg_write(A_CTRL, 32'h11F);
    drain_lossy(3000, 200);
    pulse(0, cyc + 4, 1, 300);
    wait_cycles(40);
    request_checkpoint();
    written++;
    drain_lossy(3000, 200);
    found = check_raw_lossy(0);
    read_value(A_RING_LOST, lost);
    $display("hag_tb: ring 0: %0d records written, %0d delivered, %0d fillers, RING_LOST %0d, lost in headers %0d",
             written, found, rx_fillers[0], lost, rx_hdr_lost[0]);
    if (lost == 0) fail("overflow: RING_LOST[0] did not count the overwritten words");
    if (found + lost != written) fail("overflow: delivered and lost words of ring 0 do not add up to the written ones");
    if (rx_hdr_lost[0] != lost) fail("overflow: header lost counts do not add up to RING_LOST[0]");

    drop_saturation();
  endtask

  // DROP COUNTER SATURATION
  // Every lane of partition 0 crosses once in eight cycles, twice what the
  // partition can send, so its FIFO stays full and its records reach the
  // merge about a thousand cycles late. Partitions 1 to 3 each send a record
  // every two cycles, the fastest a partition can. Their copies are newer
  // than every partition 0 record still to come, so their merge queues stay
  // full, and with DROP_MARK at 0 nearly every copy is dropped. Each
  // MERGE_DROPS counter then needs about 132,000 cycles to saturate.
  localparam int DROPS_MAX = 65535;
  localparam int DROPS_POLL = 2000;
  localparam longint DROPS_LIMIT = 140000;

  task automatic drop_saturation();
    int value;
    int previous [NUM_PART];
    longint read_at [NUM_PART];
    longint start;
    longint elapsed;
    bit saturated;

    reset_both(20);
    watchdog_cycles = cyc + DROPS_LIMIT + 10000;
    time_limit_ms = 2 + int'((real'(watchdog_cycles) * period_ns) / 1.0e6);
    reg_write(A_CTRL, 32'h100);
    reg_write(A_THR_PERIOD, 32'd0);
    reg_write(A_DROP_MARK, 32'd0);
    set_enables(31'h0F0F_0FFF);
    wait_cycles(50);

    // FIXED PHASES
    auto_gap_min = 8;
    auto_gap_max = 8;
    auto_len_max = 1;
    auto_height_min = 250;
    auto_height_max = 400;
    auto_exclusive = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      auto_next[l] = cyc + 10 + l;
      auto_on[l] = 1'b1;
    end
    for (int p = 1; p < NUM_PART; p++) begin
      for (int l = 0; l < 4; l++) begin
        auto_next[LANES * p + l] = cyc + 10 + 2 * l;
        auto_on[LANES * p + l] = 1'b1;
      end
    end

    // POLLING
    // A counter never falls, rises by at most one every two cycles, and
    // below its limit keeps rising at about that rate while copies drop.
    start = cyc;
    for (int p = 1; p < NUM_PART; p++) begin
      previous[p] = 0;
      read_at[p] = cyc;
    end
    do begin
      wait_cycles(DROPS_POLL);
      pend_items.delete();
      saturated = 1'b1;
      for (int p = 1; p < NUM_PART; p++) begin
        read_value(A_MERGE_DROPS + 12'(4 * p), value);
        elapsed = cyc - read_at[p];
        if (value < previous[p])
          fail($sformatf("MERGE_DROPS[%0d] fell from %0d to %0d", p, previous[p], value));
        if (value - previous[p] > elapsed / 2 + 1)
          fail($sformatf("MERGE_DROPS[%0d] rose by %0d in %0d cycles, faster than one copy every two cycles", p, value - previous[p], elapsed));
        if (value != DROPS_MAX && cyc - start > 2 * DROPS_POLL && value - previous[p] < elapsed / 4)
          fail($sformatf("MERGE_DROPS[%0d] rose by only %0d in %0d cycles, to %0d, while its copies still drop", p, value - previous[p], elapsed, value));
        if (value != DROPS_MAX) saturated = 1'b0;
        previous[p] = value;
        read_at[p] = cyc;
      end
      if (!saturated && cyc - start > DROPS_LIMIT)
        fail($sformatf("MERGE_DROPS of partitions 1 to 3 still at %0d %0d %0d after %0d cycles", previous[1], previous[2], previous[3], cyc - start));
    end while (!saturated);
    $display("hag_tb: MERGE_DROPS of partitions 1 to 3 saturated at %0d after %0d cycles", DROPS_MAX, cyc - start);

    // Copies keep dropping, and the counters stay at their limit.
    wait_cycles(DROPS_POLL);
    for (int p = 1; p < NUM_PART; p++) reg_expect(A_MERGE_DROPS + 12'(4 * p), 32'(DROPS_MAX), "saturated MERGE_DROPS");
    auto_stop();
    pend_items.delete();
  endtask

  // MODEL CASE
  // Line 0 goes on adc_i at a fixed cycle, chosen so that the register
  // writes are done well before it, and time_i is started to meet the case
  // time there.
  localparam longint CASE_L0 = 3600;

  task automatic case_cycle_drive();
    longint line;
    line = cyc - case_l0;
    if (line < 0) begin
      adc_i = '0;
      time_slice_i = 1'b0;
    end else begin
      adc_i = case_adc[line < case_lines ? line : case_lines - 1];
      time_slice_i = (line < case_lines) ? case_slice_at[line] : 1'b0;
    end
  endtask

  task automatic run_model();
    int n_cfg;
    int n_slice;
    int n_expect;
    int ring;

    // Entries that no file line fills keep an all-ones value that no line can
    // hold, since address 0xFFF, ring 15 and a strobe at line 2**32-1 do not
    // exist, and no case drives every channel at 1023 in one cycle.
    for (int i = 0; i < 1024; i++) case_cfg[i] = '1;
    for (int i = 0; i < CASE_LINES; i++) begin
      case_adc[i] = '1;
      case_slice_at[i] = 1'b0;
    end
    for (int i = 0; i < 256; i++) case_slice[i] = '1;
    for (int i = 0; i < 16384; i++) case_expect[i] = '1;
    case_time[0] = '1;
    $readmemh("tests/cases/model_cfg.hex", case_cfg);
    $readmemh("tests/cases/model_time.hex", case_time);
    $readmemh("tests/cases/model_adc.hex", case_adc);
    $readmemh("tests/cases/model_slice.hex", case_slice);
    $readmemh("tests/cases/model_expect.hex", case_expect);
    n_cfg = 0;
    while (n_cfg < 1024 && case_cfg[n_cfg] != '1) n_cfg++;
    case_lines = 0;
    while (case_lines < CASE_LINES && case_adc[case_lines] != '1) case_lines++;
    n_slice = 0;
    while (n_slice < 256 && case_slice[n_slice] != '1) n_slice++;
    n_expect = 0;
    while (n_expect < 16384 && case_expect[n_expect] != '1) n_expect++;
    if (case_time[0] == '1 || n_cfg == 0 || case_lines == 0 || n_expect == 0)
      fail("model: case files in tests/cases are missing or empty");
    for (int i = 0; i < n_slice; i++) begin
      if (case_slice[i] >= CASE_LINES) fail("model: slice line out of range");
      case_slice_at[case_slice[i]] = 1'b1;
    end
    $display("hag_tb: model case: %0d register writes, %0d lines, %0d strobes, %0d expected words", n_cfg, case_lines, n_slice, n_expect);

    case_l0 = CASE_L0;
    for (int c = 0; c < NCH; c++) ped[c] = 0;
    start_run(case_time[0] - 48'(CASE_L0), 40000);
    for (int i = 0; i < n_cfg; i++) begin
      logic [11:0] a;
      logic [31:0] d;
      logic [1:0] resp;
      a = case_cfg[i][43:32];
      d = case_cfg[i][31:0];
      axi_write(a, d, 4'hF, resp);
      if (resp !== OKAY) fail($sformatf("model: case write %0d to %h answered %b", i, a, resp));
    end
    $display("hag_tb: model case: register writes done at cycle %0d, line 0 at cycle %0d", cyc, case_l0);
    if (cyc >= case_l0 - 2) fail("model: register writes ran past the cycle of line 0");
    for (int r = 0; r < RINGS; r++) begin
      exp_head[r] = 0;
      exp_tail[r] = 0;
    end
    for (int i = 0; i < n_expect; i++) begin
      ring = int'(case_expect[i][67:64]);
      if (ring >= RINGS) fail("model: ring number out of range in the expected words");
      exp_push(ring, case_expect[i][63:0]);
    end
    case_on = 1'b1;
    while (cyc < case_l0 + case_lines) @(negedge clk_i);
    drain(4000, 200);
    case_on = 1'b0;
    report_rings("model case");
  endtask
