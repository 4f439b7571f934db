deliberate test bug: the held flag is sampled when the dump becomes due.
scan_held is set in the first cycle of dump_wait when the result stream is busy, before the
pipeline has drained, so a winner word taken in the eight cycles before the scan could start still
reads as a wait.

--- a/eco/rtl_1_4.patch
+++ b/eco/rtl_1_4.patch
@@ -93,7 +93,7 @@
 +  // scan_start to the scan's end the result stream is idle, so the value that
 +  // scan_start copies stays until the scan has ended.
 +  always_ff @(posedge clk) begin
-+    scan_held <= dump_wait && (scan_held || (pipeline_empty && result_busy));
++    scan_held <= dump_wait && (scan_held || result_busy);
 +  end
 +
    // MEMORY ACCESS
