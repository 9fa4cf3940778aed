// Partition hit FIFO of 512 records in two SRAM macros, with prefetch and output register.
module hag_hit_fifo
  import hag_pkg::*;
(
  input  logic                        clk_i,          // macros
  input  logic                        gated_clk_i,    // registers, stopped while empty
  input  logic                        rst_ni,
  input  logic                        test_en_i,
  input  logic                        claim_i,        // merge takes a record in this cycle
  output logic                        room_o,
  input  logic                        wr_valid_i,
  input  logic [REC_W-1:0]            wr_data_i,
  output logic [REC_W-1:0]            out_data_o,
  output logic                        out_valid_o,
  input  logic                        out_ready_i,    // registered hit_ready_i
  output logic [LEVEL_W-1:0]          level_o
);

  localparam int ADDR_W = 9;
  localparam int DEPTH = 1 << ADDR_W;
  localparam int PREFETCH = 3;
  localparam int SLOT_W = 2;
  localparam int HALF_W = REC_W / 2;

  // MACROS
  logic [ADDR_W:0]    wr_ptr_q;
  logic [ADDR_W:0]    rd_ptr_q;
  logic [ADDR_W:0]    stored;
  logic               read;
  logic [HALF_W-1:0]  rd_data_lo;
  logic [HALF_W-1:0]  rd_data_hi;

  hag_sram_2p_512x32 u_sram_lo (
    .clk_i     (clk_i),
    .wr_en_i   (wr_valid_i),
    .wr_addr_i (wr_ptr_q[ADDR_W-1:0]),
    .wr_data_i (wr_data_i[HALF_W-1:0]),
    .rd_en_i   (read),
    .rd_addr_i (rd_ptr_q[ADDR_W-1:0]),
    .rd_data_o (rd_data_lo)
  );

  hag_sram_2p_512x32 u_sram_hi (
    .clk_i     (clk_i),
    .wr_en_i   (wr_valid_i),
    .wr_addr_i (wr_ptr_q[ADDR_W-1:0]),
    .wr_data_i (wr_data_i[REC_W-1:HALF_W]),
    .rd_en_i   (read),
    .rd_addr_i (rd_ptr_q[ADDR_W-1:0]),
    .rd_data_o (rd_data_hi)
  );

  // WRITE AND READ POINTERS
  // A read only targets a written address and a write never fills the last
  // free one, so port B never reads the address that port A writes.
  logic               read_q;
  logic               landed_q;
  logic [SLOT_W-1:0]  pf_count_q;
  logic [SLOT_W:0]    pf_claimed;

  assign stored = wr_ptr_q - rd_ptr_q;
  assign pf_claimed = pf_count_q + read_q + landed_q;
  assign read = stored != '0 && pf_claimed < (SLOT_W+1)'(PREFETCH);

  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      wr_ptr_q <= '0;
    end else if (wr_valid_i) begin
      wr_ptr_q <= wr_ptr_q + 1'b1;
    end
  end

  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      rd_ptr_q <= '0;
    end else if (read) begin
      rd_ptr_q <= rd_ptr_q + 1'b1;
    end
  end

  // ROOM FOR THE MERGE
  // A record the merge takes now is written in the next cycle, behind the one
  // in the merge register, so room is judged on both.
  logic [ADDR_W:0]    stored_next;

  assign stored_next = stored + wr_valid_i - read;

  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      room_o <= 1'b1;
    end else if (claim_i) begin
      room_o <= stored_next < (ADDR_W+1)'(DEPTH - 1);
    end else begin
      room_o <= stored_next < (ADDR_W+1)'(DEPTH);
    end
  end

  // READ CAPTURE
  // The capture clock opens only in the cycle after a read, on read_q. A
  // load enable here would put a multiplexer on the path from the macros.
  logic [REC_W-1:0]   capture_q;
  logic               capture_clk;

  hag_clock_gate u_capture_gate (
    .clk_i     (gated_clk_i),
    .en_i      (read_q),
    .test_en_i (test_en_i),
    .clk_o     (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      capture_q <= '0;
    end else begin
      capture_q <= {rd_data_hi, rd_data_lo};
    end
  end

  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      read_q <= 1'b0;
      landed_q <= 1'b0;
    end else begin
      read_q <= read;
      landed_q <= read_q;
    end
  end

  // PREFETCH BUFFER
  logic [REC_W-1:0]   pf_data_q [PREFETCH];
  logic [SLOT_W-1:0]  pf_head_q;
  logic [SLOT_W-1:0]  pf_tail_q;
  logic               load;

  // Each slot and the output register have a gate of their own, since
  // synthesis adds none behind the FIFO's gate.
  for (genvar s = 0; s < PREFETCH; s++) begin : g_slot
    logic slot_clk;

    hag_clock_gate u_slot_gate (
      .clk_i     (gated_clk_i),
      .en_i      (landed_q && pf_tail_q == SLOT_W'(s)),
      .test_en_i (test_en_i),
      .clk_o     (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        pf_data_q[s] <= '0;
      end else begin
        pf_data_q[s] <= capture_q;
      end
    end
  end

  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      pf_tail_q <= '0;
    end else if (landed_q) begin
      pf_tail_q <= pf_tail_q == SLOT_W'(PREFETCH - 1) ? '0 : pf_tail_q + 1'b1;
    end
  end

  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      pf_head_q <= '0;
    end else if (load) begin
      pf_head_q <= pf_head_q == SLOT_W'(PREFETCH - 1) ? '0 : pf_head_q + 1'b1;
    end
  end

  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      pf_count_q <= '0;
    end else begin
      pf_count_q <= pf_count_q + landed_q - load;
    end
  end

  // OUTPUT REGISTER
  // Ready is registered at the pins, so a record shown in one cycle learns of
  // its transfer only in the next. Valid therefore drops after every cycle it
  // is shown, and the record is shown again if it was not taken.
  logic               out_full_q;
  logic               taken;

  assign taken = out_full_q && !out_valid_o && out_ready_i;
  assign load = pf_count_q != '0 && (!out_full_q || taken);

  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      out_full_q <= 1'b0;
      out_valid_o <= 1'b0;
    end else begin
      out_full_q <= load || (out_full_q && !taken);
      out_valid_o <= !out_valid_o && (load || (out_full_q && !taken));
    end
  end

  logic [REC_W-1:0]   pf_head_data;

  always_comb begin
    case (pf_head_q)
      2'd0: pf_head_data = pf_data_q[0];
      2'd1: pf_head_data = pf_data_q[1];
      default: pf_head_data = pf_data_q[2];
    endcase
  end

  logic               out_clk;

  hag_clock_gate u_out_gate (
    .clk_i     (gated_clk_i),
    .en_i      (load),
    .test_en_i (test_en_i),
    .clk_o     (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      out_data_o <= '0;
    end else begin
      out_data_o <= pf_head_data;
    end
  end

  // LEVEL
  always_ff @(posedge gated_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      level_o <= '0;
    end else begin
      level_o <= level_o + wr_valid_i - taken;
    end
  end

endmodule
