deliberate test bug: the accumulator write enables are decoded from the next cell.
The write of a cell enables the macros of read_offset, which by then holds the next cell's closing
offset, in place of write_offset.

--- a/eco/rtl_1_2.patch
+++ b/eco/rtl_1_2.patch
@@ -114,8 +114,8 @@
 +
 +  assign read_low = !read_discard && (read_closing[0] || read_closing[1] || read_closing[2]);
 +  assign read_high = !read_discard && (read_closing[2] || read_closing[3] || read_closing[4]);
-+  assign write_low = !write_discard && (write_closing[0] || write_closing[1] || write_closing[2]);
-+  assign write_high = !write_discard && (write_closing[2] || write_closing[3] || write_closing[4]);
++  assign write_low = !read_discard && (read_closing[0] || read_closing[1] || read_closing[2]);
++  assign write_high = !read_discard && (read_closing[2] || read_closing[3] || read_closing[4]);
 +  assign low_enable = sram_enable && !(read_accumulator && !read_low) && !(write_accumulator && !write_low);
 +  assign high_enable = sram_enable && !(read_accumulator && !read_high) && !(write_accumulator && !write_high);
 +
