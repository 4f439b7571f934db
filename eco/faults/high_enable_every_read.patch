Mutant that survives the sign-off draw of releases 1.5 and 2.1: read_accumulator stuck at 0 in the high
macro's enable, so the high macro is enabled for every accumulator read, also of cells that close in
lanes 0 and 1. It changes no port and no memory word, only the enables (doc/plan.rst, Memory enables).

--- a/rtl/bse_slice.sv
+++ b/rtl/bse_slice.sv
@@ -69,7 +69,7 @@
   assign write_low = !write_discard && (write_closing[0] || write_closing[1] || write_closing[2]);
   assign write_high = !write_discard && (write_closing[2] || write_closing[3] || write_closing[4]);
   assign low_enable = sram_enable && !(read_accumulator && !read_low) && !(write_accumulator && !write_low);
-  assign high_enable = sram_enable && !(read_accumulator && !read_high) && !(write_accumulator && !write_high);
+  assign high_enable = sram_enable && !(1'b0 && !read_high) && !(write_accumulator && !write_high);
 
   // MACRO PAIR
 
