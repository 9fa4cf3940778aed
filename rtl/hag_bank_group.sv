// Four store banks on one bank-port channel with their read-data register.
module hag_bank_group #(
  parameter int GROUP = 0
) (
  input  logic             clk_i,
  input  logic             rst_ni,
  input  logic [5:0]       grant_valid_i,  // 0 to 3 writers, 4 packer, 5 readout
  input  logic [5:0][11:0] grant_addr_i,
  input  logic [4:0][63:0] grant_data_i,
  output logic [63:0]      rdata_o         // zero in cycles without a read
);

  localparam int WRITE_PORTS = 5;
  localparam int READ_PORT = 5;

  logic [3:0]       bank_en;
  logic [3:0]       bank_we;
  logic [3:0]       bank_read;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;
  logic [3:0]       read_select;

  // LOCAL BANK DRIVE
  // The arbiter grants a bank to one port at most, so the drive is an OR of
  // the granted port's fields and stays at zero while the bank is idle.
  for (genvar k = 0; k < 4; k++) begin : g_drive
    localparam logic [3:0] BANK = 4'(4 * GROUP + k);

    logic [5:0] hit;

    for (genvar p = 0; p < 6; p++) begin : g_hit
      assign hit[p] = grant_valid_i[p] && grant_addr_i[p][3:0] == BANK;
    end

    always_comb begin
      bank_addr[k] = '0;
      for (int p = 0; p < 6; p++) begin
        bank_addr[k] |= {8{hit[p]}} & grant_addr_i[p][11:4];
      end
    end

    always_comb begin
      bank_wdata[k] = '0;
      for (int p = 0; p < WRITE_PORTS; p++) begin
        bank_wdata[k] |= {64{hit[p]}} & grant_data_i[p];
      end
    end

    assign bank_en[k] = |hit;
    assign bank_we[k] = |hit[WRITE_PORTS-1:0];
    assign bank_read[k] = hit[READ_PORT];
  end

  // BANKS
  hag_sram_1p_256x64 u_bank0 (
    .clk_i   (clk_i),
    .en_i    (bank_en[0]),
    .we_i    (bank_we[0]),
    .addr_i  (bank_addr[0]),
    .wdata_i (bank_wdata[0]),
    .rdata_o (bank_rdata[0])
  );

  hag_sram_1p_256x64 u_bank1 (
    .clk_i   (clk_i),
    .en_i    (bank_en[1]),
    .we_i    (bank_we[1]),
    .addr_i  (bank_addr[1]),
    .wdata_i (bank_wdata[1]),
    .rdata_o (bank_rdata[1])
  );

  hag_sram_1p_256x64 u_bank2 (
    .clk_i   (clk_i),
    .en_i    (bank_en[2]),
    .we_i    (bank_we[2]),
    .addr_i  (bank_addr[2]),
    .wdata_i (bank_wdata[2]),
    .rdata_o (bank_rdata[2])
  );

  hag_sram_1p_256x64 u_bank3 (
    .clk_i   (clk_i),
    .en_i    (bank_en[3]),
    .we_i    (bank_we[3]),
    .addr_i  (bank_addr[3]),
    .wdata_i (bank_wdata[3]),
    .rdata_o (bank_rdata[3])
  );

  // READ SELECT
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      read_select <= '0;
    end else begin
      read_select <= bank_read;
    end
  end

  // READ DATA REGISTER
  // Only the select lies between the macro outputs and this register, because
  // the macro leaves about 2 ns of the cycle after its 5.2 ns access.
  always_ff @(posedge clk_i or negedge rst_ni) begin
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
