// Four store banks on one bank-port channel with their read-data register.
// The central column selects each bank's drive; the group holds the banks and
// the read select after them.
module hag_bank_group (
  input  logic             clk_i,
  input  logic             rst_ni,
  input  logic             test_en_i,
  input  logic [3:0]       bank_en_i,
  input  logic [3:0]       bank_we_i,
  input  logic [3:0][7:0]  bank_addr_i,
  input  logic [3:0][63:0] bank_wdata_i,
  output logic [63:0]      rdata_o         // zero in cycles without a read
);

  logic [3:0][63:0] bank_rdata;
  logic [3:0]       read_select;

  // BANKS
  hag_sram_1p_256x64 u_bank0 (
    .clk_i   (clk_i),
    .en_i    (bank_en_i[0]),
    .we_i    (bank_we_i[0]),
    .addr_i  (bank_addr_i[0]),
    .wdata_i (bank_wdata_i[0]),
    .rdata_o (bank_rdata[0])
  );

  hag_sram_1p_256x64 u_bank1 (
    .clk_i   (clk_i),
    .en_i    (bank_en_i[1]),
    .we_i    (bank_we_i[1]),
    .addr_i  (bank_addr_i[1]),
    .wdata_i (bank_wdata_i[1]),
    .rdata_o (bank_rdata[1])
  );

  hag_sram_1p_256x64 u_bank2 (
    .clk_i   (clk_i),
    .en_i    (bank_en_i[2]),
    .we_i    (bank_we_i[2]),
    .addr_i  (bank_addr_i[2]),
    .wdata_i (bank_wdata_i[2]),
    .rdata_o (bank_rdata[2])
  );

  hag_sram_1p_256x64 u_bank3 (
    .clk_i   (clk_i),
    .en_i    (bank_en_i[3]),
    .we_i    (bank_we_i[3]),
    .addr_i  (bank_addr_i[3]),
    .wdata_i (bank_wdata_i[3]),
    .rdata_o (bank_rdata[3])
  );

  // READ SELECT
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      read_select <= '0;
    end else begin
      read_select <= bank_en_i & ~bank_we_i;
    end
  end

  // READ DATA CLOCK
  // The register loads with a read select and once after it, to return to
  // zero. A gate rather than a load enable keeps the macro paths free.
  logic read_q;
  logic rdata_clk;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      read_q <= 1'b0;
    end else begin
      read_q <= |read_select;
    end
  end

  hag_clock_gate u_rdata_gate (
    .clk_i     (clk_i),
    .en_i      (|read_select || read_q),
    .test_en_i (test_en_i),
    .clk_o     (rdata_clk)
  );

  // READ DATA REGISTER
  // Only the select lies between the macro outputs and this register, because
  // the macro leaves about 2 ns of the cycle after its 5.2 ns access.
  always_ff @(posedge rdata_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      rdata_o <= '0;
    end else begin
      rdata_o <= ({64{read_select[0]}} & bank_rdata[0])
               | ({64{read_select[1]}} & bank_rdata[1])
               | ({64{read_select[2]}} & bank_rdata[2])
               | ({64{read_select[3]}} & bank_rdata[3]);
    end
  end

endmodule
