// Shared sizes, field positions and pipeline constants of the hit aggregator.
package hag_pkg;

  // SIZING
  parameter int TAPS = 2;               // integrator taps per channel, 2 to 8

  // GEOMETRY
  parameter int NUM_PART = 4;
  parameter int LANES = 8;              // channels per partition
  parameter int NUM_PMT = 31;
  parameter int SAMPLE_W = 10;
  parameter int TIME_W = 48;            // time at the top ports
  parameter int STAMP_W = 32;           // time stamp in records and at partition pins
  parameter int OFFSET_W = 6;           // throttle threshold offset
  parameter int LEVEL_W = 10;           // partition FIFO level

  // HIT RECORD
  parameter int REC_W = 64;
  parameter int REC_TIME_LSB = 32;      // [63:32] time stamp
  parameter int REC_CH_LSB = 27;        // [31:27] channel 0..30
  parameter int REC_PART_LSB = 30;      // [31:30] partition, the upper channel bits
  parameter int PART_W = 2;
  parameter int REC_SAT_BIT = 26;       // [26] time over threshold saturated
  parameter int REC_CHARGE_LSB = 8;     // [25:8] charge, signed
  parameter int CHARGE_W = 18;
  parameter int TOT_W = 8;              // [7:0] time over threshold
  parameter int TOT_MAX = 255;

  // CONFIGURATION FIELDS
  parameter int THRESH_W = 10;
  parameter int SHIFT_W = 3;
  parameter int WEIGHT_W = 8;
  parameter int WEIGHT_WORD_W = ((TAPS < 4) ? TAPS : 4) * WEIGHT_W;   // weights in one bus word
  parameter int BASE_FRAC = 6;          // baseline accumulator fraction bits
  parameter int BASE_ACC_W = SAMPLE_W + BASE_FRAC;

  // STREAM ITEMS BETWEEN MERGE4, COINC, DIRSUM AND PACKER
  parameter logic [1:0] ITEM_HIT = 2'd0;
  parameter logic [1:0] ITEM_SLICE = 2'd1;
  parameter logic [1:0] ITEM_GAP = 2'd2;

  // COINCIDENCE
  parameter int WINDOW_W = 16;
  parameter int DIRW_W = 8;             // direction weight, signed
  parameter int PROD_W = 18;            // (weight * charge) >>> 8
  parameter int PROD_SHIFT = 8;
  parameter int SUM_W = 23;
  parameter int SUM_REG_W = 22;         // 31 products of at most 2^16 in magnitude

  // PACKED WORD TYPES, BITS [63:60]
  parameter logic [3:0] PK_HIT = 4'h1;
  parameter logic [3:0] PK_FULL_TIME = 4'h2;
  parameter logic [3:0] PK_SLICE = 4'h3;
  parameter logic [3:0] PK_COINC_A = 4'h4;
  parameter logic [3:0] PK_COINC_B = 4'h5;
  parameter logic [3:0] PK_GAP = 4'h6;
  parameter int DELTA_W = 28;
  parameter int TIME_BASE_EVERY = 64;   // a HIT after 63 words without a time base gets a FULL_TIME word

  // HIT STORE
  parameter int BANKS = 16;
  parameter int BANK_ROWS = 256;
  parameter int STORE_ADDR_W = 12;
  parameter int RINGS = 5;              // raw rings 0..3, packed ring 4
  parameter int RAW_RING_WORDS = 512;
  parameter int PACKED_RING_BASE = 2048;
  parameter int PACKED_RING_WORDS = 2048;
  parameter int RING_MARGIN = 64;       // free slots kept ahead of the writer
  parameter int BURST_MAX = 32;         // words after one burst header
  parameter logic [7:0] BURST_TAG = 8'hA0;
  parameter int WRITER_QUEUE = 4;
  parameter int PACKER_QUEUE = 2;

  // PIPELINE ALIGNMENT
  parameter int TOP_TIME_STAGES = 2;    // top registers from time_i to a partition's time_i pin
  parameter int TOP_ADC_STAGES = 0;     // adc_i reaches the partition pins through buffers only
  parameter int INTEG_STAGES = 2;       // product and sum stages behind a channel's delay line

  // REGISTER BUS TO PARTITIONS
  parameter int CFG_ADDR_W = 8;
  parameter int AXI_ADDR_W = 12;
  // Widest field written, a NEIGHBOUR row or, from four taps on, a weight word
  parameter int REG_WDATA_W = (WEIGHT_WORD_W > NUM_PMT) ? WEIGHT_WORD_W : NUM_PMT;

endpackage
