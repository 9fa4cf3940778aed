// Last-hit table of every PMT and the one-cycle neighbour coincidence compare.
module hag_coinc
  import hag_pkg::*;
(
  input  logic                                   clk_i,
  input  logic                                   rst_ni,
  input  logic                                   test_en_i,

  // ITEMS FROM MERGE
  input  logic                                   in_valid_i,
  input  logic [1:0]                             in_kind_i,
  input  logic [REC_W-1:0]                       in_data_i,
  output logic                                   in_ready_o,

  // CONFIGURATION
  input  logic [WINDOW_W-1:0]                    window_i,
  input  logic [NUM_PMT-1:0][NUM_PMT-1:0]        neighbour_i,
  input  logic [NUM_PMT-1:0][3*DIRW_W-1:0]       dir_weight_i,

  // ITEMS TO DIRECTION SUMS
  output logic                                   out_valid_o,
  output logic [1:0]                             out_kind_o,
  output logic [REC_W-1:0]                       out_data_o,
  output logic [NUM_PMT-1:0]                     out_mask_o,     // matches and the hit's own PMT
  output logic                                   out_coinc_o,    // at least one match
  input  logic                                   out_ready_i,

  // TABLE PRODUCTS, READ BY THE DIRECTION SUMS
  output logic [NUM_PMT-1:0][2:0][PROD_W-1:0]    table_prod_o
);

  localparam int CH_W = 5;

  logic                                 gclk;

  logic                                 select_valid;
  logic [1:0]                           select_kind;
  logic [REC_W-1:0]                     select_data;
  logic [2:0][DIRW_W-1:0]               select_weight;
  logic [2:0][DIRW_W-1:0]               weight;
  logic [CH_W-1:0]                      select_channel;

  logic                                 input_valid;
  logic [1:0]                           input_kind;
  logic [REC_W-1:0]                     input_data;
  logic [2:0][PROD_W-1:0]               input_prod;
  logic [NUM_PMT-1:0]                   input_row;
  logic [NUM_PMT-1:0]                   row;
  logic [2:0][PROD_W-1:0]               prod;
  logic signed [2:0][DIRW_W+CHARGE_W-1:0] product;
  logic                                 input_hit;
  logic [CH_W-1:0]                      input_channel;
  logic [STAMP_W-1:0]                   input_time;
  logic [STAMP_W-WINDOW_W-1:0]          input_high_less;  // upper time bits less one

  logic [NUM_PMT-1:0]                   entry_valid;
  logic [NUM_PMT-1:0][STAMP_W-1:0]      entry_time;
  logic [NUM_PMT-1:0][WINDOW_W-1:0]     age;
  logic [NUM_PMT-1:0]                   borrow;
  logic [NUM_PMT-1:0]                   near;
  logic [NUM_PMT-1:0]                   match;
  logic [NUM_PMT-1:0]                   own;
  logic [NUM_PMT-1:0]                   entry_clk;

  // CLOCK GATE
  // The whole unit moves only on an advance with an item inside, so a stall
  // freezes the input stage and the table write together.
  hag_clock_gate u_gate (
    .clk_i     (clk_i),
    .en_i      (out_ready_i && (in_valid_i || select_valid || input_valid || out_valid_o)),
    .test_en_i (test_en_i),
    .clk_o     (gclk)
  );

  assign in_ready_o = out_ready_i;

  // WEIGHT SELECT
  assign select_channel = select_data[REC_CH_LSB +: CH_W];

  always_comb begin
    weight = '0;
    for (int j = 0; j < NUM_PMT; j++) begin
      weight = weight | (dir_weight_i[j] & {3*DIRW_W{in_data_i[REC_CH_LSB +: CH_W] == CH_W'(j)}});
    end
  end

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= in_valid_i;
    end
  end

  always_ff @(posedge gclk) begin
    select_kind <= in_kind_i;
    select_data <= in_data_i;
    select_weight <= weight;
  end

  // PRODUCTS AND NEIGHBOUR ROW
  always_comb begin
    row = '0;
    for (int j = 0; j < NUM_PMT; j++) begin
      row = row | (neighbour_i[j] & {NUM_PMT{select_channel == CH_W'(j)}});
    end
    for (int j = 0; j < NUM_PMT; j++) begin
      if (select_channel == CH_W'(j)) begin
        row[j] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      product[d] = $signed(select_weight[d]) * $signed(select_data[REC_CHARGE_LSB +: CHARGE_W]);
      prod[d] = product[d][PROD_SHIFT +: PROD_W];
    end
  end

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= select_valid;
    end
  end

  always_ff @(posedge gclk) begin
    input_kind <= select_kind;
    input_data <= select_data;
    input_prod <= prod;
    input_row <= row;
    input_high_less <= select_data[REC_TIME_LSB + WINDOW_W +: STAMP_W - WINDOW_W] - 1'b1;
  end

  // COMPARE AND UPDATE
  assign input_hit = input_valid && (input_kind == ITEM_HIT);
  assign input_channel = input_data[REC_CH_LSB +: CH_W];
  assign input_time = input_data[REC_TIME_LSB +: STAMP_W];

  // The age is below 2^16 only when the upper halves are equal, or differ
  // by one with a borrow from the lower half. Comparing the upper halves for
  // equality keeps a 32-bit subtract out of this one-cycle loop.
  always_comb begin
    for (int j = 0; j < NUM_PMT; j++) begin
      {borrow[j], age[j]} = {1'b0, input_time[WINDOW_W-1:0]} - {1'b0, entry_time[j][WINDOW_W-1:0]};
      near[j] = borrow[j] ? (entry_time[j][STAMP_W-1:WINDOW_W] == input_high_less) : (entry_time[j][STAMP_W-1:WINDOW_W] == input_time[STAMP_W-1:WINDOW_W]);
      match[j] = input_row[j] && entry_valid[j] && near[j] && (age[j] <= window_i);
      own[j] = (input_channel == CH_W'(j));
    end
  end

  // Each entry has a gate of its own, opened only for its write. Enable
  // muxes on the 87 flops of every entry would cost about two cells a flop.
  // Only the valid bit is reset: a match needs it, and the direction sums
  // read an entry's products only through a match or the hit's own write.
  for (genvar j = 0; j < NUM_PMT; j++) begin : g_entry
    logic                       valid_q;
    logic [STAMP_W-1:0]         time_q;
    logic [2:0][PROD_W-1:0]     prod_q;

    hag_clock_gate u_gate (
      .clk_i     (clk_i),
      .en_i      (out_ready_i && input_hit && own[j]),
      .test_en_i (test_en_i),
      .clk_o     (entry_clk[j])
    );

    always_ff @(posedge entry_clk[j] or negedge rst_ni) begin
      if (!rst_ni) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= 1'b1;
      end
    end

    always_ff @(posedge entry_clk[j]) begin
      time_q <= input_time;
      prod_q <= input_prod;
    end

    assign entry_valid[j] = valid_q;
    assign entry_time[j] = time_q;
    assign table_prod_o[j] = prod_q;
  end

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      out_valid_o <= 1'b0;
    end else begin
      out_valid_o <= input_valid;
    end
  end

  always_ff @(posedge gclk) begin
    out_kind_o <= input_kind;
    out_data_o <= input_data;
    out_mask_o <= match | own;
    out_coinc_o <= input_hit && (|match);
  end

endmodule
