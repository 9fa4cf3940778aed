  // AXI MASTER STATE
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  bit axi_busy;
  int axi_b_delay;             // axi_clk cycles with bvalid high before bready rises
  int axi_r_delay;
  int axi_rst_ticks;
  int core_rst_ticks;
  int axi_last_cycles;         // clk cycles of the last transfer
  longint axi_done_cycle;
  bit axi_skip_tick;           // offer the next transfer at the coming axi_clk edge

  // The bench drives and samples AXI at the falling clk_i edge in the second
  // half of an axi_clk period, just ahead of the axi_clk edge.
  task automatic axi_tick();
    do @(negedge clk_i); while (clk_axi_i !== 1'b0);
  endtask

  task automatic axi_idle();
    axi_awvalid_i = 1'b0;
    axi_wvalid_i = 1'b0;
    axi_arvalid_i = 1'b0;
    axi_bready_i = 1'b0;
    axi_rready_i = 1'b0;
  endtask

  // TRANSFER
  // One write, one read, or both offered in the same cycle. The write address
  // and data can be offered late, and a transfer in flight is abandoned when
  // the bench asserts rst_axi_ni. A single process runs every transfer, and
  // the tasks below only post a request to it and wait for the answer.
  bit          xfer_pending;
  bit          xfer_do_w;
  bit          xfer_do_r;
  bit          xfer_mirror;
  logic [11:0] xfer_waddr;
  logic [31:0] xfer_wdata;
  logic [3:0]  xfer_wstrb;
  logic [11:0] xfer_raddr;
  int          xfer_aw_delay;
  int          xfer_w_delay;
  logic [1:0]  xfer_bresp;
  logic [1:0]  xfer_rresp;
  logic [31:0] xfer_rdata;
  bit          xfer_aborted;

  initial begin
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    bit ar_hs;
    bit r_hs;
    int k;
    int b_seen;
    int r_seen;
    longint start;

    xfer_pending = 1'b0;
    forever begin
      wait (xfer_pending);
      aw_done = !xfer_do_w;
      w_done = !xfer_do_w;
      b_done = !xfer_do_w;
      ar_done = !xfer_do_r;
      r_done = !xfer_do_r;
      xfer_aborted = 1'b0;
      xfer_bresp = 2'bxx;
      xfer_rresp = 2'bxx;
      xfer_rdata = 'x;
      k = 0;
      b_seen = 0;
      r_seen = 0;
      axi_busy = 1'b1;
      if (!axi_skip_tick) axi_tick();
      axi_skip_tick = 1'b0;
      start = cyc;
      forever begin
        axi_awaddr_i = xfer_waddr;
        axi_wdata_i = xfer_wdata;
        axi_wstrb_i = xfer_wstrb;
        axi_araddr_i = xfer_raddr;
        axi_awvalid_i = !aw_done && k >= xfer_aw_delay;
        axi_wvalid_i = !w_done && k >= xfer_w_delay;
        axi_arvalid_i = !ar_done;
        axi_bready_i = !b_done && b_seen >= axi_b_delay;
        axi_rready_i = !r_done && r_seen >= axi_r_delay;

        aw_hs = axi_awvalid_i && axi_awready_o === 1'b1;
        w_hs = axi_wvalid_i && axi_wready_o === 1'b1;
        ar_hs = axi_arvalid_i && axi_arready_o === 1'b1;
        b_hs = axi_bready_i && axi_bvalid_o === 1'b1;
        r_hs = axi_rready_i && axi_rvalid_o === 1'b1;
        if (rst_axi_ni && axi_bvalid_o === 1'b1 && !(aw_done && w_done))
          fail("AXI: bvalid before the write address and data were accepted");
        if (rst_axi_ni && axi_rvalid_o === 1'b1 && !ar_done) fail("AXI: rvalid before the read address was accepted");
        if (axi_bvalid_o === 1'b1 && (axi_awready_o === 1'b1 || axi_wready_o === 1'b1))
          fail("AXI: AWREADY or WREADY high while a write response waits");
        if (axi_rvalid_o === 1'b1 && axi_arready_o === 1'b1) fail("AXI: ARREADY high while read data waits");
        if (b_hs) xfer_bresp = axi_bresp_o;
        if (r_hs) begin
          xfer_rresp = axi_rresp_o;
          xfer_rdata = axi_rdata_o;
        end
        if (axi_bvalid_o === 1'b1) b_seen++;
        if (axi_rvalid_o === 1'b1) r_seen++;

        axi_tick();
        if (rst_axi_ni !== 1'b1) begin
          xfer_aborted = 1'b1;
          break;
        end
        if (aw_hs) aw_done = 1'b1;
        if (w_hs) w_done = 1'b1;
        if (ar_hs) ar_done = 1'b1;
        if (b_hs) b_done = 1'b1;
        if (r_hs) r_done = 1'b1;
        if (aw_done && w_done && b_done && ar_done && r_done) break;
        k++;
        if (k > 3000) fail($sformatf("AXI: transfer (write %0d at %h, read %0d at %h) hangs", xfer_do_w, xfer_waddr, xfer_do_r, xfer_raddr));
      end
      axi_idle();
      axi_done_cycle = cyc;
      axi_last_cycles = int'(cyc - start);
      if (xfer_mirror && xfer_do_w && !xfer_aborted && xfer_bresp === OKAY) mirror_write(xfer_waddr, xfer_wdata);
      axi_busy = 1'b0;
      xfer_pending = 1'b0;
    end
  end

  task automatic axi_xfer(input bit do_w, input logic [11:0] waddr, input logic [31:0] wdata,
                          input logic [3:0] wstrb, input bit do_r, input logic [11:0] raddr,
                          input int aw_delay, input int w_delay,
                          output logic [1:0] bresp, output logic [1:0] rresp,
                          output logic [31:0] rdata, output bit aborted);
    xfer_do_w = do_w;
    xfer_waddr = waddr;
    xfer_wdata = wdata;
    xfer_wstrb = wstrb;
    xfer_do_r = do_r;
    xfer_raddr = raddr;
    xfer_aw_delay = aw_delay;
    xfer_w_delay = w_delay;
    xfer_pending = 1'b1;
    wait (!xfer_pending);
    xfer_mirror = 1'b0;
    bresp = xfer_bresp;
    rresp = xfer_rresp;
    rdata = xfer_rdata;
    aborted = xfer_aborted;
  endtask

  task automatic axi_write(input logic [11:0] a, input logic [31:0] d, input logic [3:0] s, output logic [1:0] resp);
    logic [1:0] rresp;
    logic [31:0] rdata;
    bit aborted;
    axi_xfer(1'b1, a, d, s, 1'b0, '0, 0, 0, resp, rresp, rdata, aborted);
    if (aborted) fail("AXI: write abandoned");
  endtask

  task automatic axi_read(input logic [11:0] a, output logic [31:0] d, output logic [1:0] resp);
    logic [1:0] bresp;
    bit aborted;
    axi_xfer(1'b0, '0, '0, '0, 1'b1, a, 0, 0, bresp, resp, d, aborted);
    if (aborted) fail("AXI: read abandoned");
  endtask

  // REGISTER ACCESS
  task automatic reg_write(input logic [11:0] a, input logic [31:0] d);
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    bit aborted;
    xfer_mirror = 1'b1;
    axi_xfer(1'b1, a, d, 4'hF, 1'b0, '0, 0, 0, bresp, rresp, rdata, aborted);
    if (aborted || bresp !== OKAY) fail($sformatf("AXI: write of %h to %h answered %b", d, a, bresp));
  endtask

  task automatic reg_read(input logic [11:0] a, output logic [31:0] d);
    logic [1:0] bresp;
    logic [1:0] rresp;
    bit aborted;
    axi_xfer(1'b0, '0, '0, '0, 1'b1, a, 0, 0, bresp, rresp, d, aborted);
    if (aborted || rresp !== OKAY) fail($sformatf("AXI: read of %h answered %b", a, rresp));
  endtask

  task automatic reg_expect(input logic [11:0] a, input logic [31:0] expected, input string what);
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] d;
    bit aborted;
    axi_xfer(1'b0, '0, '0, '0, 1'b1, a, 0, 0, bresp, rresp, d, aborted);
    if (aborted || rresp !== OKAY || d !== expected)
      fail($sformatf("AXI: %s at %h reads %h (resp %b), expected %h", what, a, d, rresp, expected));
  endtask

  function automatic logic [11:0] part_addr(int p, int offset);
    return 12'('h800 + 'h100 * p + offset);
  endfunction

  function automatic logic [11:0] lane_addr(int c, int offset);
    return part_addr(c / LANES, 'h20 + 'h10 * (c % LANES) + offset);
  endfunction

  // Writes CH_ENABLE of every partition from a 31-bit channel mask.
  task automatic set_enables(logic [30:0] mask);
    for (int p = 0; p < NUM_PART; p++) reg_write(part_addr(p, 'h00), 32'({1'b0, mask} >> (LANES * p)) & 32'hFF);
  endtask

  task automatic wait_reset_done();
    logic [31:0] d;
    int tries;
    tries = 0;
    do begin
      reg_read(12'h008, d);
      tries++;
      if (tries > 50) fail("STATUS never reports every partition out of reset");
    end while (d[3:0] != 4'hF);
  endtask

  // AXI MONITOR
  // Outside a transfer no response may appear, and the ready and valid
  // outputs fall during a reset.
  always @(negedge clk_i) begin
    if (clk_axi_i === 1'b0) begin
      axi_rst_ticks = rst_axi_ni ? 0 : axi_rst_ticks + 1;
      core_rst_ticks = rst_ni ? 0 : core_rst_ticks + 1;
      if (!axi_busy && rst_axi_ni && (axi_bvalid_o === 1'b1 || axi_rvalid_o === 1'b1))
        fail("AXI: response without a transfer");
      if (axi_rst_ticks > 3 && {axi_awready_o, axi_wready_o, axi_arready_o, axi_bvalid_o, axi_rvalid_o} !== 5'b0)
        fail("AXI: ready or valid output high during the AXI reset");
      if (core_rst_ticks > 8 && {axi_awready_o, axi_wready_o, axi_arready_o} !== 3'b0)
        fail("AXI: ready output high during the core reset");
    end
  end
