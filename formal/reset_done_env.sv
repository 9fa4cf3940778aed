module reset_done_env
  import hag_pkg::*;
#(
  parameter int CORE_RESET_CYCLES = 16,   // shortest core reset, in clk cycles
  parameter int AXI_RESET_CYCLES = 8      // shortest AXI reset, in axi_clk cycles
) (
  input  logic                        core_reset_request,
  input  logic                        axi_reset_request,
  input  logic [NUM_PMT*SAMPLE_W-1:0] adc_i,
  input  logic [TIME_W-1:0]           time_i,
  input  logic                        time_slice_i,
  output logic [REC_W-1:0]            ro_data_o,
  output logic                        ro_valid_o,
  input  logic                        ro_ready_i,
  input  logic [AXI_ADDR_W-1:0]       axi_awaddr_i,
  input  logic                        axi_awvalid_i,
  output logic                        axi_awready_o,
  input  logic [31:0]                 axi_wdata_i,
  input  logic [3:0]                  axi_wstrb_i,
  input  logic                        axi_wvalid_i,
  output logic                        axi_wready_o,
  output logic [1:0]                  axi_bresp_o,
  output logic                        axi_bvalid_o,
  input  logic                        axi_bready_i,
  input  logic [AXI_ADDR_W-1:0]       axi_araddr_i,
  input  logic                        axi_arvalid_i,
  output logic                        axi_arready_o,
  output logic [31:0]                 axi_rdata_o,
  output logic [1:0]                  axi_rresp_o,
  output logic                        axi_rvalid_o,
  input  logic                        axi_rready_i,
  output logic [23:0]                 scan_out_o
);

  // CLOCKS
  // One formal step is half a clk period. axi_clk rises with every second
  // rising edge of clk.
  (* gclk *) logic global_clk;
  logic [1:0] phase = '0;
  logic       clk_i;
  logic       clk_axi_i;

  always @(posedge global_clk) phase <= phase + 1'b1;

  assign clk_i = phase[0];
  assign clk_axi_i = phase == 2'd1 || phase == 2'd2;

  // RESETS
  // A reset changes only at a falling clk edge, as the bench drives it, and
  // once asserted stays low for at least its shortest length. Both are low
  // from the start.
  logic       rst_ni = 1'b0;
  logic       rst_axi_ni = 1'b0;
  logic [5:0] core_low = '0;      // rising clk edges seen with rst_ni low
  logic [5:0] axi_low = '0;       // rising axi_clk edges seen with rst_axi_ni low

  always @(posedge global_clk) begin
    if (phase == 2'd0 || phase == 2'd2) begin
      if (!rst_ni && core_low != 6'(CORE_RESET_CYCLES)) core_low <= core_low + 1'b1;
      if (!rst_axi_ni && phase == 2'd0 && axi_low != 6'(AXI_RESET_CYCLES)) axi_low <= axi_low + 1'b1;
    end else begin
      if (rst_ni ? core_reset_request : core_low == 6'(CORE_RESET_CYCLES)) begin
        rst_ni <= !core_reset_request;
        core_low <= '0;
      end
      if (rst_axi_ni ? axi_reset_request : axi_low == 6'(AXI_RESET_CYCLES)) begin
        rst_axi_ni <= !axi_reset_request;
        axi_low <= '0;
      end
    end
  end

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
    .scan_en_i     (1'b0),
    .test_mode_i   (1'b0),
    .scan_in_i     ('0),
    .scan_out_o    (scan_out_o)
  );

endmodule
