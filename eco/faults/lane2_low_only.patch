deliberate test bug: lane 2 enables only its low macro.
The high macro of a slice is left off for an accumulator read or write of lane 2, so the top
eight bits of that lane are neither read nor written.

--- a/eco/rtl_1_2.patch
+++ b/eco/rtl_1_2.patch
@@ -113,9 +113,9 @@
 +  logic high_enable;
 +
 +  assign read_low = !read_discard && (read_closing[0] || read_closing[1] || read_closing[2]);
-+  assign read_high = !read_discard && (read_closing[2] || read_closing[3] || read_closing[4]);
++  assign read_high = !read_discard && (read_closing[3] || read_closing[4]);
 +  assign write_low = !write_discard && (write_closing[0] || write_closing[1] || write_closing[2]);
-+  assign write_high = !write_discard && (write_closing[2] || write_closing[3] || write_closing[4]);
++  assign write_high = !write_discard && (write_closing[3] || write_closing[4]);
 +  assign low_enable = sram_enable && !(read_accumulator && !read_low) && !(write_accumulator && !write_low);
 +  assign high_enable = sram_enable && !(read_accumulator && !read_high) && !(write_accumulator && !write_high);
 +
