// AXI4-Lite slave that hands one transfer at a time to the core register file.
module hag_axi_slave
  import hag_pkg::*;
(
  input  logic                  clk_i,
  input  logic                  rst_ni,
  input  logic                  core_rst_ni,      // core reset through the axi_clk synchroniser

  // AXI4-LITE
  input  logic [AXI_ADDR_W-1:0] axi_awaddr_i,
  input  logic                  axi_awvalid_i,
  output logic                  axi_awready_o,
  input  logic [31:0]           axi_wdata_i,
  input  logic [3:0]            axi_wstrb_i,
  input  logic                  axi_wvalid_i,
  output logic                  axi_wready_o,
  output logic [1:0]            axi_bresp_o,
  output logic                  axi_bvalid_o,
  input  logic                  axi_bready_i,
  input  logic [AXI_ADDR_W-1:0] axi_araddr_i,
  input  logic                  axi_arvalid_i,
  output logic                  axi_arready_o,
  output logic [31:0]           axi_rdata_o,
  output logic [1:0]            axi_rresp_o,
  output logic                  axi_rvalid_o,
  input  logic                  axi_rready_i,

  // REGISTER FILE
  output logic                  req_o,
  output logic                  we_o,
  output logic [AXI_ADDR_W-1:2] addr_o,
  output logic [31:0]           wdata_o,
  input  logic                  ack_i,
  input  logic                  err_i,
  input  logic [31:0]           rdata_i,
  input  logic                  ready_i           // every partition reports reset done
);

  logic                  write_ready_q;
  logic                  read_ready_q;
  logic                  req_q;
  logic                  we_q;
  logic [AXI_ADDR_W-1:2] addr_q;
  logic [REG_WDATA_W-1:0] wdata_q;     // up to the widest field written
  logic                  bvalid_q;
  logic                  rvalid_q;
  logic                  slverr_q;
  logic [31:0]           rdata_q;
  logic                  core_open_q;

  logic                  core_ready;
  logic                  idle;
  logic                  open;
  logic                  write_waiting;
  logic                  write_take;
  logic                  read_take;
  logic                  strobe_ok;
  logic                  done;
  logic                  done_error;

  // CORE STATE
  // The slave closes when it sees the core reset through the synchroniser
  // and opens again once every partition reports reset done.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      core_open_q <= 1'b0;
    end else begin
      core_open_q <= core_rst_ni && (core_open_q || ready_i);
    end
  end

  assign core_ready = core_rst_ni && core_open_q;

  // ACCEPT
  // The ready outputs rise one cycle after the valids are seen, for one
  // cycle. A transfer is taken only with its valids still high, so that a
  // master reset in that cycle cannot start a write of stale bus values.
  assign idle = !write_ready_q && !read_ready_q && !req_q && !bvalid_q && !rvalid_q;
  assign open = idle && core_ready && !ack_i;
  assign write_waiting = axi_awvalid_i && axi_wvalid_i;
  assign write_take = write_ready_q && write_waiting;
  assign read_take = read_ready_q && axi_arvalid_i;
  assign strobe_ok = axi_wstrb_i == 4'hF;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
    end else begin
      write_ready_q <= open && write_waiting;
      read_ready_q <= open && axi_arvalid_i && !write_waiting;
    end
  end

  assign axi_awready_o = write_ready_q;
  assign axi_wready_o = write_ready_q;
  assign axi_arready_o = read_ready_q;

  // REQUEST TO THE REGISTER FILE
  // Request, direction, address and data cross to clk. The request and
  // direction are reset from the synchronised AXI reset, so they change just
  // after an axi_clk edge. Address and data are read only with the request
  // and load only on a take.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      we_q <= 1'b0;
    end else if (write_take) begin
      we_q <= 1'b1;
    end else if (read_take) begin
      we_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_i) begin
    if (write_take) begin
      addr_q <= axi_awaddr_i[AXI_ADDR_W-1:2];
    end else if (read_take) begin
      addr_q <= axi_araddr_i[AXI_ADDR_W-1:2];
    end
  end

  always_ff @(posedge clk_i) begin
    if (write_take) begin
      wdata_q <= axi_wdata_i[REG_WDATA_W-1:0];
    end
  end

  assign done = req_q && (ack_i || !core_ready);
  assign done_error = !core_ready || err_i;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      req_q <= 1'b0;
    end else if (write_take) begin
      req_q <= strobe_ok && core_ready;
    end else if (read_take) begin
      req_q <= core_ready;
    end else if (done) begin
      req_q <= 1'b0;
    end
  end

  assign req_o = req_q;
  assign we_o = we_q;
  assign addr_o = addr_q;
  assign wdata_o = 32'(wdata_q);

  // RESPONSES
  // A write with partial strobes, or any transfer taken while the core is in
  // reset, is answered at once without a request.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      slverr_q <= 1'b0;
    end else if (write_take && !(strobe_ok && core_ready)) begin
      bvalid_q <= 1'b1;
      slverr_q <= 1'b1;
    end else if (read_take && !core_ready) begin
      rvalid_q <= 1'b1;
      slverr_q <= 1'b1;
    end else if (done) begin
      bvalid_q <= we_q;
      rvalid_q <= !we_q;
      slverr_q <= done_error;
    end else begin
      if (axi_bready_i) begin
        bvalid_q <= 1'b0;
      end
      if (axi_rready_i) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      rdata_q <= '0;
    end else if (read_take && !core_ready) begin
      rdata_q <= '0;
    end else if (done && !we_q) begin
      rdata_q <= rdata_i;
    end
  end

  assign axi_bvalid_o = bvalid_q;
  assign axi_rvalid_o = rvalid_q;
  assign axi_bresp_o = {slverr_q, 1'b0};
  assign axi_rresp_o = {slverr_q, 1'b0};
  assign axi_rdata_o = rdata_q;

endmodule
