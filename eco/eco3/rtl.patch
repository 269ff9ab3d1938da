diff -ruN a/rtl/vse_regs.sv b/rtl/vse_regs.sv
--- a/rtl/vse_regs.sv
+++ b/rtl/vse_regs.sv
@@ -41,7 +41,8 @@
   localparam logic [3:0] INDEX_BITMAP_BASE     = 4'd8;
   localparam logic [3:0] INDEX_QUERY_COUNT     = 4'd9;
 
-  localparam logic [31:0] ID_VALUE = {16'h0565, 8'(LANES), 8'h01};
+  // Version 3 marks revision eco3, the first whose ID differs from the base's
+  localparam logic [31:0] ID_VALUE = {16'h0565, 8'(LANES), 8'h03};
 
   logic        write;
   logic        config_clock;
