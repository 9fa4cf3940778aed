--- a/tb/hag_tb_tests.svh
+++ b/tb/hag_tb_tests.svh
@@ -9,6 +9,7 @@
   localparam logic [11:0] A_THR_CTRL = 12'h01C;
   localparam logic [11:0] A_DROP_MARK = 12'h020;
   localparam logic [11:0] A_SLICE_DROPS = 12'h024;
+  localparam logic [11:0] A_COINC_COUNT = 12'h028;
   localparam logic [11:0] A_MERGE_DROPS = 12'h030;
   localparam logic [11:0] A_RING_LOST = 12'h040;
   localparam logic [11:0] A_THR_OFFSET = 12'h060;
@@ -196,11 +197,11 @@
   endtask
 
   // Reset values of the top registers, address then value.
-  localparam int TOP_DEFAULTS = 11;
+  localparam int TOP_DEFAULTS = 12;
   localparam logic [43:0] TOP_DEFAULT [TOP_DEFAULTS] = '{
-    {A_ID, 32'h4841_4701}, {A_CTRL, 32'h0}, {A_STATUS, 32'hF}, {A_WINDOW, 32'd16},
+    {A_ID, 32'h4841_4702}, {A_CTRL, 32'h0}, {A_STATUS, 32'hF}, {A_WINDOW, 32'd16},
     {A_THR_HIGH, 32'd384}, {A_THR_LOW, 32'd128}, {A_THR_PERIOD, 32'd1024}, {A_THR_CTRL, 32'd4},
-    {A_DROP_MARK, 32'd448}, {A_PERF_CTRL, 32'd0}, {A_SLICE_DROPS, 32'd0}};
+    {A_DROP_MARK, 32'd448}, {A_PERF_CTRL, 32'd0}, {A_SLICE_DROPS, 32'd0}, {A_COINC_COUNT, 32'd0}};
 
   task automatic check_defaults(bit full);
     logic [31:0] d;
@@ -449,7 +450,7 @@
     for (int i = 0; i < 12; i++) begin
       for (int c = 1; c < NCH; c += 3) pulse(c, cyc + 10 + $urandom_range(100), 3, 300);
       wait_cycles(200);
