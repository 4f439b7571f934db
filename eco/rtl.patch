--- a/rtl/bse_config_sync.sv
+++ b/rtl/bse_config_sync.sv
@@ -60,14 +60,22 @@
 
   // A copy equal to the last one changes nothing. The comparison is made on
   // the copy, inside this clock domain, so no raw shadow bit reaches a control.
+  // A dump length of zero is taken as one, so it is compared as one: writing
+  // D = 0 over D = 1, or the reverse, changes nothing.
+  logic [17:0] taken_as_compared;
+
+  assign taken_as_compared = {taken_dump_length[9:1],
+                              taken_dump_length[0] || (taken_dump_length == 10'd0),
+                              taken_grid_last};
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       previous <= '0;
       config_taken <= 1'b0;
     end else begin
-      config_taken <= copied && (copied_after_reset || {taken_dump_length, taken_grid_last} != previous);
+      config_taken <= copied && (copied_after_reset || taken_as_compared != previous);
       if (copied) begin
-        previous <= {taken_dump_length, taken_grid_last};
+        previous <= taken_as_compared;
       end
     end
   end
