// Occupancy throttle that moves each partition's threshold offset with hysteresis.
module hag_throttle
  import hag_pkg::*;
(
  input  logic                                   clk_i,
  input  logic                                   rst_ni,
  input  logic [NUM_PART-1:0][LEVEL_W-1:0]       level_i,
  input  logic [NUM_PART-1:0]                    drop_event_i,
  input  logic [NUM_PART-1:0]                    lost_event_i,
  input  logic [LEVEL_W-1:0]                     thr_high_i,
  input  logic [LEVEL_W-1:0]                     thr_low_i,
  input  logic [15:0]                            thr_period_i,
  input  logic [5:0]                             thr_step_i,
  input  logic                                   thr_ring_i,
  output logic [NUM_PART-1:0][OFFSET_W-1:0]      offset_o
);

  localparam logic [OFFSET_W-1:0] OFFSET_MAX = '1;

  logic [15:0]                  cycle;
  logic                         period_end;
  logic [NUM_PART-1:0]          pressure;
  logic [NUM_PART-1:0]          busy;
  logic [NUM_PART-1:0]          raise;
  logic [NUM_PART-1:0]          quiet;
  logic [NUM_PART-1:0][OFFSET_W:0] raised;
  logic [NUM_PART-1:0][OFFSET_W:0] lowered;

  // PERIOD
  // A period of 0 holds the counter and the flags cleared, which stops the
  // throttle with the offsets as they are.
  assign period_end = (thr_period_i != '0) && ({1'b0, cycle} + 17'd1 >= {1'b0, thr_period_i});

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      cycle <= '0;
    end else if (period_end || thr_period_i == '0) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 1'b1;
    end
  end

  // PRESSURE FLAGS
  always_comb begin
    for (int p = 0; p < NUM_PART; p++) begin
      busy[p] = (level_i[p] >= thr_high_i) || drop_event_i[p] || (thr_ring_i && lost_event_i[p]);
      raise[p] = pressure[p] || busy[p];
      raised[p] = {1'b0, offset_o[p]} + {1'b0, thr_step_i};
      lowered[p] = {1'b0, offset_o[p]} - {1'b0, thr_step_i};
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      pressure <= '0;
      quiet <= '1;
    end else begin
      for (int p = 0; p < NUM_PART; p++) begin
        if (period_end || thr_period_i == '0) begin
          pressure[p] <= 1'b0;
          quiet[p] <= 1'b1;
        end else begin
          pressure[p] <= raise[p];
          quiet[p] <= quiet[p] && (level_i[p] <= thr_low_i);
        end
      end
    end
  end

  // OFFSETS
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      offset_o <= '0;
    end else if (period_end) begin
      for (int p = 0; p < NUM_PART; p++) begin
        if (raise[p]) begin
          offset_o[p] <= raised[p][OFFSET_W] ? OFFSET_MAX : raised[p][OFFSET_W-1:0];
        end else if (quiet[p] && (level_i[p] <= thr_low_i)) begin
          offset_o[p] <= lowered[p][OFFSET_W] ? '0 : lowered[p][OFFSET_W-1:0];
        end
      end
    end
  end

endmodule
