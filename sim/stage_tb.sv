`timescale 1ns/1ps

module stage_tb;

  localparam real PERIOD_NS = 8.0;

  logic         clk_i = 1'b0;
  logic         clk_axi_i = 1'b0;
  logic         rst_ni = 1'b0;
  logic         rst_axi_ni = 1'b0;
  logic [309:0] adc_i = '0;
  logic [47:0]  time_i = '0;
  logic         time_slice_i = 1'b0;
  logic [63:0]  ro_data_o;
  logic         ro_valid_o;
  logic         ro_ready_i = 1'b0;
  logic [11:0]  axi_awaddr_i = '0;
  logic         axi_awvalid_i = 1'b0;
  logic         axi_awready_o;
  logic [31:0]  axi_wdata_i = '0;
  logic [3:0]   axi_wstrb_i = '0;
  logic         axi_wvalid_i = 1'b0;
  logic         axi_wready_o;
  logic [1:0]   axi_bresp_o;
  logic         axi_bvalid_o;
  logic         axi_bready_i = 1'b0;
  logic [11:0]  axi_araddr_i = '0;
  logic         axi_arvalid_i = 1'b0;
  logic         axi_arready_o;
  logic [31:0]  axi_rdata_o;
  logic [1:0]   axi_rresp_o;
  logic         axi_rvalid_o;
  logic         axi_rready_i = 1'b0;
  logic         scan_en_i = 1'b0;
  logic         test_mode_i = 1'b0;
  logic [23:0]  scan_in_i = '0;
  logic [23:0]  scan_out_o;

  hag dut (.*);

  // CLOCKS
  initial begin
    forever begin
      clk_i = 1'b1;
      clk_axi_i = ~clk_axi_i;
      #(PERIOD_NS / 2.0);
      clk_i = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // UNIT RESETS
  // Every unit of the core domain, the partitions included, must see its
  // reset rise and fall on the same edge, one edge after the synchroniser.
  localparam int UNITS = 12;

  logic [UNITS-1:0] unit_rst_n;
  string            unit_name [UNITS] = '{"time", "merge", "coinc", "dirsum", "packer", "throttle",
                                          "store", "regs", "part0", "part1", "part2", "part3"};

  assign unit_rst_n = {dut.part_rst_n, dut.regs_rst_n, dut.store_rst_n, dut.throttle_rst_n,
                       dut.packer_rst_n, dut.dirsum_rst_n, dut.coinc_rst_n, dut.merge_rst_n,
                       dut.time_rst_n};

  int errors = 0;
  int checks = 0;

  task automatic fail(string message);
    if (errors < 20) $error("stage_tb: %s at %0t", message, $time);
    errors++;
  endtask

  // Sampled at every falling clk_i edge in func mode.
  logic core_q;

  always @(negedge clk_i) begin
    if (!test_mode_i) begin
      checks++;
      for (int u = 0; u < UNITS; u++) begin
        if (unit_rst_n[u] !== core_q) begin
          fail($sformatf("reset of %s is %b, one edge after the synchroniser gave %b", unit_name[u],
                         unit_rst_n[u], core_q));
        end
      end
    end
  end

  always @(posedge clk_i) begin
    core_q <= dut.core_rst_n;
  end

  // A core reset of the given length in cycles, released at a falling edge.
  task automatic core_reset(int cycles);
    @(negedge clk_i);
    rst_ni = 1'b0;
    repeat (cycles) @(negedge clk_i);
    rst_ni = 1'b1;
    repeat (8) @(negedge clk_i);
  endtask

  // OFFSET REGISTERS
  // Each partition's offset register takes the throttle's output for that
  // partition at the next edge and holds it at the partition's pins.
  task automatic offsets(logic [3:0][5:0] value);
    @(negedge clk_i);
    force dut.thr_offset = value;
    @(negedge clk_i);
    checks++;
    if (dut.u_part0.thr_offset_i !== value[0] || dut.u_part1.thr_offset_i !== value[1]
        || dut.u_part2.thr_offset_i !== value[2] || dut.u_part3.thr_offset_i !== value[3]) begin
      fail($sformatf("offsets at the partition pins %h %h %h %h, expected %h",
                     dut.u_part3.thr_offset_i, dut.u_part2.thr_offset_i, dut.u_part1.thr_offset_i,
                     dut.u_part0.thr_offset_i, value));
    end
    release dut.thr_offset;
  endtask

  // SEQUENCE
  initial begin
    rst_axi_ni = 1'b0;
    repeat (20) @(negedge clk_i);
    rst_axi_ni = 1'b1;
    core_reset(16);
    core_reset(1);
    core_reset(2);
    core_reset(5);

    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      offsets(24'(1) << bit_index);
      offsets(~(24'(1) << bit_index));
    end
    offsets('0);

    // In test mode every stage passes the port through.
    @(negedge clk_i);
    test_mode_i = 1'b1;
    for (int step = 0; step < 4; step++) begin
      rst_ni = step[0];
      #1;
      checks++;
      if (unit_rst_n !== {UNITS{rst_ni}}) begin
        fail($sformatf("test mode: unit resets %b with rst_ni %b", unit_rst_n, rst_ni));
      end
      @(negedge clk_i);
    end

    $display("stage_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("stage_tb: PASS");
    end else begin
      $fatal(1, "stage_tb: FAIL");
    end
    $finish;
  end

endmodule
