--- a/rtl/bse_ring.sv
+++ b/rtl/bse_ring.sv
@@ -22,25 +22,37 @@
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       shift <= '0;
-      update_toggle <= 1'b0;
       released <= 1'b0;
     end else begin
       released <= 1'b1;
       if (ring_shift) begin
         shift <= {ring_in, shift[17:1]};
       end
-      if (ring_update || !released) begin
-        update_toggle <= !update_toggle;
-      end
+    end
+  end
+
+  // UPDATE TOGGLE
+
+  // Each flip tells the engine of a change, and the engine sees it through its
+  // synchronizer on clk. The toggle has no asynchronous reset, so that the
+  // assertion of ring_rst_n can't return a flip before the engine has seen it:
+  // it is cleared on each ring_clk edge while ring_rst_n is low, so a flip
+  // stays for at least one ring_clk period. A clear from 1 is itself a flip,
+  // and the engine then takes the shadow again, which holds still in the reset.
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      update_toggle <= 1'b0;
+    end else if (ring_update || !released) begin
+      update_toggle <= !update_toggle;
     end
   end
 
   // SHADOW
 
-  // The shadow has no asynchronous reset. Clearing the toggle at the assertion
-  // of ring_rst_n can look like an update to the engine, which then copies
-  // the shadow, so the shadow must still hold the configuration in force.
-  // It holds still on every edge while ring_rst_n is low.
+  // The shadow has no asynchronous reset either. The engine may copy it at any
+  // flip of the toggle, also at the clear in a ring reset, so it must still
+  // hold the configuration in force. It holds still on every edge while
+  // ring_rst_n is low.
   always_ff @(posedge ring_clk) begin
     if (ring_rst_n) begin
       if (ring_update) begin
