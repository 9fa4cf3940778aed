// Cells that the coincidence count adds to release 1.3's register file.
module hag_eco1_cells (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        test_en_i,
  input  logic        answer_clk_i,   // gated clock of the answer register

  // RELEASE 1.3 REGISTERS
  input  logic        access_q,
  input  logic        we_q,
  input  logic [11:2] addr_q,
  input  logic        wdata_q,        // bit 0
  input  logic        perf_run,
  input  logic        coinc_valid,    // hag_coinc output register
  input  logic        coinc_flag,
  input  logic        coinc_ready,    // hag_packer input skid
  input  logic [15:0] rdata_q,

  // RELEASE 1.3 NEXT STATE AND READ DATA
  input  logic [1:0]  rdata_d,
  input  logic        err_d,
  output logic [1:0]  rdata_eco_d,
  output logic        err_eco_d,
  output logic [15:0] rdata_o
);

  logic        id_read;
  logic        count_read;
  logic        perf_start;
  logic        coinc_event;
  logic        count_enable;
  logic [1:0]  count_clk;
  logic [15:0] coinc_count_q;
  logic [15:0] count_next;
  logic        count_read_q;

  // DECODE
  // A local access is decoded in the cycle of access_q. Release 1.3 answers
  // 0x028 with SLVERR, which the decode clears.
  assign id_read = access_q && addr_q == 10'h000;
  assign count_read = access_q && addr_q == 10'h00A;
  assign perf_start = access_q && we_q && addr_q == 10'h060 && wdata_q && !perf_run;

  // COUNT
  assign coinc_event = coinc_valid && coinc_ready && coinc_flag;
  assign count_enable = perf_start || (perf_run && coinc_event && coinc_count_q != 16'hFFFF);
  assign count_next = coinc_count_q + 1'b1;

  // A gate for each byte keeps each gated clock within the fanout limit of
  // eight, since the tree that the gates hang from is not built again.
  for (genvar half = 0; half < 2; half++) begin : g_count_byte
    hag_clock_gate u_count_gate (
      .clk_i     (clk_i),
      .en_i      (count_enable),
      .test_en_i (test_en_i),
      .clk_o     (count_clk[half])
    );

    always_ff @(posedge count_clk[half] or negedge rst_ni) begin
      if (!rst_ni) begin
        coinc_count_q[8*half +: 8] <= '0;
      end else if (perf_start) begin
        coinc_count_q[8*half +: 8] <= '0;
      end else begin
        coinc_count_q[8*half +: 8] <= count_next[8*half +: 8];
      end
    end
  end

  // ANSWER
  // The answer register loads in the decode cycle and when a partition
  // answers, with access_q low.
  always_ff @(posedge answer_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      count_read_q <= 1'b0;
    end else begin
      count_read_q <= count_read;
    end
  end

  // ID bit 0 falls and bit 1 rises for release 1.4 (0x4841_4702).
  assign rdata_eco_d[0] = rdata_d[0] && !id_read;
  assign rdata_eco_d[1] = rdata_d[1] || id_read;
  assign err_eco_d = err_d && !count_read;
  assign rdata_o = rdata_q | (count_read_q ? coinc_count_q : 16'd0);

endmodule
