`timescale 1ns/1ps

module hag_tb;

  import hag_pkg::*;

  localparam int NCH = NUM_PMT;
  localparam int WAVE_N = 8192;          // cycles of scheduled samples held ahead
  localparam logic [63:0] FILLER = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam int PACKED_RING_ID = RINGS - 1;

  // CLOCKS AND RESETS
  real  period_ns;
  logic clk_i;
  logic clk_axi_i;
  logic rst_ni;
  logic rst_axi_ni;

  // DATA PORTS
  logic [309:0] adc_i;
  logic [47:0]  time_i;
  logic         time_slice_i;
  logic [63:0]  ro_data_o;
  logic         ro_valid_o;
  logic         ro_ready_i;

  // AXI PORTS
  logic [11:0] axi_awaddr_i;
  logic        axi_awvalid_i;
  logic        axi_awready_o;
  logic [31:0] axi_wdata_i;
  logic [3:0]  axi_wstrb_i;
  logic        axi_wvalid_i;
  logic        axi_wready_o;
  logic [1:0]  axi_bresp_o;
  logic        axi_bvalid_o;
  logic        axi_bready_i;
  logic [11:0] axi_araddr_i;
  logic        axi_arvalid_i;
  logic        axi_arready_o;
  logic [31:0] axi_rdata_o;
  logic [1:0]  axi_rresp_o;
  logic        axi_rvalid_o;
  logic        axi_rready_i;

  // TEST PORTS
  logic        scan_en_i;
  logic        test_mode_i;
  logic [23:0] scan_in_i;
  logic [23:0] scan_out_o;

  hag dut (
    .clk_i         (clk_i),
    .clk_axi_i     (clk_axi_i),
    .rst_ni        (rst_ni),
    .rst_axi_ni    (rst_axi_ni),
    .adc_i         (adc_i),
    .time_i        (time_i),
    .time_slice_i  (time_slice_i),
    .ro_data_o     (ro_data_o),
    .ro_valid_o    (ro_valid_o),
    .ro_ready_i    (ro_ready_i),
    .axi_awaddr_i  (axi_awaddr_i),
    .axi_awvalid_i (axi_awvalid_i),
    .axi_awready_o (axi_awready_o),
    .axi_wdata_i   (axi_wdata_i),
    .axi_wstrb_i   (axi_wstrb_i),
    .axi_wvalid_i  (axi_wvalid_i),
    .axi_wready_o  (axi_wready_o),
    .axi_bresp_o   (axi_bresp_o),
    .axi_bvalid_o  (axi_bvalid_o),
    .axi_bready_i  (axi_bready_i),
    .axi_araddr_i  (axi_araddr_i),
    .axi_arvalid_i (axi_arvalid_i),
    .axi_arready_o (axi_arready_o),
    .axi_rdata_o   (axi_rdata_o),
    .axi_rresp_o   (axi_rresp_o),
    .axi_rvalid_o  (axi_rvalid_o),
    .axi_rready_i  (axi_rready_i),
    .scan_en_i     (scan_en_i),
    .test_mode_i   (test_mode_i),
    .scan_in_i     (scan_in_i),
    .scan_out_o    (scan_out_o)
  );

  // RUN STATE
  string  test_name;
  longint cyc;                 // clock edge that samples the inputs driven now
  longint watchdog_cycles;
  int     time_limit_ms = 1;   // simulated time, raised by a run that needs more
  logic [47:0] time_start;     // time_i at cycle 0
  bit     core_in_reset;       // the bench holds rst_ni low

  // STIMULUS
  int         ped [NCH];
  logic [9:0] wave [NCH][WAVE_N];
  bit         wave_set [NCH][WAVE_N];
  bit         slice_set [WAVE_N];
  bit         slice_lost [WAVE_N];  // strobe expected to find the slice queue full

  // GENERATED TRAFFIC
  bit     auto_on [NCH];
  longint auto_next [NCH];
  int     auto_gap_min;
  int     auto_gap_max;
  int     auto_len_max;
  int     auto_height_min;
  int     auto_height_max;
  int     auto_slice_every;    // slice strobe period in cycles, 0 for none
  longint strobe_count;
  bit     auto_exclusive;

  // READOUT CONSUMER
  int  ro_mode;                // 0 stalled, 1 always ready, 2 random, 3 raises ready after valid
  int  ro_pct;
  bit  ro_lazy_seen;
  bit  ro_quiet;               // any word now is an error
  bit  ro_idle_check;          // ro_valid_o must stay low
  bit  lat_arm;
  bit  lat_wait;
  longint lat_e0;
  int  lat_n;
  bit  ro_prev_ready;
  bit  burst_gap_check;        // ready high inside a burst means a word every cycle

  // MODEL CASE
  localparam int CASE_LINES = 16384;
  logic [43:0]  case_cfg [0:1023];
  logic [47:0]  case_time [0:0];
  logic [309:0] case_adc [0:CASE_LINES-1];
  logic [31:0]  case_slice [0:255];
  logic [67:0]  case_expect [0:16383];
  bit           case_on;
  longint       case_l0;
  int           case_lines;
  bit           case_slice_at [0:CASE_LINES-1];

  `include "hag_tb_model.svh"
  `include "hag_tb_readout.svh"
  `include "hag_tb_axi.svh"
  `include "hag_tb_tests.svh"

  // CLOCK GENERATION
  // Both clocks rise at time zero, and clk_axi_i rises with every second
  // rising edge of clk_i.
  initial begin
    clk_i = 1'b0;
    clk_axi_i = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    forever begin
      clk_i = 1'b1;
      clk_axi_i = 1'b1;
      #(period_ns / 2.0);
      clk_i = 1'b0;
      #(period_ns / 2.0);
      clk_i = 1'b1;
      clk_axi_i = 1'b0;
      #(period_ns / 2.0);
      clk_i = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // CORE CYCLE
  // Inputs change and outputs are sampled at the falling edge of clk_i, half
  // a cycle away from every edge the design acts on.
  always @(negedge clk_i) begin
    core_cycle();
  end

  task automatic core_cycle();
    int slot;
    int auto_part;
    logic [9:0] sample;
    logic ready;

    cyc++;
    if (cyc > watchdog_cycles) fail($sformatf("watchdog: run still busy after %0d cycles", cyc));
    slot = int'(cyc % WAVE_N);
    time_i = time_start + 48'(cyc);

    // ADC AND MODEL
    if (case_on) begin
      case_cycle_drive();
    end else begin
      // GENERATED PULSES
      // With auto_exclusive set, one partition starts pulses in a cycle, so
      // that no time stamp is shared between partitions. The first partition
      // to look rotates to keep the others from starving.
      auto_part = -1;
      for (int k = 0; k < NCH; k++) begin
        int c;
        c = (k + LANES * int'(cyc % NUM_PART)) % NCH;
        if (auto_on[c] && cyc >= auto_next[c]) begin
          if (!auto_exclusive || auto_part < 0 || auto_part == c / LANES) begin
            auto_pulse(c);
            auto_part = c / LANES;
          end else begin
            auto_next[c] = cyc + 1;
          end
        end
      end

      for (int c = 0; c < NCH; c++) begin
        if (wave_set[c][slot]) begin
          sample = wave[c][slot];
          wave_set[c][slot] = 1'b0;
        end else begin
          sample = 10'(ped[c]);
        end
        adc_i[10*c +: 10] = sample;
        if (!core_in_reset) chan_step(c, int'(sample));
      end

      // SLICE STROBE
      if (auto_slice_every > 0 && cyc % auto_slice_every == 0) slice_set[slot] = 1'b1;
      time_slice_i = slice_set[slot];
      if (slice_set[slot]) begin
        strobe_count++;
        if (!core_in_reset && !slice_lost[slot]) new_slice(time_start + 48'(cyc));
        slice_set[slot] = 1'b0;
        slice_lost[slot] = 1'b0;
      end
    end

    // READOUT CONSUMER
    case (ro_mode)
      0: ready = 1'b0;
      1: ready = 1'b1;
      2: ready = ($urandom_range(99) < ro_pct);
      default: begin
        ready = ro_lazy_seen && ($urandom_range(99) < ro_pct);
        ro_lazy_seen = ro_valid_o && !ready;
      end
    endcase
    ro_ready_i = ready;

    if (ro_idle_check && ro_valid_o === 1'b1) fail("idle: ro_valid_o rose");
    if (lat_arm && ready && !ro_prev_ready) begin
      if (ro_valid_o !== 1'b1) fail("latency: no word waits at the output when ready rises");
      lat_e0 = cyc;
      lat_arm = 1'b0;
      lat_wait = 1'b1;
    end else if (lat_wait && ro_valid_o === 1'b1) begin
      lat_n = int'(cyc - 1 - lat_e0);
      lat_wait = 1'b0;
    end
    if (burst_gap_check && ro_prev_ready && rx_data_seen && rx_left > 0 && ro_valid_o !== 1'b1)
      fail($sformatf("readout: no word in cycle %0d inside a burst of ring %0d with ready high", cyc - 1, rx_ring));
    ro_prev_ready = ready;

    if (ro_valid_o === 1'b1 && ready) begin
      if (!core_in_reset) rx_word(ro_data_o);
    end
    if (checkpoint_req) begin
      checkpoint();
      checkpoint_req = 1'b0;
    end
  endtask

  // WATCHDOG IN TIME
  initial begin
    int elapsed_ms;
    elapsed_ms = 0;
    forever begin
      #(1ms);
      elapsed_ms++;
      if (elapsed_ms >= time_limit_ms) fail("watchdog: simulation time limit");
    end
  end

  // TEST SEQUENCE
  // Every run has a process of its own, which keeps each compiled
  // coroutine small.
  bit run_go;

  initial begin
    run_go = 1'b0;
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    $display("hag_tb: run %s, clk period %0.3f ns, TAPS %0d", test_name, period_ns, TAPS);
    case (test_name)
      "smoke",
      "workload",
      "idle",
      "latency",
      "resets",
      "reset_phase",
      "axi",
      "coinc",
      "channel",
      "slices",
      "overflow",
      "model": run_go = 1'b1;
      default: fail($sformatf("unknown run %s", test_name));
    endcase
  end

  task automatic bench_pass();
    if (bench_failed) return;
    $display("hag_tb: %s done at cycle %0d", test_name, cyc);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    wait (run_go);
    if (test_name == "smoke") begin
      run_smoke();
      bench_pass();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      bench_pass();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "idle") begin
      run_idle();
      run_gating();
      bench_pass();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "latency") begin
      run_latency();
      bench_pass();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "resets") begin
      run_resets();
      bench_pass();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_phase") begin
      run_reset_phase();
      bench_pass();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "axi") begin
      run_axi();
      bench_pass();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "coinc") begin
      run_coinc();
      bench_pass();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "channel") begin
      run_channel();
      bench_pass();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "slices") begin
      run_slices();
      bench_pass();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "overflow") begin
      run_overflow();
      bench_pass();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "model") begin
      run_model();
      bench_pass();
    end
  end

endmodule
