--- a/rtl/altair_bse.sv
+++ b/rtl/altair_bse.sv
@@ -126,6 +126,7 @@
   // SEQUENCER
 
   logic        result_busy;
+  logic        scan_held;
   logic        sram_enable;
   logic        sram_write;
   logic        sram_read;
@@ -164,6 +165,7 @@
     .scan_start        (scan_start),
     .scan_done         (scan_done),
     .result_busy       (result_busy),
+    .scan_held         (scan_held),
     .sram_enable       (sram_enable),
     .sram_write        (sram_write),
     .sram_read         (sram_read),
@@ -245,6 +247,7 @@
     .rst_n             (rst_sync_n),
     .scan_start        (scan_start),
     .scan_done         (scan_done),
+    .scan_held         (scan_held),
     .count_before_flag (count_before_flag),
     .count_missing     (count_missing),
     .count_extra       (count_extra),
--- a/rtl/bse_result.sv
+++ b/rtl/bse_result.sv
@@ -7,6 +7,7 @@
 
   input  logic                    scan_start,
   input  logic                    scan_done,
+  input  logic                    scan_held,
   input  logic [7:0]              count_before_flag,
   input  logic [7:0]              count_missing,
   input  logic [7:0]              count_extra,
@@ -25,6 +26,7 @@
   logic        winner_next;      // all offset words are loaded
   logic [1:0]  result_slice;
   logic [23:0] event_counts;
+  logic        waited;           // this dump's scan waited for the stream
   logic [23:0] winner_peak;
   logic [7:0]  winner_cell;
   logic [1:0]  winner_slice;
@@ -97,6 +99,15 @@
     end
   end
 
+  // The scan of this dump waited for the previous dump's winner word. It is
+  // written at each scan_start, before the winner word that reads it, so it
+  // needs no reset.
+  always_ff @(posedge clk) begin
+    if (scan_start) begin
+      waited <= scan_held;
+    end
+  end
+
   // OUTPUT REGISTER
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -108,7 +119,7 @@
       res_valid <= 1'b1;
       res_last <= winner_next;
       if (winner_next) begin
-        res_data <= {event_counts, 3'd0, winner_offset, winner_cell, winner_peak};
+        res_data <= {event_counts, 2'd0, waited, winner_offset, winner_cell, winner_peak};
       end else begin
         res_data <= word;
       end
--- a/rtl/bse_sequencer.sv
+++ b/rtl/bse_sequencer.sv
@@ -20,6 +20,7 @@
   output logic        scan_start,
   output logic        scan_done,
   input  logic        result_busy,
+  output logic        scan_held,
 
   // memory control
   output logic        sram_enable,
@@ -80,6 +81,21 @@
   assign begin_clear = (mode == MODE_RUN) && !dump_wait && clear_request && pipeline_empty;
   assign clearing = (mode == MODE_CLEAR);
 
+  // HELD SCAN
+
+  // scan_held is set in any cycle in which the dump waits with the pipeline
+  // empty and the result stream busy, which is a cycle that would begin the
+  // scan but for the previous dump's words. It is cleared in every cycle in
+  // which no dump waits. No dump waits from the scan's end to the next dump's
+  // last cell, and after rst_n until the first one, so the register holds 0
+  // whenever a dump begins to wait, and is written in the first edge after
+  // rst_n before the first scan_start reads it; it needs no reset. From
+  // scan_start to the scan's end the result stream is idle, so the value that
+  // scan_start copies stays until the scan has ended.
+  always_ff @(posedge clk) begin
+    scan_held <= dump_wait && (scan_held || (pipeline_empty && result_busy));
+  end
+
   // MEMORY ACCESS
 
   logic       next_enable;
