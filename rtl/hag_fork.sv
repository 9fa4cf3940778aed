// Pin registers of one partition stream and its fork to the store writer and the merge queue.
module hag_fork
  import hag_pkg::*;
#(
  parameter int PART = 0
) (
  input  logic                 clk_i,
  input  logic                 rst_ni,
  input  logic                 test_en_i,

  // PARTITION PINS
  input  logic                 part_valid_i,
  input  logic [REC_W-1:0]     part_data_i,
  input  logic [STAMP_W-1:0]   part_wmark_i,
  input  logic [LEVEL_W-1:0]   part_level_i,
  output logic                 part_ready_o,

  // STORE WRITER
  output logic                 wr_valid_o,
  output logic [REC_W-1:0]     wr_data_o,
  input  logic                 wr_ready_i,

  // MERGE QUEUE
  output logic                 held_valid_o,    // record held at the fork
  output logic [REC_W-1:0]     held_data_o,
  output logic                 copy_push_o,     // held record enters the merge queue
  input  logic                 copy_room_i,     // merge queue can take a record this cycle
  output logic [STAMP_W-1:0]   wmark_o,         // watermark, delayed to match a record

  // CONFIGURATION
  input  logic                 ring_en_i,
  input  logic                 merge_en_i,
  input  logic [LEVEL_W-1:0]   drop_mark_i,

  // STATUS
  output logic [LEVEL_W-1:0]   level_o,
  output logic                 drop_event_o,
  output logic [15:0]          drop_count_o
);

  logic                     merge_ok;
  logic                     accept;
  logic                     take;
  logic                     drop;
  logic [REC_W-PART_W-1:0]  held_q;   // record without its partition bits

  // ACCEPTANCE
  assign merge_ok = !merge_en_i || copy_room_i || (level_o >= drop_mark_i);
  assign accept = held_valid_o && merge_ok && (wr_ready_i || !ring_en_i);
  assign copy_push_o = accept && merge_en_i && copy_room_i;
  assign drop = accept && merge_en_i && !copy_room_i;
  assign take = part_valid_i && part_ready_o;

  assign wr_valid_o = held_valid_o && merge_ok && ring_en_i;
  assign wr_data_o = held_data_o;

  // CLOCK GATE
  // The partition's level rises at least three cycles before its first
  // valid, so the holding registers run only while the level is not zero,
  // a record is held or a drop is reported. A ready still low from reset
  // keeps the gate open until it rises.
  logic gclk;

  hag_clock_gate u_fork_gate (
    .clk_i     (clk_i),
    .en_i      (level_o != '0 || held_valid_o || drop_event_o || !part_ready_o),
    .test_en_i (test_en_i),
    .clk_o     (gclk)
  );

  // PIN REGISTERS
  // The holding register is the top's register on the record pins. The
  // ready is high only while it is empty, so its data loads on the ready
  // alone and the late pins see no logic but the load mux. The partitions
  // are one hardened block and send the lane alone in the channel field, so
  // the upper channel bits are the partition number, added here and not
  // stored.
  always_ff @(posedge gclk) begin
    if (part_ready_o) begin
      held_q <= {part_data_i[REC_W-1:REC_PART_LSB+PART_W], part_data_i[REC_PART_LSB-1:0]};
    end
  end

  assign held_data_o = {held_q[REC_W-PART_W-1:REC_PART_LSB], PART_W'(PART), held_q[REC_PART_LSB-1:0]};

  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      held_valid_o <= 1'b0;
      part_ready_o <= 1'b0;
    end else begin
      held_valid_o <= take || (held_valid_o && !accept);
      part_ready_o <= !take && (!held_valid_o || accept);
    end
  end

  // The watermark and level follow the pins on the free clock.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      wmark_o <= '0;
      level_o <= '0;
    end else begin
      wmark_o <= part_wmark_i;
      level_o <= part_level_i;
    end
  end

  // DROP COUNT
  always_ff @(posedge gclk or negedge rst_ni) begin
    if (!rst_ni) begin
      drop_event_o <= 1'b0;
      drop_count_o <= '0;
    end else begin
      drop_event_o <= drop;
      if (drop && drop_count_o != '1) begin
        drop_count_o <= drop_count_o + 1'b1;
      end
    end
  end

endmodule
