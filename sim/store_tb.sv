`timescale 1ns/1ps

module store_tb;

  localparam real PERIOD_NS = 8.0;

  // PORTS
  logic             clk_i = 1'b0;
  logic             rst_ni;
  logic [3:0]       wr_valid_i;
  logic [3:0][63:0] wr_data_i;
  logic [3:0]       wr_ready_o;
  logic             pk_valid_i;
  logic [63:0]      pk_data_i;
  logic             pk_ready_o;
  logic [63:0]      ro_data_o;
  logic             ro_valid_o;
  logic             ro_ready_i;
  logic [4:0]       ring_en_i;
  logic             perf_run_i;
  logic [5:0][15:0] perf_offered_o;
  logic [5:0][15:0] perf_taken_o;
  logic [4:0][15:0] ring_lost_o;
  logic [3:0]       raw_lost_event_o;

  hag_store dut (
    .clk_i            (clk_i),
    .rst_ni           (rst_ni),
    .test_en_i        (1'b0),
    .wr_valid_i       (wr_valid_i),
    .wr_data_i        (wr_data_i),
    .wr_ready_o       (wr_ready_o),
    .pk_valid_i       (pk_valid_i),
    .pk_data_i        (pk_data_i),
    .pk_keep_i        (ring_en_i[4]),
    .pk_ready_o       (pk_ready_o),
    .ro_data_o        (ro_data_o),
    .ro_valid_o       (ro_valid_o),
    .ro_ready_i       (ro_ready_i),
    .ring_en_i        (ring_en_i),
    .perf_run_i       (perf_run_i),
    .perf_offered_o   (perf_offered_o),
    .perf_taken_o     (perf_taken_o),
    .ring_lost_o      (ring_lost_o),
    .raw_lost_event_o (raw_lost_event_o)
  );

  always #(PERIOD_NS / 2.0) clk_i = ~clk_i;

  int errors;
  int error_limit = 10;
  longint edge_count;                   // rising edges since the start
  bit trace;
  longint watchdog_cycles = 400000;

  task automatic model_error(string text);
    errors++;
    if (errors <= error_limit) $error("cycle %0d: %s", edge_count, text);
    if (errors == error_limit) $fatal(1, "store_tb: FAIL, stopped after %0d errors", errors);
  endtask

  `include "store_tb_model.svh"

  // STIMULUS STATE
  // A producer holds its word until it is taken. In mode 0 it is quiet, in
  // mode 1 it offers a new word every period cycles, in mode 2 with a
  // chance of percent in each cycle.
  int          producer_mode [5];
  int          producer_period [5];
  int          producer_percent [5];
  int          producer_budget [5];     // words left to offer, -1 for no end
  bit          producer_holds [5];
  logic [63:0] producer_word [5];
  int          producer_wait [5];
  int          producer_sequence [5];
  int          ready_mode;              // 0 low, 1 high, 2 random, 3 pattern
  int          ready_percent;
  bit          ready_pattern [$];
  int          ready_phase;

  // Counts at the ports, for the statistics checks.
  longint      count_offered [6];
  longint      count_taken [6];
  longint      words_out;
  longint      ready_cycles;

  function automatic logic [63:0] new_word(int q);
    logic [3:0] kind;
    int pick;
    producer_sequence[q]++;
    if (q < 4) return {8'(q), 24'(producer_sequence[q]), $urandom()};
    pick = $urandom_range(15);
    if (pick < 9) kind = 4'h1;
    else if (pick < 10) kind = 4'h2;
    else if (pick < 11) kind = 4'h3;
    else if (pick < 13) kind = 4'h4;
    else if (pick < 15) kind = 4'h5;
    else kind = 4'h6;
    return {kind, 4'h4, 24'(producer_sequence[q]), $urandom()};
  endfunction

  task automatic producer_drive(int q);
    bit offer;
    offer = 1'b0;
    if (!producer_holds[q] && producer_budget[q] != 0) begin
      case (producer_mode[q])
        1: begin
          if (producer_wait[q] > 0) producer_wait[q]--;
          offer = (producer_wait[q] == 0);
        end
        2: offer = ($urandom_range(99) < producer_percent[q]);
        default: offer = 1'b0;
      endcase
      if (offer) begin
        producer_holds[q] = 1'b1;
        producer_word[q] = new_word(q);
        producer_wait[q] = producer_period[q];
        if (producer_budget[q] > 0) producer_budget[q]--;
      end
    end else if (producer_mode[q] == 1 && producer_wait[q] > 0) begin
      producer_wait[q]--;
    end
    if (q < 4) begin
      wr_valid_i[q] = producer_holds[q];
      wr_data_i[q] = producer_holds[q] ? producer_word[q] : 64'h0;
    end else begin
      pk_valid_i = producer_holds[q];
      pk_data_i = producer_holds[q] ? producer_word[q] : 64'h0;
    end
  endtask

  function automatic bit ready_next();
    bit value;
    case (ready_mode)
      1: value = 1'b1;
      2: value = ($urandom_range(99) < ready_percent);
      3: begin
        value = ready_pattern[ready_phase % ready_pattern.size()];
        ready_phase++;
      end
      default: value = 1'b0;
    endcase
    return value;
  endfunction

  // ONE CYCLE
  // Inputs change at the falling edge. Outputs are compared one time unit
  // later, since a writer's ready follows ring_en_i in the same cycle.
  bit manual_ready;

  task automatic tick();
    bit ready [5];
    for (int q = 0; q < 5; q++) producer_drive(q);
    if (!manual_ready) ro_ready_i = ready_next();
    #1;
    if (!rst_ni) begin
      if (ro_valid_o !== 1'b0) model_error("ro_valid_o high in reset");
      if (ring_lost_o !== '0) model_error("RING_LOST not zero in reset");
      model_reset();
      for (int q = 0; q < 5; q++) producer_holds[q] = 1'b0;
    end else begin
      compare_ports();
      for (int q = 0; q < 5; q++) ready[q] = model_writer_ready(q, ring_en_i);
      for (int p = 0; p < 4; p++) begin
        if (wr_valid_i[p]) count_offered[p]++;
        if (wr_valid_i[p] && ready[p]) begin
          count_taken[p]++;
          producer_holds[p] = 1'b0;
        end
      end
      if (pk_valid_i) count_offered[4]++;
      if (pk_valid_i && ready[4]) begin
        count_taken[4]++;
        producer_holds[4] = 1'b0;
      end
      if (ro_ready_i) ready_cycles++;
      if (ro_valid_o && ro_ready_i) words_out++;
      model_step(wr_valid_i, wr_data_i, pk_valid_i, pk_data_i, ro_ready_i, ring_en_i, perf_run_i);
    end
    if (!rst_ni) edge_count++;
    if (edge_count > watchdog_cycles) $fatal(1, "store_tb: FAIL, watchdog after %0d cycles", edge_count);
    @(negedge clk_i);
  endtask

  task automatic compare_ports();
    bit expect_valid;
    expect_valid = (port_words.size() > 0);
    if (trace)
      $display("trace %0d: dut %b %016h ready %b, model %b %016h, reserved %0d burst %0d of ring %0d, unread %0d %0d %0d %0d %0d lost %0d %0d",
               edge_count, ro_valid_o, ro_data_o, ro_ready_i, expect_valid,
               expect_valid ? port_words[0] : 64'h0, reserved, burst_left, burst_ring,
               visible[0] - read_pointer[0], visible[1] - read_pointer[1], visible[2] - read_pointer[2],
               visible[3] - read_pointer[3], visible[4] - read_pointer[4], ring_lost_o[0], lost[0]);
    if (ro_valid_o !== expect_valid)
      model_error($sformatf("ro_valid_o %b, expected %b", ro_valid_o, expect_valid));
    else if (expect_valid && ro_data_o !== port_words[0])
      model_error($sformatf("ro_data_o %016h, expected %016h", ro_data_o, port_words[0]));
    for (int q = 0; q < 5; q++) begin
      logic seen;
      seen = (q < 4) ? wr_ready_o[q] : pk_ready_o;
      if (seen !== model_writer_ready(q, ring_en_i))
        model_error($sformatf("ready of port %0d is %b, expected %b (%0d words queued)", q, seen,
                              model_writer_ready(q, ring_en_i), queue_data[q].size()));
    end
    for (int r = 0; r < 5; r++)
      if (ring_lost_o[r] !== 16'(lost[r]))
        model_error($sformatf("RING_LOST[%0d] %0d, expected %0d", r, ring_lost_o[r], lost[r]));
    for (int p = 0; p < 4; p++)
      if (raw_lost_event_o[p] !== lost_event[p])
        model_error($sformatf("raw_lost_event_o[%0d] %b, expected %b", p, raw_lost_event_o[p], lost_event[p]));
    for (int k = 0; k < 6; k++) begin
      if (perf_offered_o[k] !== 16'(perf_offered[k]) || perf_taken_o[k] !== 16'(perf_taken[k]))
        model_error($sformatf("port %0d statistics %0d of %0d, expected %0d of %0d", k,
                              perf_taken_o[k], perf_offered_o[k], perf_taken[k], perf_offered[k]));
    end
  endtask

  task automatic ticks(int n);
    repeat (n) tick();
  endtask

  // STIMULUS HELPERS
  task automatic quiet();
    for (int q = 0; q < 5; q++) begin
      producer_mode[q] = 0;
      producer_budget[q] = -1;
    end
  endtask

  task automatic produce(int q, int mode, int rate, int budget);
    producer_mode[q] = mode;
    producer_period[q] = rate;
    producer_percent[q] = rate;
    producer_budget[q] = budget;
    producer_wait[q] = 0;
  endtask

  task automatic set_ready(int mode, int percent = 50);
    manual_ready = 1'b0;
    ready_mode = mode;
    ready_percent = percent;
    ready_phase = 0;
  endtask

  task automatic set_pattern(string pattern);
    ready_pattern.delete();
    foreach (pattern[i]) ready_pattern.push_back(pattern[i] == "1");
    set_ready(3);
  endtask

  function automatic bit model_idle();
    for (int q = 0; q < 5; q++) begin
      if (queue_data[q].size() > 0 || grant_valid[q] || producer_holds[q]) return 1'b0;
      if (ring_en_i[q] && visible[q] != read_pointer[q]) return 1'b0;
    end
    return burst_left == 0 && in_flight.size() == 0 && port_words.size() == 0;
  endfunction

  // Stops the producers and reads the store empty.
  task automatic drain(int limit = 20000);
    int n;
    quiet();
    set_ready(1);
    n = 0;
    while (!model_idle()) begin
      tick();
      n++;
      if (n > limit) begin
        model_error("drain: the store does not empty");
        return;
      end
    end
    ticks(8);
  endtask

  task automatic reset_store(int cycles = 2);
    bit queued;
    bit granted;
    queued = 1'b0;
    granted = 1'b0;
    for (int q = 0; q < 5; q++) begin
      if (queue_data[q].size() > 0) queued = 1'b1;
      if (grant_valid[q]) granted = 1'b1;
    end
    cover_reset_queued += int'(queued);
    cover_reset_granted += int'(granted);
    rst_ni = 1'b0;
    ticks(cycles);
    rst_ni = 1'b1;
  endtask

  // Writes words into ring q until its write pointer sits on the bank.
  task automatic move_pointer(int q, int bank);
    int count;
    count = (bank - int'(visible[q] % 16) + 16) % 16;
    if (count == 0) return;
    produce(q, 1, 1, count);
    while (producer_budget[q] != 0 || producer_holds[q] || queue_data[q].size() > 0 || grant_valid[q]) tick();
    producer_mode[q] = 0;
  endtask

  // MEASUREMENTS
  int latency_plain [16];
  int latency_packer [16];
  int header_delay;
  real store_rate_pct;
  real readout_rate;

  // FIRST WORDS
  // One word into each ring alone and then into all five at once, with
  // ready high. The header must leave eight edges after the edge that took
  // the word (grant, bank write, decision, then E1 to E6).
  task automatic case_first_words();
    longint taken_edge;
    reset_store();
    set_ready(1);
    for (int r = 0; r < 5; r++) begin
      produce(r, 1, 1, 1);
      tick();
      taken_edge = edge_count;
      producer_mode[r] = 0;
      while (!ro_valid_o) tick();
      header_delay = int'(edge_count - taken_edge);
      if (header_delay != 8) model_error($sformatf("first header of ring %0d after %0d edges, expected 8", r, header_delay));
      ticks(12);
    end
    for (int r = 0; r < 5; r++) produce(r, 1, 1, 1);
    ticks(2);
    drain();
  endtask

  // READ LATENCY
  // The header waits at the output with ready low. Ready rises, and the
  // data word must show six edges after the edge that samples it, also when
  // the packer is offered a word for the same bank in the next cycle,
  // because the header's own cycle read the word ahead.
  task automatic measure_latency(int bank, bit with_packer, output int latency);
    longint e0;
    drain();
    move_pointer(0, bank);
    if (with_packer) move_pointer(4, bank);
    drain();
    set_ready(0);
    ticks(3);
    produce(0, 1, 1, 1);
    ticks(12);
    if (!ro_valid_o || ro_data_o[63:56] != 8'hA0) model_error("latency: no header waits at the output");
    manual_ready = 1'b1;
    ro_ready_i = 1'b1;
    e0 = edge_count + 1;
    tick();
    if (with_packer) produce(4, 1, 1, 1);
    latency = -1;
    for (int i = 0; i < 12; i++) begin
      if (ro_valid_o) begin
        latency = int'(edge_count - e0);
        break;
      end
      tick();
    end
    manual_ready = 1'b0;
    drain();
  endtask

  task automatic case_latency();
    int far_banks [4] = '{1, 9, 0, 15};
    reset_store();
    for (int b = 0; b < 16; b++) begin
      measure_latency(b, 1'b0, latency_plain[b]);
      if (latency_plain[b] != 6) model_error($sformatf("latency of bank %0d is %0d, expected 6", b, latency_plain[b]));
    end
    foreach (latency_packer[b]) latency_packer[b] = -1;
    foreach (far_banks[i]) begin
      int b;
      b = far_banks[i];
      measure_latency(b, 1'b1, latency_packer[b]);
      if (latency_packer[b] != 6)
        model_error($sformatf("latency of bank %0d behind the packer is %0d, expected 6", b, latency_packer[b]));
    end
  endtask

  // READ CLOSE BEHIND THE WRITER
  // Each ring in turn is written at one word a cycle, then every ring at
  // once, with ready high, across several wraps of the ring.
  task automatic case_close_behind();
    reset_store();
    set_ready(1);
    for (int r = 0; r < 5; r++) begin
      produce(r, 1, 1, (r == 4) ? 2600 : 1200);
      while (producer_budget[r] != 0) tick();
      drain();
    end
    for (int q = 0; q < 5; q++) produce(q, 1, 1 + q % 2, -1);
    ticks(2500);
    drain();
  endtask

  // RING MARGIN AND WRAP
  // Ring 0 is written at one word a cycle with the readout stalled until it
  // drops words, then ready rises at a different offset each pass and the
  // readout works at the margin while the writer keeps pace.
  task automatic case_margin();
    string patterns [4] = '{"1", "10", "110", "1110"};
    reset_store();
    for (int pass = 0; pass < 12; pass++) begin
      set_ready(0);
      produce(0, 1, 1, -1);
      ticks(470 + pass);
      set_pattern(patterns[pass % 4]);
      ticks(300);
      drain();
    end
    set_ready(0);
    produce(4, 1, 1, -1);
    ticks(2100);
    set_pattern("1101");
    ticks(1200);
    drain();
    set_ready(0);
    produce(1, 1, 1, -1);
    produce(4, 2, 60, -1);
    ticks(2300);
    set_ready(2, 70);
    ticks(800);
    drain();
  endtask

  // PACKER'S BANK
  // Ring 0 holds words and is read at full speed while the packer is
  // offered words at several rates, and at last a raw word waits on the
  // next bank of an idle packer.
  task automatic case_packer_bank();
    int rates [6] = '{10, 30, 50, 70, 90, 100};
    reset_store();
    foreach (rates[i]) begin
      set_ready(0);
      produce(0, 1, 1, 300);
      ticks(320);
      set_ready(1);
      produce(4, 2, rates[i], -1);
      ticks(200);
      produce(0, 2, 40, -1);
      ticks(200);
      drain();
    end
    for (int b = 0; b < 16; b += 5) begin
      move_pointer(4, b);
      move_pointer(0, b);
      drain();
      produce(0, 1, 1, 1);
      ticks(30);
      drain();
    end
  endtask

  // PASSED WORD WITH THE CONSUMER STALLED
  // Only the packed ring is enabled, held at its limit while the packer
  // writes with pauses. Whenever a passed word's slot has to wait, ready
  // stays low for 150 cycles, longer than the writer takes to come round to
  // a word behind the ring's margin.
  task automatic case_passed_stall();
    int stalls;
    reset_store();
    ring_en_i = 5'b10000;
    set_ready(0);
    produce(4, 2, 90, -1);
    ticks(2200);
    set_ready(2, 60);
    stalls = 0;
    for (int n = 0; n < 60000 && stalls < 6; n++) begin
      tick();
      if (passed_held) begin
        set_ready(0);
        ticks(150);
        set_ready(2, 60);
        stalls++;
      end
    end
    if (stalls == 0) model_error("passed stall: no passed word waited for the consumer");
    drain();
    ring_en_i = 5'b11111;
  endtask

  // SKID BUFFER
  // Every ring holds words and ready follows patterns, random chances and
  // long stalls while the writers go on at random.
  task automatic case_skid();
    string patterns [6] = '{"10", "01", "1100", "110", "100", "1000000000"};
    int chances [3] = '{10, 50, 90};
    reset_store();
    set_ready(0);
    for (int q = 0; q < 5; q++) produce(q, 1, 1, 300);
    ticks(330);
    for (int q = 0; q < 5; q++) produce(q, 2, 15, -1);
    foreach (patterns[i]) begin
      set_pattern(patterns[i]);
      ticks(300);
    end
    foreach (chances[i]) begin
      set_ready(2, chances[i]);
      ticks(400);
    end
    for (int stall = 0; stall < 6; stall++) begin
      set_ready(0);
      ticks(20 + 37 * stall);
      set_ready(1);
      ticks(1 + stall);
    end
    drain();
  endtask

  // RESET IN MID-WRITE
  // The core reset comes in a different cycle of the traffic each pass, with
  // words queued and granted, and lasts one, two or sixteen cycles. In the
  // first cycle after it every producer offers a word, with ready high.
  task automatic case_reset();
    int lengths [3] = '{1, 2, 16};
    reset_store();
    for (int pass = 0; pass < 24; pass++) begin
      set_ready(2, 60);
      for (int q = 0; q < 5; q++) produce(q, 1, 1, -1);
      ticks(30 + pass);
      quiet();
      reset_store(lengths[pass % 3]);
      set_ready(1);
      for (int q = 0; q < 5; q++) produce(q, 1, 1, 1 + pass % 3);
      ticks(40);
      drain();
    end
  endtask

  // WRITERS ON ONE BANK
  // With the readout stalled behind its first header, every writer starts at
  // bank 0, then pairs and triples of writers meet on chosen banks, then the
  // packer meets a writer.
  task automatic case_round_robin();
    reset_store();
    set_ready(0);
    for (int p = 0; p < 4; p++) produce(p, 1, 1, 12);
    ticks(60);
    drain();
    for (int pass = 0; pass < 16; pass++) begin
      int bank;
      bank = $urandom_range(15);
      for (int p = 0; p < 4; p++)
        if (((pass >> p) & 1) == 0 || pass == 0) move_pointer(p, bank);
      drain();
      set_ready(0);
      for (int p = 0; p < 4; p++) produce(p, 1, 1, 6);
      if (pass % 2) begin
        move_pointer(4, bank);
        produce(4, 1, 1, 6);
      end
      ticks(40);
      drain();
    end
    set_ready(2, 30);
    for (int q = 0; q < 5; q++) produce(q, 2, 60, -1);
    ticks(1500);
    drain();
  endtask

  // DISABLED RING
  // Ring 2 is disabled with its queue full, ring 1 in the middle of its
  // burst, then the packed ring, and each comes back later.
  task automatic case_disable();
    reset_store();
    set_ready(0);
    for (int p = 0; p < 4; p++) produce(p, 1, 1, -1);
    ticks(20);
    if (queue_data[2].size() < 2) model_error("disable: ring 2's queue is not filling");
    ring_en_i[2] = 1'b0;
    ticks(30);
    quiet();
    ticks(10);
    set_ready(2, 10);
    while (!(burst_ring == 1 && burst_left > 3)) tick();
    ring_en_i[1] = 1'b0;
    ticks(200);
    ring_en_i[4] = 1'b0;
    produce(4, 1, 1, 50);
    produce(1, 2, 50, 50);
    ticks(200);
    drain();
    ring_en_i = 5'b11111;
    for (int q = 0; q < 5; q++) produce(q, 2, 40, 100);
    set_ready(2, 50);
    ticks(400);
    drain();
  endtask

  // PORT STATISTICS
  // Windows of PERF_CTRL.run against the bench's own counts.
  task automatic case_perf();
    longint offered_start [5];
    longint taken_start [5];
    reset_store();
    for (int pass = 0; pass < 4; pass++) begin
      for (int q = 0; q < 5; q++) produce(q, 2, 20 + 20 * pass, -1);
      set_ready(2, 30 + 20 * pass);
      ticks(50);
      perf_run_i = 1'b1;
      for (int q = 0; q < 5; q++) begin
        offered_start[q] = count_offered[q];
        taken_start[q] = count_taken[q];
      end
      ticks(500 + 300 * pass);
      perf_run_i = 1'b0;
      for (int q = 0; q < 5; q++) begin
        offered_start[q] = count_offered[q] - offered_start[q];
        taken_start[q] = count_taken[q] - taken_start[q];
      end
      ticks(1);
      for (int q = 0; q < 5; q++)
        if (perf_offered_o[q] != offered_start[q] || perf_taken_o[q] != taken_start[q])
          model_error($sformatf("perf: port %0d counts %0d of %0d in the window, the bench saw %0d of %0d", q,
                                perf_taken_o[q], perf_offered_o[q], taken_start[q], offered_start[q]));
      if (perf_taken_o[5] > perf_offered_o[5]) model_error("perf: the readout port took more words than it offered");
      ticks(20);
    end
    drain();
  endtask

  // SUSTAINED TRAFFIC
  // Every writer offers a word every two cycles, the packer one every
  // cycle and ready stays high. Then the same with random stalls and
  // rings switched off and on.
  task automatic case_traffic();
    longint out_start;
    longint ready_start;
    int window;
    reset_store();
    set_ready(1);
    for (int p = 0; p < 4; p++) produce(p, 1, 2, -1);
    produce(4, 1, 1, -1);
    ticks(3000);
    window = 10000;
    perf_run_i = 1'b1;
    out_start = words_out;
    ready_start = ready_cycles;
    ticks(window);
    perf_run_i = 1'b0;
    ticks(1);
    store_rate_pct = 100.0;
    for (int k = 0; k < 6; k++) begin
      real pct;
      pct = 100.0 * real'(perf_taken_o[k]) / real'(perf_offered_o[k]);
      if (pct < store_rate_pct) store_rate_pct = pct;
    end
    for (int p = 0; p < 4; p++)
      if (perf_offered_o[p] < window / 2) model_error($sformatf("traffic: writer %0d offered only %0d words", p, perf_offered_o[p]));
    if (perf_offered_o[4] < window) model_error($sformatf("traffic: the packer offered only %0d words", perf_offered_o[4]));
    if (store_rate_pct < 100.0) model_error($sformatf("traffic: store_rate_pct %0.1f", store_rate_pct));
    readout_rate = real'(words_out - out_start) / real'(ready_cycles - ready_start);
    if (readout_rate < 0.99) model_error($sformatf("traffic: %0.4f readout words a cycle", readout_rate));
    for (int chunk = 0; chunk < 20; chunk++) begin
      for (int q = 0; q < 5; q++) produce(q, 2, $urandom_range(100), -1);
      set_ready(2, $urandom_range(100));
      if (chunk % 4 == 3) ring_en_i = 5'($urandom_range(31));
      if (chunk % 4 == 0) ring_en_i = 5'b11111;
      ticks(400);
    end
    ring_en_i = 5'b11111;
    drain();
  endtask

  task automatic report_cover();
    $write("store_tb: latency by bank");
    foreach (latency_plain[b]) $write(" %0d", latency_plain[b]);
    $write(", behind the packer");
    foreach (latency_packer[b]) if (latency_packer[b] >= 0) $write(" bank %0d %0d", b, latency_packer[b]);
    $display("");
    $display("store_tb: store_rate_pct %0.1f, %0.4f readout words per ready cycle", store_rate_pct, readout_rate);
    $display("store_tb: headers %0d, reads %0d, reads in the cycle the word became visible %0d, fillers %0d, discarded %0d",
             cover_headers, cover_reads, cover_close_reads, cover_fillers, cover_discards);
    $display("store_tb: resets with words queued %0d, with a word in the grant stage %0d",
             cover_reset_queued, cover_reset_granted);
    $display("store_tb: drops per ring %0d %0d %0d %0d %0d", cover_drops[0], cover_drops[1], cover_drops[2],
             cover_drops[3], cover_drops[4]);
    $display("store_tb: reads held for the packer with 0 and 1 words queued %0d %0d, with 2 %0d",
             cover_packer_wait[0], cover_packer_wait[1], cover_packer_wait[2]);
    $display("store_tb: reads made ahead %0d, put off for the packer without a held slot %0d, words passed over %0d (%0d read while their slot waited), bursts chosen beside a last slot %0d",
             cover_read_ahead, cover_put_off, cover_passed, cover_passed_held, cover_early_choice);
    $display("store_tb: cycles with the packer queue at 0, 1 and 2 words %0d %0d %0d",
             cover_packer_count[0], cover_packer_count[1], cover_packer_count[2]);
    $display("store_tb: bank cycles with 2, 3 and 4 writer heads %0d %0d %0d, packer meets writer %0d, read meets write %0d",
             cover_writer_meet[2], cover_writer_meet[3], cover_writer_meet[4], cover_packer_meets_writer,
             cover_read_meets_write);
  endtask

  task automatic run_cases(string only);
    if (only == "all" || only == "first")      case_first_words();
    if (only == "all" || only == "latency")    case_latency();
    if (only == "all" || only == "close")      case_close_behind();
    if (only == "all" || only == "margin")     case_margin();
    if (only == "all" || only == "packer")     case_packer_bank();
    if (only == "all" || only == "skid")       case_skid();
    if (only == "all" || only == "stall")      case_passed_stall();
    if (only == "all" || only == "reset")      case_reset();
    if (only == "all" || only == "roundrobin") case_round_robin();
    if (only == "all" || only == "disable")    case_disable();
    if (only == "all" || only == "perf")       case_perf();
    if (only == "all" || only == "traffic")    case_traffic();
  endtask

  // RUN
  initial begin
    int seed;
    string only;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rst_ni = 1'b0;
    wr_valid_i = '0;
    wr_data_i = '0;
    pk_valid_i = 1'b0;
    pk_data_i = '0;
    ro_ready_i = 1'b0;
    ring_en_i = 5'b11111;
    perf_run_i = 1'b0;
    manual_ready = 1'b0;
    edge_count = 0;
    for (int q = 0; q < 5; q++) producer_sequence[q] = 0;
    quiet();
    set_ready(0);
    model_reset();
    @(negedge clk_i);
    ticks(3);
    rst_ni = 1'b1;
    if (!$value$plusargs("case=%s", only)) only = "all";
    trace = $test$plusargs("trace");
    run_cases(only);
    $display("store_tb: seed %0d, %0d cycles, %0d words out, %0d errors", seed, edge_count, words_out, errors);
    report_cover();
    if (errors != 0) $fatal(1, "store_tb: FAIL, %0d errors", errors);
    $display("store_tb: PASS");
    $finish;
  end

endmodule
