--- a/rtl/hag.sv
+++ b/rtl/hag.sv
@@ -96,6 +96,7 @@
   logic [NUM_PMT-1:0]                  coinc_mask;
   logic                                coinc_flag;
   logic                                coinc_ready;
+  logic                                coinc_event;
   logic [NUM_PMT-1:0][2:0][PROD_W-1:0] table_prod;
   logic                                sum_valid;
   logic [1:0]                          sum_kind;
@@ -536,6 +537,8 @@
   );
 
   // REGISTER FILE
+  assign coinc_event = coinc_valid && coinc_ready && coinc_flag;
+
   hag_regfile u_regs (
     .clk_i          (clk_i),
     .rst_ni         (regs_rst_n),
@@ -572,7 +575,8 @@
     .ring_lost_i    (ring_lost),
     .thr_offset_i   (thr_offset),
     .perf_offered_i (perf_offered),
-    .perf_taken_i   (perf_taken)
+    .perf_taken_i   (perf_taken),
+    .coinc_i        (coinc_event)
   );
 
   // AXI SLAVE
--- a/rtl/hag_regfile.sv
+++ b/rtl/hag_regfile.sv
@@ -45,11 +45,12 @@
   input  logic [RINGS-1:0][15:0]                 ring_lost_i,
   input  logic [NUM_PART-1:0][OFFSET_W-1:0]      thr_offset_i,
   input  logic [NUM_PART+1:0][15:0]              perf_offered_i,
-  input  logic [NUM_PART+1:0][15:0]              perf_taken_i
+  input  logic [NUM_PART+1:0][15:0]              perf_taken_i,
+  input  logic                                   coinc_i         // a coincidence leaves the coincidence unit
 );
 
   // REGISTER MAP
-  localparam logic [31:0] ID_VALUE = 32'h4841_4701;
+  localparam logic [31:0] ID_VALUE = 32'h4841_4702;
   localparam int W_ID = 0;                  // word addresses, byte address / 4
   localparam int W_CTRL = 1;
   localparam int W_STATUS = 2;
@@ -60,6 +61,7 @@
   localparam int W_THR_CTRL = 7;
   localparam int W_DROP_MARK = 8;
   localparam int W_SLICE_DROPS = 9;
+  localparam int W_COINC_COUNT = 10;
   localparam int W_MERGE_DROPS = 12;
   localparam int W_RING_LOST = 16;
   localparam int W_THR_OFFSET = 24;
@@ -104,6 +106,8 @@
   logic                  we_q;
   logic [AXI_ADDR_W-1:2] addr_q;
   logic [WDATA_W-1:0]    wdata_q;
+  logic [15:0]           coinc_count_q;
+  logic                  count_read_q;    // the answer is a read of COINC_COUNT
 
   logic                  idle;
   logic [6:0]            word;
@@ -116,6 +120,7 @@
   logic [31:0]           local_rdata;
   logic                  issue;
   logic                  local_write;
+  logic                  perf_start;
 
   logic [NUM_PART-1:0][CFG_ADDR_W-3:0] cfg_word_q;
   logic [NUM_PART-1:0][PART_WDATA_W-1:0] cfg_wdata_q;
@@ -159,6 +164,7 @@
       ack_q <= 1'b0;
       err_q <= 1'b0;
       rdata_q <= '0;
+      count_read_q <= 1'b0;
     end else begin
       access_q <= idle && req_i;
 
@@ -172,10 +178,12 @@
         ack_q <= 1'b1;
         err_q <= !(local_space && local_mapped);
         rdata_q <= local_space ? local_rdata : '0;
+        count_read_q <= local_space && word == 7'(W_COINC_COUNT);
       end else if (part_wait_q && |cfg_ack_q) begin
         ack_q <= 1'b1;
         err_q <= 1'b0;
         rdata_q <= 32'(cfg_rdata_q[part_index]);
+        count_read_q <= 1'b0;
       end else if (ack_q && !req_i) begin
         ack_q <= 1'b0;
       end
@@ -184,7 +192,10 @@
 
   assign ack_o = ack_q;
   assign err_o = err_q;
-  assign rdata_o = rdata_q;
+  // COINC_COUNT joins the read data behind the answer register, which keeps
+  // the count off the read mux and its short paths. The slave takes the
+  // count of the cycle in which it takes the answer.
+  assign rdata_o = rdata_q | (count_read_q ? 32'(coinc_count_q) : 32'd0);
 
   // CONFIGURATION REGISTERS
   always_ff @(posedge clk_i or negedge rst_ni) begin
@@ -255,6 +266,21 @@
     end
   end
 
+  // COINCIDENCE COUNT
+  // Cleared by the write that starts the statistics, so that it counts from
+  // the first cycle in which run reads 1, as the store's port statistics do.
+  assign perf_start = local_write && word == 7'(W_PERF_CTRL) && wdata_q[0] && !perf_run_o;
+
+  always_ff @(posedge clk_i or negedge rst_ni) begin
+    if (!rst_ni) begin
+      coinc_count_q <= '0;
+    end else if (perf_start) begin
+      coinc_count_q <= '0;
+    end else if (perf_run_o && coinc_i && coinc_count_q != 16'hFFFF) begin
+      coinc_count_q <= coinc_count_q + 1'b1;
+    end
+  end
+
   // The coincidence's tables have a gate for each word, which opens for a
   // write of that word and in the reset, so that a simulation that starts in
   // reset, and sees no reset edge, still loads the reset values. The gate is
@@ -332,6 +358,9 @@
       7'(W_SLICE_DROPS): begin
         local_rdata[15:0] = slice_drops_i;
       end
+      7'(W_COINC_COUNT): begin
+        local_rdata = '0;
+      end
       [7'(W_MERGE_DROPS) : 7'(W_MERGE_DROPS + NUM_PART - 1)]: begin
         local_rdata[15:0] = merge_drops_i[2'(word - 7'(W_MERGE_DROPS))];
       end
