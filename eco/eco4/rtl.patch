diff -ruN a/rtl/vse_ahb.sv b/rtl/vse_ahb.sv
--- a/rtl/vse_ahb.sv
+++ b/rtl/vse_ahb.sv
@@ -33,6 +33,7 @@
   input  logic        load_busy,
   input  logic [1:0]  slot_busy,
   input  logic        axi_error,
+  input  logic [2:0]  axi_error_kind,
   input  logic        frame_sent,
   input  logic [1:0]  count_brute,
   output logic [1:0]  fallback
@@ -211,6 +212,7 @@
     .load_busy           (load_busy),
     .slot_busy           (slot_busy),
     .axi_error           (axi_error),
+    .axi_error_kind      (axi_error_kind),
     .frame_sent          (frame_sent),
     .count_brute         (count_brute),
     .fallback            (fallback)
diff -ruN a/rtl/vse_axi.sv b/rtl/vse_axi.sv
--- a/rtl/vse_axi.sv
+++ b/rtl/vse_axi.sv
@@ -64,7 +64,8 @@
   output logic         beat_last,
   output logic [255:0] vector_word,
 
-  output logic         axi_error
+  output logic         axi_error,
+  output logic [2:0]   axi_error_kind
 );
 
   localparam logic [2:0] ID_LOAD    = 3'd0;
@@ -594,4 +595,18 @@
     end
   end
 
+  // The stream of each error beat, in the cycle of axi_error: bit 0 the
+  // bitmap load (ARID 0), bit 1 slot 0 (ARID 2 and 4), bit 2 slot 1 (ARID 3
+  // and 5). The bits need no reset of their own, since the error term is low
+  // in the core reset and r_valid is low after the power-on reset.
+  logic error_beat;
+
+  assign error_beat = r_valid & (r_resp != 2'b00) & ~core_rst;
+
+  always_ff @(posedge clk) begin
+    axi_error_kind <= {error_beat & ((r_id == ID_LIST1) | (r_id == ID_VECTOR1)),
+                       error_beat & ((r_id == ID_LIST0) | (r_id == ID_VECTOR0)),
+                       error_beat & (r_id == ID_LOAD)};
+  end
+
 endmodule
diff -ruN a/rtl/vse_regs.sv b/rtl/vse_regs.sv
--- a/rtl/vse_regs.sv
+++ b/rtl/vse_regs.sv
@@ -24,6 +24,7 @@
   input  logic        load_busy,
   input  logic [1:0]  slot_busy,
   input  logic        axi_error,
+  input  logic [2:0]  axi_error_kind,
   input  logic        frame_sent,
   input  logic [1:0]  count_brute,
   output logic [1:0]  fallback
@@ -41,12 +42,13 @@
   localparam logic [3:0] INDEX_BITMAP_BASE     = 4'd8;
   localparam logic [3:0] INDEX_QUERY_COUNT     = 4'd9;
 
-  // Version 3 marks revision eco3, the first whose ID differs from the base's
-  localparam logic [31:0] ID_VALUE = {16'h0565, 8'(LANES), 8'h03};
+  // Version 4 marks revision eco4, whose ERROR register has the stream flags
+  localparam logic [31:0] ID_VALUE = {16'h0565, 8'(LANES), 8'h04};
 
   logic        write;
   logic        config_clock;
   logic        error_axi;
+  logic [2:0]  error_kind;
   logic [15:0] query_count;
 
   assign write = access & access_write;
@@ -101,11 +103,14 @@
     if (core_rst) begin
       load_request <= 1'b0;
       error_axi    <= 1'b0;
+      error_kind   <= '0;
       query_count  <= '0;
       fallback     <= '0;
     end else begin
       load_request <= write & (access_index == INDEX_CTRL) & access_wdata[8];
       error_axi    <= axi_error | (error_axi & ~(write & (access_index == INDEX_ERROR) & access_wdata[0]));
+      // ERROR bits 1 to 3: load, slot 0 and slot 1, set with ERROR.axi
+      error_kind   <= axi_error_kind | (error_kind & ~({3{write & (access_index == INDEX_ERROR)}} & access_wdata[3:1]));
       fallback     <= count_brute | (fallback & ~({2{write & (access_index == INDEX_STATUS)}} & access_wdata[4:3]));
       if (frame_sent) begin
         query_count <= query_count + 16'd1;
@@ -122,7 +127,7 @@
       INDEX_ID:              access_rdata = ID_VALUE;
       INDEX_CTRL:            access_rdata = {31'd0, cfg_enable};
       INDEX_STATUS:          access_rdata = {27'd0, fallback, slot_busy, load_busy};
-      INDEX_ERROR:           access_rdata = {31'd0, error_axi};
+      INDEX_ERROR:           access_rdata = {28'd0, error_kind, error_axi};
       INDEX_BRUTE_THRESHOLD: access_rdata = {16'd0, cfg_brute_threshold};
       INDEX_MIN_PASS:        access_rdata = {26'd0, cfg_min_pass};
       INDEX_ADJ_BASE:        access_rdata = {cfg_adj_base, 6'd0};
diff -ruN a/rtl/vse_tile.sv b/rtl/vse_tile.sv
--- a/rtl/vse_tile.sv
+++ b/rtl/vse_tile.sv
@@ -92,6 +92,7 @@
   logic        load_busy;
   logic [1:0]  slot_busy;
   logic        axi_error;
+  logic [2:0]  axi_error_kind;
   logic [1:0]  frame_done;
   logic [1:0]  count_brute;
   logic [1:0]  fallback;
@@ -126,6 +127,7 @@
     .load_busy           (load_busy),
     .slot_busy           (slot_busy),
     .axi_error           (axi_error),
+    .axi_error_kind      (axi_error_kind),
     .frame_sent          (|frame_done),
     .count_brute         (count_brute),
     .fallback            (fallback)
@@ -472,7 +474,8 @@
     .beat_slot            (beat_slot),
     .beat_last            (beat_last),
     .vector_word          (vector_word),
-    .axi_error            (axi_error)
+    .axi_error            (axi_error),
+    .axi_error_kind       (axi_error_kind)
   );
 
   // ==========================================================================