-      reg_expect(A_ID, 32'h4841_4701, "ID");
+      reg_expect(A_ID, 32'h4841_4702, "ID");
       reg_expect(A_STATUS, 32'hF, "STATUS");
       reg_expect(part_addr(i % NUM_PART, P_STATUS), 32'h0001_0000, "PART_STATUS");
       reg_write(A_WINDOW, 32'(100 + i));
@@ -636,6 +637,9 @@
     logic [1:0] bresp;
     logic [1:0] rresp;
     bit aborted;
+    int value;
+    int base;
+    int first_cycles;
 
     start_run(48'h0000_0900_0000, 40000);
 
@@ -735,6 +739,48 @@
       fail($sformatf("first access after the AXI reset: write %b, read %b data %h", bresp, rresp, d));
     reg_expect(A_THR_HIGH, 32'd200, "THR_HIGH");
 
+    // CORE RESET WHILE COUNTING
+    // Every PMT a neighbour of every other, so that most hits count. The
+    // first access after the reset is offered at the first axi_clk edge, and
+    // it must wait for the partitions and take longer than a plain read.
+    traffic_setup();
+    reg_write(A_WINDOW, 32'd64);
+    for (int i = 0; i < NCH; i++) reg_write(A_NEIGHBOUR + 12'(4 * i), 32'h7FFF_FFFF);
+    reg_write(A_PERF_CTRL, 32'h1);
+    wait_cycles(400);
+    auto_start(31'h4100_C131);
+    wait_cycles(300 + $urandom_range(200));
+    read_value(A_COINC_COUNT, value);
+    if (value == 0) fail("resets: COINC_COUNT still 0 in mid-traffic");
+    core_reset_pulse(CORE_RESET_CYCLES, 1'b0);
+    axi_skip_tick = 1'b1;
+    axi_read(A_COINC_COUNT, d, rresp);
+    first_cycles = axi_last_cycles;
+    if (rresp !== OKAY || d !== 32'h0)
+      fail($sformatf("first read after the core reset: COINC_COUNT %h resp %b, counted %0d before", d, rresp, value));
+    reg_expect(A_PERF_CTRL, 32'h0, "PERF_CTRL after the core reset");
+    reg_expect(A_COINC_COUNT, 32'h0, "COINC_COUNT after the core reset");
+    if (first_cycles <= axi_last_cycles)
+      fail($sformatf("first read after the core reset took %0d cycles, no more than a plain read (%0d)", first_cycles, axi_last_cycles));
+    $display("hag_tb: COINC_COUNT %0d before the core reset, 0 after it in a first read of %0d cycles (plain read %0d)",
+             value, first_cycles, axi_last_cycles);
+
+    // The count stays 0 until run is written again
+    traffic_setup();
+    reg_write(A_WINDOW, 32'd64);
+    for (int i = 0; i < NCH; i++) reg_write(A_NEIGHBOUR + 12'(4 * i), 32'h7FFF_FFFF);
+    wait_cycles(400);
+    random_pulses(31'h4100_C131, 30, 20, 8, 50, 500);
+    drain(4000, 100);
+    if (pk_coinc == 0) fail("resets: no coincidence after the core reset");
+    reg_expect(A_COINC_COUNT, 32'h0, "COINC_COUNT before PERF_CTRL is written");
+    base = pk_coinc;
+    reg_write(A_PERF_CTRL, 32'h1);
+    random_pulses(31'h4100_C131, 30, 20, 8, 50, 500);
+    drain(4000, 100);
+    reg_expect(A_COINC_COUNT, 32'(pk_coinc - base), "COINC_COUNT against the model after the core reset");
+    report_rings("core reset while counting");
+
     // TRAFFIC AFTER EVERYTHING
     traffic_setup();
     wait_cycles(400);
@@ -908,10 +954,11 @@
 
     // READ-ONLY TOP REGISTERS
     begin
-      logic [11:0] ro [8] = '{A_ID, A_STATUS, A_SLICE_DROPS, A_MERGE_DROPS + 12'h4, A_RING_LOST + 12'h10,
-                              A_THR_OFFSET + 12'hC, A_PERF_OFFERED + 12'h14, A_PERF_TAKEN + 12'h8};
-      logic [31:0] val [8] = '{32'h4841_4701, 32'hF, 0, 0, 0, 0, 0, 0};
-      for (int i = 0; i < 8; i++) begin
+      logic [11:0] ro [9] = '{A_ID, A_STATUS, A_SLICE_DROPS, A_COINC_COUNT, A_MERGE_DROPS + 12'h4,
+                              A_RING_LOST + 12'h10, A_THR_OFFSET + 12'hC, A_PERF_OFFERED + 12'h14,
+                              A_PERF_TAKEN + 12'h8};
+      logic [31:0] val [9] = '{32'h4841_4702, 32'hF, 0, 0, 0, 0, 0, 0, 0};
+      for (int i = 0; i < 9; i++) begin
         axi_write(ro[i], 32'hFFFF_FFFF, 4'hF, bresp);
         if (bresp !== OKAY) fail($sformatf("write to read-only %h answered %b", ro[i], bresp));
         reg_expect(ro[i], val[i], "read-only register after a write");
@@ -952,7 +999,7 @@
     end
 
     // UNMAPPED ADDRESSES AND PARTIAL STROBES
-    unmapped = '{12'h028, 12'h02C, 12'h054, 12'h05C, 12'h070, 12'h07C, 12'h0FC, 12'h17C, 12'h184, 12'h19C,
+    unmapped = '{12'h02C, 12'h054, 12'h058, 12'h05C, 12'h070, 12'h07C, 12'h0FC, 12'h17C, 12'h184, 12'h19C,
                  12'h1B8, 12'h1BC, 12'h1D8, 12'h1FC, 12'h200, 12'h47C, 12'h7FC, 12'hC00, 12'hE24, 12'hFFC};
     reg_write(A_WINDOW, 32'h1234);
     foreach (unmapped[i]) begin
@@ -1019,6 +1066,8 @@
 
   task automatic run_coinc();
     int w;
+    int base;
+    int held;
     start_run(48'h0000_0C00_0000, 30000);
     reg_write(A_CTRL, 32'h11F);
     reg_write(A_WINDOW, 32'd5);
@@ -1043,6 +1092,8 @@
     end
     set_enables(ALL_CH);
     wait_cycles(400);
+    reg_write(A_PERF_CTRL, 32'h1);
+    base = 0;
 
     // PAIRS ACROSS THE WINDOW
     for (int dt = 0; dt <= 7; dt++) begin
@@ -1089,18 +1140,50 @@
     end
     drain(4000, 100);
 
+    // COUNT FROM A START BEFORE THE TRAFFIC
+    // A second write of 1 while the count runs must not clear it.
+    reg_expect(A_COINC_COUNT, 32'(pk_coinc - base), "COINC_COUNT against the model");
+    reg_write(A_PERF_CTRL, 32'h1);
+    reg_expect(A_COINC_COUNT, 32'(pk_coinc - base), "COINC_COUNT after PERF_CTRL was written 1 again");
+
     // WIDE WINDOW, EVERY PMT A NEIGHBOUR
     reg_write(A_WINDOW, 32'd40);
     for (int i = 0; i < NCH; i++) reg_write(A_NEIGHBOUR + 12'(4 * i), 32'h7FFF_FFFF);
-    random_pulses(ALL_CH, 150, 4, 4, 100, 900);
-    drain(4000, 100);
+    pulses_with_count_reads(ALL_CH, 150, 4, 4, 100, 900, base);
+
+    // HELD AT THE OUTPUT
+    // Sixteen hits in consecutive cycles from all four partitions, each a
+    // coincidence. The packer takes three cycles for each, so its input
+    // buffer fills and the coincidence unit's output holds each later hit
+    // for two cycles or more. The readout is stalled meanwhile, which does
+    // not reach the merged path, because a full ring overwrites rather than
+    // waits.
+    begin
+      longint t;
+      ro_mode = 0;
+      t = cyc + 8;
+      for (int i = 0; i < 16; i++) pulse(LANES * (i % NUM_PART) + i / NUM_PART, t + i, 1, 300);
+      wait_cycles(150);
+      ro_mode = 1;
+      drain(4000, 100);
+      reg_expect(A_COINC_COUNT, 32'(pk_coinc - base), "COINC_COUNT after a burst held at the coincidence output");
+    end
 
-    // ZERO WINDOW
+    // ZERO WINDOW, COUNT STOPPED
+    reg_write(A_PERF_CTRL, 32'h0);
+    held = pk_coinc - base;
     reg_write(A_WINDOW, 32'd0);
     for (int dt = 0; dt <= 2; dt++) pair(3, 4, dt, 300);
     pair(7, 8, 1, 300);
     random_pulses(ALL_CH, 60, 3, 3, 100, 900);
     drain(4000, 100);
+    if (pk_coinc - base == held) fail("coinc: no coincidence while the count was stopped");
+    reg_expect(A_COINC_COUNT, 32'(held), "COINC_COUNT after PERF_CTRL was written 0");
+
+    // RESTART
+    reg_write(A_PERF_CTRL, 32'h1);
+    reg_expect(A_COINC_COUNT, 32'h0, "COINC_COUNT after PERF_CTRL was written 1 from 0");
+    base = pk_coinc;
 
     // EVERY ENTRY IN THE SUMS
     // Each PMT is hit in turn inside one window with every PMT a neighbour,
@@ -1120,9 +1203,246 @@
       wait_cycles(NCH + 40);
       drain(4000, 100);
     end
+    reg_expect(A_COINC_COUNT, 32'(pk_coinc - base), "COINC_COUNT after the sums");
     report_rings("coinc");
     if (pk_coinc < 50) fail("coinc: too few coincidences to count as a check");
     expect_counters_zero();
+
+    count_start_sweep();
+    count_read_sweep();
+    count_saturation();
+  endtask
+
+  // READS WHILE COUNTING
+  // COINC_COUNT is read back to back during random pulses. No value may be
+  // below the one before, and the count after the drain must still match
+  // the model.
+  task automatic pulses_with_count_reads(logic [30:0] chans, int count, int spacing, int len_max, int height_min,
+                                         int height_max, int base);
+    int values [$];
+    int value;
+    bit busy;
+
+    busy = 1'b1;
+    fork
+      begin
+        random_pulses(chans, count, spacing, len_max, height_min, height_max);
+        busy = 1'b0;
+      end
+      while (busy) begin
+        read_value(A_COINC_COUNT, value);
+        values.push_back(value);
+      end
+    join
+    drain(4000, 100);
+    read_value(A_COINC_COUNT, value);
+    if (value != pk_coinc - base)
+      fail($sformatf("COINC_COUNT reads %0d after reads while counting, the model counts %0d", value, pk_coinc - base));
+    foreach (values[i]) begin
+      if (i > 0 && values[i] < values[i-1])
+        fail($sformatf("COINC_COUNT fell from %0d to %0d while counting", values[i-1], values[i]));
+      if (values[i] > value) fail($sformatf("COINC_COUNT read %0d while counting, above its final %0d", values[i], value));
+    end
+    if (values.size() < 2 || values[0] == values[$]) fail("coinc: no read saw COINC_COUNT change while counting");
+    $display("hag_tb: %0d reads of COINC_COUNT while counting, from %0d to %0d, final %0d",
+             values.size(), values[0], values[$], value);
+  endtask
+
+  // ONE COINCIDENCE
+  // The hit on PMT 12 at cycle at matches the one on PMT 5 gap cycles
+  // before. The strobe ahead of both keeps FULL_TIME words out, so the
+  // packer writes one word for the first hit and three for the second.
+  task automatic coinc_pair_at(longint at, int gap);
+    strobe(at - gap - 20, 1'b0);
+    pulse(5, at - gap, 1, 300);
+    pulse(12, at, 1, 300);
+  endtask
+
+  // START OF THE COUNT
+  // Each trial stops the count, lets one coincidence through and writes
+  // PERF_CTRL.run from 0 to 1, with the hit one cycle later against the
+  // write than in the trial before. The port statistics restart in the same
+  // cycle as the count, so PERF_OFFERED[4] locates the write in each trial.
+  // A hit that leaves the coincidence unit in cycle L reaches the packed
+  // word register four edges later (sums read, sums, packer input, packed
+  // word), so its HIT, COINC_A and COINC_B words are offered in cycles L+4
+  // to L+6. With the write in cycle W, both count only what happens after W.
+  // PERF_OFFERED[4] therefore reads 1, 2 and 3 in the trials with W = L+5,
+  // L+4 and L+3 and 3 after them, and COINC_COUNT must read 0 up to the
+  // trial with W = L, five trials after the first nonzero PERF_OFFERED[4],
+  // and 1 from the next on. The words of the first hit come too early to
+  // be counted.
+  localparam int START_TRIALS = 16;
+  localparam int START_LEAD = 60;
+  localparam int START_WAIT = 80;
+
+  task automatic count_start_sweep();
+    int count [START_TRIALS];
+    int offered [START_TRIALS];
+    int first;
+    int expected;
+
+    reg_write(A_WINDOW, 32'd30);
+    wait_cycles(100);
+    for (int k = 0; k < START_TRIALS; k++) begin
+      reg_write(A_PERF_CTRL, 32'h0);
+      axi_tick();
+      coinc_pair_at(cyc + START_LEAD + k, 20);
+      // an even wait keeps the write at the same axi_clk phase
+      wait_cycles(START_WAIT);
+      reg_write(A_PERF_CTRL, 32'h1);
+      wait_cycles(150);
+      read_value(A_COINC_COUNT, count[k]);
+      read_value(A_PERF_OFFERED + 12'(4 * 4), offered[k]);
+    end
+    drain(4000, 100);
+
+    first = -1;
+    for (int k = 0; k < START_TRIALS; k++) if (first < 0 && offered[k] != 0) first = k;
+    $display("hag_tb: start of the count: COINC_COUNT %p, PERF_OFFERED[4] %p", count, offered);
+    if (first < 1 || first + 8 > START_TRIALS) fail("coinc: the start trials do not reach both sides of the write");
+    for (int k = 0; k < START_TRIALS; k++) begin
+      expected = k < first ? 0 : (k - first < 2 ? k - first + 1 : 3);
+      if (offered[k] != expected)
+        fail($sformatf("start trial %0d: PERF_OFFERED[4] reads %0d, expected %0d", k, offered[k], expected));
+      expected = (k > first + 5);
+      if (count[k] != expected)
+        fail($sformatf("start trial %0d, %0d after the first packer word counted: COINC_COUNT reads %0d, expected %0d",
+                       k, k - first, count[k], expected));
+    end
+  endtask
+
+  // READ TIMING
+  // Each offset runs the same trial twice, reading COINC_COUNT in one and
+  // PERF_OFFERED[4] in the other, so that both reads are decoded in the
+  // same cycle R against the hit. PERF_OFFERED[4] returns its value in R,
+  // which holds the words offered up to R-1. COINC_COUNT returns the count
+  // of the cycle in which the slave takes the answer. The register file
+  // samples the request at the clk edge after the slave's axi_clk edge, so
+  // the decode edge is an axi_clk edge and the slave takes the answer at
+  // the next one, two cycles later. That count holds the coincidences up to
+  // R+1. The count is started before each trial, and the strobe and first
+  // hit come early enough for their two words to count every time.
+  // PERF_OFFERED[4] therefore reads 5 until it falls to 4, 3 and 2 in the
+  // trials with L = R-6, R-5 and R-4, and COINC_COUNT must read 1 up to
+  // the trial with L = R+1, seven trials after the first fall, and 0 from
+  // the next on.
+  localparam int READ_TRIALS = 18;
+  localparam int READ_LEAD = 130;
+  localparam int READ_WAIT = 152;
+
+  task automatic count_read_sweep();
+    int count [READ_TRIALS];
+    int offered [READ_TRIALS];
+    int first;
+    int expected;
+
+    reg_write(A_WINDOW, 32'd150);
+    for (int k = 0; k < READ_TRIALS; k++) begin
+      for (int pass = 0; pass < 2; pass++) begin
+        reg_write(A_PERF_CTRL, 32'h0);
+        reg_write(A_PERF_CTRL, 32'h1);
+        axi_tick();
+        coinc_pair_at(cyc + READ_LEAD + k, 100);
+        wait_cycles(READ_WAIT);
+        if (pass == 0) read_value(A_COINC_COUNT, count[k]);
+        else read_value(A_PERF_OFFERED + 12'(4 * 4), offered[k]);
+        wait_cycles(100);
+      end
+    end
+    drain(4000, 100);
+
+    first = -1;
+    for (int k = 0; k < READ_TRIALS; k++) if (first < 0 && offered[k] != 5) first = k;
+    $display("hag_tb: reads against the hit: COINC_COUNT %p, PERF_OFFERED[4] %p", count, offered);
+    if (first < 1 || first + 10 > READ_TRIALS) fail("coinc: the read trials do not reach both sides of the hit");
+    for (int k = 0; k < READ_TRIALS; k++) begin
+      expected = k < first ? 5 : (k - first < 2 ? 4 - (k - first) : 2);
+      if (offered[k] != expected)
+        fail($sformatf("read trial %0d: PERF_OFFERED[4] reads %0d, expected %0d", k, offered[k], expected));
+      expected = (k < first + 8);
+      if (count[k] != expected)
+        fail($sformatf("read trial %0d, %0d after the first packer word missed: COINC_COUNT reads %0d, expected %0d",
+                       k, k - first, count[k], expected));
+    end
+  endtask
+
+  // COUNT SATURATION
+  // Five channels cross once in 16 cycles each, at fixed phases, with every
+  // PMT a neighbour of every other and the window at its largest, so every
+  // hit after the first is a coincidence. At 5 in 16 cycles the hits stay
+  // below the packer's 21 coincidences in 64 cycles (HIT, COINC_A and
+  // COINC_B for each, and a FULL_TIME word after 63 words), so no record is
+  // lost and the model's count stays exact. The count is compared after
+  // every stretch of traffic, one comparison must fall within 40 below the
+  // limit, and two more after it must read 65535.
+  localparam int COUNT_MAX = 65535;
+  localparam int COUNT_STRETCH = 24000;
+  localparam longint COUNT_LIMIT = 240000;
+
+  task automatic count_saturation();
+    int value;
+    int middle;
+    int expected;
+    int previous;
+    int remaining;
+    int cycles;
+    int near_top;
+    int at_top;
+    int below;
+    int base;
+    int chans [5] = '{0, 8, 16, 24, 4};
+    longint start;
+
+    watchdog_cycles = cyc + COUNT_LIMIT;
+    time_limit_ms = 2 + int'((real'(watchdog_cycles) * period_ns) / 1.0e6);
+    reg_write(A_CTRL, 32'h100);
+    reg_write(A_THR_PERIOD, 32'd0);
+    reg_write(A_WINDOW, 32'hFFFF);
+    wait_cycles(50);
+    request_checkpoint();
+    reg_write(A_PERF_CTRL, 32'h0);
+    reg_write(A_PERF_CTRL, 32'h1);
+    base = pk_coinc;
+    auto_gap_min = 16;
+    auto_gap_max = 16;
+    auto_len_max = 1;
+    auto_height_min = 250;
+    auto_height_max = 400;
+
+    start = cyc;
+    previous = 0;
+    near_top = 0;
+    at_top = 0;
+    while (at_top < 2) begin
+      remaining = COUNT_MAX - previous;
+      cycles = remaining > 40 ? (remaining - 20) * 16 / 5 : 2000;
+      if (cycles > COUNT_STRETCH) cycles = COUNT_STRETCH;
+      foreach (chans[i]) begin
+        auto_next[chans[i]] = cyc + 4 + 3 * i;
+        auto_on[chans[i]] = 1'b1;
+      end
+      wait_cycles(cycles / 2);
+      read_value(A_COINC_COUNT, middle);
+      wait_cycles(cycles / 2);
+      auto_stop();
+      wait_cycles(60);
+      request_checkpoint();
+      expected = pk_coinc - base > COUNT_MAX ? COUNT_MAX : pk_coinc - base;
+      read_value(A_COINC_COUNT, value);
+      if (value != expected) fail($sformatf("COINC_COUNT reads %0d, the model counts %0d coincidences", value, pk_coinc - base));
+      if (middle < previous || middle > value)
+        fail($sformatf("COINC_COUNT read %0d while counting from %0d to %0d", middle, previous, value));
+      if (value == COUNT_MAX) at_top++;
+      else if (value >= COUNT_MAX - 40) begin
+        near_top++;
+        below = value;
+      end
+      previous = value;
+    end
+    if (near_top == 0) fail("coinc: no comparison of COINC_COUNT just below its limit");
+    $display("hag_tb: COINC_COUNT read %0d just below its limit, then %0d with %0d coincidences after %0d cycles",
+             below, value, pk_coinc - base, cyc - start);
   endtask
 
   // CHANNEL
@@ -1679,6 +1999,7 @@
     // The packed ring is checked item by item: only partition 0 copies may be
     // missing, and GAP words and MERGE_DROPS must count them.
     reg_write(A_DROP_MARK, 32'd40);
+    reg_write(A_PERF_CTRL, 32'h1);
     collect_items = 1'b1;
     cmp_exact[PACKED_RING_ID] = 1'b0;
     backlog(250);
@@ -1710,6 +2031,8 @@
     if (drops != skipped || dec_gap_count != skipped || dec_gap_parts != 1)
       fail($sformatf("overflow: dropped copies %0d, MERGE_DROPS %0d, GAP count %0d parts %b", skipped, drops, dec_gap_count, dec_gap_parts));
     for (int p = 1; p < NUM_PART; p++) reg_expect(A_MERGE_DROPS + 12'(4 * p), 32'h0, "MERGE_DROPS");
+    // no PMT has a neighbour here, so neither the hits nor the GAP items count
+    reg_expect(A_COINC_COUNT, 32'h0, "COINC_COUNT with GAP items and no coincidence");
     rx_head[PACKED_RING_ID] = rx_tail[PACKED_RING_ID];
     exp_items.delete();
     collect_items = 1'b0;
@@ -1897,6 +2220,7 @@
   endtask
 
   task automatic run_model();
+    int coinc_words;
     int n_cfg;
     int n_slice;
     int n_expect;
@@ -1946,6 +2270,7 @@
       axi_write(a, d, 4'hF, resp);
       if (resp !== OKAY) fail($sformatf("model: case write %0d to %h answered %b", i, a, resp));
     end
+    reg_write(A_PERF_CTRL, 32'h1);
     $display("hag_tb: model case: register writes done at cycle %0d, line 0 at cycle %0d", cyc, case_l0);
     if (cyc >= case_l0 - 2) fail("model: register writes ran past the cycle of line 0");
     for (int r = 0; r < RINGS; r++) begin
@@ -1962,4 +2287,11 @@
     drain(4000, 200);
     case_on = 1'b0;
     report_rings("model case");
+
+    // Every COINC_A word of the case is one coincidence
+    coinc_words = 0;
+    for (int i = 0; i < exp_tail[PACKED_RING_ID]; i++)
+      if (exp_mem[PACKED_RING_ID][i][63:60] == PK_COINC_A) coinc_words++;
+    if (coinc_words == 0) fail("model: the case has no coincidence");
+    reg_expect(A_COINC_COUNT, 32'(coinc_words), "COINC_COUNT against the case's COINC_A words");
   endtask
