`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS = 8.0;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 600;

  logic         clk_i = 1'b0;
  logic         clk_axi_i = 1'b0;
  logic         rst_ni;
  logic         rst_axi_ni;
  logic [309:0] adc_i;
  logic [47:0]  time_i;
  logic         time_slice_i;
  logic [63:0]  ro_data_o;
  logic         ro_valid_o;
  logic         ro_ready_i;
  logic [11:0]  axi_awaddr_i;
  logic         axi_awvalid_i;
  logic         axi_awready_o;
  logic [31:0]  axi_wdata_i;
  logic [3:0]   axi_wstrb_i;
  logic         axi_wvalid_i;
  logic         axi_wready_o;
  logic [1:0]   axi_bresp_o;
  logic         axi_bvalid_o;
  logic         axi_bready_i;
  logic [11:0]  axi_araddr_i;
  logic         axi_arvalid_i;
  logic         axi_arready_o;
  logic [31:0]  axi_rdata_o;
  logic [1:0]   axi_rresp_o;
  logic         axi_rvalid_o;
  logic         axi_rready_i;
  logic         scan_en_i;
  logic         test_mode_i;
  logic [23:0]  scan_in_i;
  logic [23:0]  scan_out_o;

  hag dut (.*);

  // CLOCKS
  // clk_axi_i rises with every second rising edge of clk_i, from time zero.
  initial begin
    forever begin
      clk_i = 1'b1;
      clk_axi_i = ~clk_axi_i;
      #(PERIOD_NS / 2.0);
      clk_i = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // CONTROL OUTPUTS
  // Checked at every falling clk_i edge once the resets are released, and
  // the read and readout data whenever their valid is high.
  bit     checking = 1'b0;
  int     cycles = 0;
  int     unknown = 0;
  int     words = 0;
  int     responses = 0;
  int     timeouts = 0;

  // An access that never ends closes the run with what was seen so far.
  task automatic close_run();
    $display("XCHECK RESULT cycles %0d unknown %0d words %0d responses %0d timeouts %0d",
             cycles, unknown, words, responses, timeouts);
    $finish;
  endtask

  task automatic unknown_seen(string name, logic [63:0] value);
    if (unknown < 20) $error("xcheck: %s is %h at %0t", name, value, $time);
    unknown++;
  endtask

  always @(negedge clk_i) begin
    if (checking) begin
      cycles++;
      if ($isunknown(ro_valid_o)) unknown_seen("ro_valid_o", 64'(ro_valid_o));
      if ($isunknown(axi_awready_o)) unknown_seen("axi_awready_o", 64'(axi_awready_o));
      if ($isunknown(axi_wready_o)) unknown_seen("axi_wready_o", 64'(axi_wready_o));
      if ($isunknown(axi_arready_o)) unknown_seen("axi_arready_o", 64'(axi_arready_o));
      if ($isunknown(axi_bvalid_o)) unknown_seen("axi_bvalid_o", 64'(axi_bvalid_o));
      if ($isunknown(axi_rvalid_o)) unknown_seen("axi_rvalid_o", 64'(axi_rvalid_o));
      if ($isunknown(axi_bresp_o)) unknown_seen("axi_bresp_o", 64'(axi_bresp_o));
      if ($isunknown(axi_rresp_o)) unknown_seen("axi_rresp_o", 64'(axi_rresp_o));
      if ($isunknown(scan_out_o)) unknown_seen("scan_out_o", 64'(scan_out_o));
      if (ro_valid_o === 1'b1 && $isunknown(ro_data_o)) unknown_seen("ro_data_o", ro_data_o);
      if (axi_rvalid_o === 1'b1 && $isunknown(axi_rdata_o)) unknown_seen("axi_rdata_o", 64'(axi_rdata_o));
      if (ro_valid_o === 1'b1 && ro_ready_i === 1'b1) words++;
    end
  end

  // AXI MASTER
  // Inputs change at the falling clk_i edge before a rising clk_axi_i edge.
  task automatic axi_edge();
    @(negedge clk_i);
    if (clk_axi_i !== 1'b0) @(negedge clk_i);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_taken;
    bit data_taken;
    int edges = 0;
    axi_edge();
    axi_awaddr_i = address;
    axi_awvalid_i = 1'b1;
    axi_wdata_i = data;
    axi_wstrb_i = 4'hF;
    axi_wvalid_i = 1'b1;
    axi_bready_i = 1'b1;
    while (axi_bvalid_o !== 1'b1) begin
      address_taken = axi_awvalid_i && axi_awready_o === 1'b1;
      data_taken = axi_wvalid_i && axi_wready_o === 1'b1;
      axi_edge();
      if (address_taken) axi_awvalid_i = 1'b0;
      if (data_taken) axi_wvalid_i = 1'b0;
      if (++edges > 100) begin
        $error("xcheck: no write response for address %h", address);
        timeouts++;
        close_run();
      end
    end
    responses++;
    axi_edge();
    axi_bready_i = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    bit address_taken;
    int edges = 0;
    axi_edge();
    axi_araddr_i = address;
    axi_arvalid_i = 1'b1;
    axi_rready_i = 1'b1;
    while (axi_rvalid_o !== 1'b1) begin
      address_taken = axi_arvalid_i && axi_arready_o === 1'b1;
      axi_edge();
      if (address_taken) axi_arvalid_i = 1'b0;
      if (++edges > 100) begin
        $error("xcheck: no read data for address %h", address);
        timeouts++;
        close_run();
      end
    end
    data = axi_rdata_o;
    responses++;
    axi_edge();
    axi_arvalid_i = 1'b0;
    axi_rready_i = 1'b0;
  endtask

  // TIME
  always @(negedge clk_i) time_i <= time_i + 48'd1;

  // SEQUENCE
  initial begin
    logic [31:0] id;
    logic [31:0] expected_id;
    rst_ni = 1'b0;
    rst_axi_ni = 1'b0;
    adc_i = '0;
    time_i = 48'h0000_0001_0000;
    time_slice_i = 1'b0;
    ro_ready_i = 1'b1;
    axi_awaddr_i = '0;
    axi_awvalid_i = 1'b0;
    axi_wdata_i = '0;
    axi_wstrb_i = '0;
    axi_wvalid_i = 1'b0;
    axi_bready_i = 1'b0;
    axi_araddr_i = '0;
    axi_arvalid_i = 1'b0;
    axi_rready_i = 1'b0;
    scan_en_i = 1'b0;
    test_mode_i = 1'b0;
    scan_in_i = '0;

    // RESET
    // Both resets low together for 20 clk cycles (10 axi_clk cycles), with
    // both clocks running, and released at a falling clk_i edge.
    repeat (RESET_CYCLES) @(negedge clk_i);
    axi_edge();
    rst_ni = 1'b1;
    rst_axi_ni = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released at %0t", $time);

    // TRAFFIC
    // Every ring and the merge on, lane 0 of partition 0 enabled, one pulse.
    repeat (40) @(negedge clk_i);
    // The ID's reset value; +id=HEX gives another release's.
    if (!$value$plusargs("id=%h", expected_id)) expected_id = 32'h4841_4703;
    axi_read(12'h000, id);
    if (id !== expected_id) begin
      $error("xcheck: ID reads %h", id);
      unknown++;
    end
    axi_write(12'h004, 32'h0000_011F);
    axi_write(12'h800, 32'h0000_0001);
    repeat (60) @(negedge clk_i);
    for (int i = 0; i < 3; i++) begin
      adc_i[9:0] = 10'd400;
      @(negedge clk_i);
    end
    adc_i[9:0] = 10'd0;
    repeat (RUN_CYCLES) @(negedge clk_i);

    close_run();
  end

endmodule
