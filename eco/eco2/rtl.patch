diff --git a/rtl/vse_ahb.sv b/rtl/vse_ahb.sv
index 2f1cd6a..d3ebbdb 100644
--- a/rtl/vse_ahb.sv
+++ b/rtl/vse_ahb.sv
@@ -33,7 +33,9 @@ module vse_ahb #(
   input  logic        load_busy,
   input  logic [1:0]  slot_busy,
   input  logic        axi_error,
-  input  logic        frame_sent
+  input  logic        frame_sent,
+  input  logic [1:0]  count_brute,
+  output logic [1:0]  fallback
 );
 
   // Word index of the fabric status register, the last one in the map
@@ -209,7 +211,9 @@ module vse_ahb #(
     .load_busy           (load_busy),
     .slot_busy           (slot_busy),
     .axi_error           (axi_error),
-    .frame_sent          (frame_sent)
+    .frame_sent          (frame_sent),
+    .count_brute         (count_brute),
+    .fallback            (fallback)
   );
 
 endmodule
diff --git a/rtl/vse_regs.sv b/rtl/vse_regs.sv
index 03ba38d..9efa3e7 100644
--- a/rtl/vse_regs.sv
+++ b/rtl/vse_regs.sv
@@ -24,7 +24,9 @@ module vse_regs #(
   input  logic        load_busy,
   input  logic [1:0]  slot_busy,
   input  logic        axi_error,
-  input  logic        frame_sent
+  input  logic        frame_sent,
+  input  logic [1:0]  count_brute,
+  output logic [1:0]  fallback
 );
 
   // Word index of each register
@@ -93,15 +95,17 @@ module vse_regs #(
   // Load request, error flag and frame count
   // --------------------------------------------------------------------------
 
-  // A new error in the cycle of a clearing write stays set
+  // A new error or brute decision in the cycle of a clearing write stays set
   always_ff @(posedge clk) begin
     if (core_rst) begin
       load_request <= 1'b0;
       error_axi    <= 1'b0;
       query_count  <= '0;
+      fallback     <= '0;
     end else begin
       load_request <= write & (access_index == INDEX_CTRL) & access_wdata[8];
       error_axi    <= axi_error | (error_axi & ~(write & (access_index == INDEX_ERROR) & access_wdata[0]));
+      fallback     <= count_brute | (fallback & ~({2{write & (access_index == INDEX_STATUS)}} & access_wdata[4:3]));
       if (frame_sent) begin
         query_count <= query_count + 16'd1;
       end
@@ -116,7 +120,7 @@ module vse_regs #(
     case (access_index)
       INDEX_ID:              access_rdata = ID_VALUE;
       INDEX_CTRL:            access_rdata = {31'd0, cfg_enable};
-      INDEX_STATUS:          access_rdata = {27'd0, 2'b00, slot_busy, load_busy};
+      INDEX_STATUS:          access_rdata = {27'd0, fallback, slot_busy, load_busy};
       INDEX_ERROR:           access_rdata = {31'd0, error_axi};
       INDEX_BRUTE_THRESHOLD: access_rdata = {16'd0, cfg_brute_threshold};
       INDEX_MIN_PASS:        access_rdata = {26'd0, cfg_min_pass};
diff --git a/rtl/vse_result.sv b/rtl/vse_result.sv
index ed3b1f1..ffb4fff 100644
--- a/rtl/vse_result.sv
+++ b/rtl/vse_result.sv
@@ -10,6 +10,7 @@ module vse_result (
   input  logic [1:0]  frame_request,
   input  logic [7:0]  tag0,
   input  logic [7:0]  tag1,
+  input  logic [1:0]  fallback,
   output logic [1:0]  frame_done,
   output logic [3:0]  beam_read_rank,
   input  logic [4:0]  beam0_count,
@@ -110,6 +111,7 @@ module vse_result (
   logic [3:0]  data_rank;
   logic        data_slot;
   logic        data_empty;
+  logic        data_fallback;
 
   assign beam_count = active_slot ? beam1_count : beam0_count;
   assign beam_dist  = active_slot ? beam1_read_dist : beam0_read_dist;
@@ -142,14 +144,25 @@ module vse_result (
     end
   end
 
-  // Reserved bits and the fallback flag are constant 0
+  // The fallback bit is loaded on the free clock with its own enable, since
+  // it was added to the routed layout where no spare register sits behind
+  // the data gate
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      data_fallback <= 1'b0;
+    end else if (load_beat) begin
+      data_fallback <= fallback[active_slot];
+    end
+  end
+
+  // Reserved bits are constant 0
   assign result_data[22:0]  = data_dist;
   assign result_data[23]    = 1'b0;
   assign result_data[39:24] = data_id;
   assign result_data[47:40] = data_tag;
   assign result_data[51:48] = data_rank;
   assign result_data[52]    = data_slot;
-  assign result_data[53]    = 1'b0;
+  assign result_data[53]    = data_fallback;
   assign result_data[54]    = data_empty;
   assign result_data[63:55] = '0;
 
diff --git a/rtl/vse_tile.sv b/rtl/vse_tile.sv
index 9c3ad89..40694f9 100644
--- a/rtl/vse_tile.sv
+++ b/rtl/vse_tile.sv
@@ -93,6 +93,8 @@ module vse_tile #(
   logic [1:0]  slot_busy;
   logic        axi_error;
   logic [1:0]  frame_done;
+  logic [1:0]  count_brute;
+  logic [1:0]  fallback;
 
   vse_ahb #(
     .LANES (LANES)
@@ -124,7 +126,9 @@ module vse_tile #(
     .load_busy           (load_busy),
     .slot_busy           (slot_busy),
     .axi_error           (axi_error),
-    .frame_sent          (|frame_done)
+    .frame_sent          (|frame_done),
+    .count_brute         (count_brute),
+    .fallback            (fallback)
   );
 
   // ==========================================================================
@@ -188,7 +192,6 @@ module vse_tile #(
 
   logic [1:0]   count_request;
   logic [1:0]   count_done;
-  logic [1:0]   count_brute;
   logic [1:0]   brute_request;
   logic [1:0]   brute_id_valid;
   logic [1:0][14:0] brute_id;
@@ -542,6 +545,7 @@ module vse_tile #(
     .frame_request   (frame_request),
     .tag0            (tag0),
     .tag1            (tag1),
+    .fallback        (fallback),
     .frame_done      (frame_done),
     .beam_read_rank  (beam_read_rank),
     .beam0_count     (beam0_count),
