diff --git a/rtl/vse_walker_slot.sv b/rtl/vse_walker_slot.sv
index 1748c75..449d8e0 100644
--- a/rtl/vse_walker_slot.sv
+++ b/rtl/vse_walker_slot.sv
@@ -343,7 +343,7 @@ module vse_walker_slot (
         if (read_go && !read_second) begin
           serial_primary <= 1'b0;
         end
-        if (decision_valid && (decision_tag == TAG_PRIMARY) && decision_pass) begin
+        if (decision_valid && (decision_tag == TAG_PRIMARY) && decision_pass && !decision_visited) begin
           pass_count <= pass_count + 6'd1;
         end
         if (list_pop_pending) begin
