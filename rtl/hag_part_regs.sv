// Partition registers behind the register bus.
module hag_part_regs
  import hag_pkg::*;
(
  input  logic                                clk_i,
  input  logic                                rst_ni,
  input  logic                                cfg_req_i,
  input  logic                                cfg_we_i,
  input  logic [CFG_ADDR_W-1:0]               cfg_addr_i,
  input  logic [31:0]                         cfg_wdata_i,
  output logic                                cfg_ack_o,
  output logic [31:0]                         cfg_rdata_o,
  output logic [LANES-1:0]                    enable_o,
  output logic [LANES*THRESH_W-1:0]           threshold_o,
  output logic [LANES*SHIFT_W-1:0]            shift_o,
  output logic [LANES*TAPS*WEIGHT_W-1:0]      weights_o,
  input  logic [LANES*SAMPLE_W-1:0]           baseline_i,
  input  logic [LANES-1:0]                    drop_i,
  input  logic [LEVEL_W-1:0]                  level_i,
  input  logic                                rst_done_i,
  output logic                                busy_o          // request or acknowledge in flight
);

  localparam int DROPS_W = 16;
  localparam int LANE_BASE = 2;                 // lane registers start at 0x20
  localparam logic [WEIGHT_W-1:0] WEIGHT_RESET = 8'h01;

  // BUS PIN REGISTERS
  logic                   req_q;
  logic                   we_q;
  logic [CFG_ADDR_W-1:0]  addr_q;
  logic [31:0]            wdata_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      req_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      req_q <= cfg_req_i;
      we_q <= cfg_we_i;
    end
  end

  // Address and write data are read only with req_q, so they load only with
  // a request.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      addr_q <= '0;
      wdata_q <= '0;
    end else if (cfg_req_i) begin
      addr_q <= cfg_addr_i;
      wdata_q <= cfg_wdata_i;
    end
  end

  assign busy_o = req_q || cfg_ack_o;

  // DECODE
  // Offsets 0x20 + 0x10l hold lane l, with the word in bits [3:2].
  logic       write;
  logic [3:0] block;
  logic [3:0] lane_index;
  logic [1:0] word;
  logic       lane_block;

  assign write = req_q && we_q;
  assign block = addr_q[7:4];
  assign lane_index = block - 4'(LANE_BASE);
  assign word = addr_q[3:2];
  assign lane_block = block >= 4'(LANE_BASE) && block < 4'(LANE_BASE + LANES);

  // CHANNEL ENABLES
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      enable_o <= '0;
    end else if (write && block == 4'h0 && word == 2'd0) begin
      enable_o <= wdata_q[LANES-1:0];
    end
  end

  // LANE REGISTERS
  logic [31:0] lane_rdata [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                          selected;
    logic [THRESH_W-1:0]           threshold_q;
    logic [SHIFT_W-1:0]            shift_q;
    logic [TAPS*WEIGHT_W-1:0]      weights_q;
    logic [8*WEIGHT_W-1:0]         weights_all;

    assign selected = write && lane_block && lane_index == 4'(l);

    always_ff @(posedge clk_i or negedge rst_ni) begin
      if (!rst_ni) begin
        threshold_q <= THRESH_W'(32);
      end else if (selected && word == 2'd0) begin
        threshold_q <= wdata_q[THRESH_W-1:0];
      end
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
      if (!rst_ni) begin
        shift_q <= SHIFT_W'(4);
      end else if (selected && word == 2'd1) begin
        shift_q <= wdata_q[SHIFT_W-1:0];
      end
    end

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
          weights_q[k*WEIGHT_W +: WEIGHT_W] <= WEIGHT_RESET;
        end else if (selected && word == 2'(2 + k / 4)) begin
          weights_q[k*WEIGHT_W +: WEIGHT_W] <= wdata_q[(k%4)*WEIGHT_W +: WEIGHT_W];
        end
      end
    end

    // Taps at or above TAPS read as zero.
    assign weights_all = (8*WEIGHT_W)'(weights_q);

    always_comb begin
      case (word)
        2'd0: lane_rdata[l] = 32'(threshold_q);
        2'd1: lane_rdata[l] = {6'b0, baseline_i[l*SAMPLE_W +: SAMPLE_W], 13'b0, shift_q};
        2'd2: lane_rdata[l] = weights_all[31:0];
        default: lane_rdata[l] = weights_all[63:32];
      endcase
    end

    assign threshold_o[l*THRESH_W +: THRESH_W] = threshold_q;
    assign shift_o[l*SHIFT_W +: SHIFT_W] = shift_q;
    assign weights_o[l*TAPS*WEIGHT_W +: TAPS*WEIGHT_W] = weights_q;
  end

  // DROP COUNTER
  logic [DROPS_W-1:0]     drops_q;
  logic [DROPS_W:0]       drops_sum;

  always_comb begin
    drops_sum = {1'b0, drops_q};
    for (int l = 0; l < LANES; l++) begin
      drops_sum = drops_sum + drop_i[l];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      drops_q <= '0;
    end else if (|drop_i) begin
      drops_q <= drops_sum[DROPS_W] ? '1 : drops_sum[DROPS_W-1:0];
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (lane_block) begin
      read_value = lane_rdata[lane_index[2:0]];
    end else if (block == 4'h0) begin
      case (word)
        2'd0: read_value = 32'(enable_o);
        2'd1: read_value = {15'b0, rst_done_i, 6'b0, level_i};
        2'd2: read_value = 32'(drops_q);
        default: read_value = '0;
      endcase
    end
  end

  // The read data loads with a request and once after it, so that it
  // returns to zero in the cycle after its acknowledge.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      cfg_ack_o <= 1'b0;
    end else begin
      cfg_ack_o <= req_q;
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      cfg_rdata_o <= '0;
    end else if (req_q || cfg_ack_o) begin
      cfg_rdata_o <= req_q && !we_q ? read_value : '0;
    end
  end

endmodule
