deliberate test bug: the update toggle is cleared at once when ring_rst_n is asserted, as in release 1.4.
A flip from 0 to 1 then returns to 0 before the engine's synchronizer has sampled it.

--- a/eco/rtl_1_5.patch
+++ b/eco/rtl_1_5.patch
@@ -25,7 +25,7 @@
 +  // it is cleared on each ring_clk edge while ring_rst_n is low, so a flip
 +  // stays for at least one ring_clk period. A clear from 1 is itself a flip,
 +  // and the engine then takes the shadow again, which holds still in the reset.
-+  always_ff @(posedge ring_clk) begin
++  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
 +    if (!ring_rst_n) begin
 +      update_toggle <= 1'b0;
 +    end else if (ring_update || !released) begin
