--- a/rtl/altair_bse.sv
+++ b/rtl/altair_bse.sv
@@ -138,6 +138,8 @@
   logic [5:0]  lane_corr_q;
   logic [4:0]  read_offset;
   logic        read_overwrite;
+  logic        read_accumulator;
+  logic        read_discard;
   logic [4:0]  write_offset;
   logic        write_discard;
   logic        lane_update;
@@ -170,9 +172,11 @@
     .lane_load         (lane_load),
     .hold_load         (hold_load),
     .write_accumulator (write_accumulator),
+    .read_accumulator  (read_accumulator),
     .corr_i            (lane_corr_i),
     .corr_q            (lane_corr_q),
     .read_offset       (read_offset),
+    .read_discard      (read_discard),
     .read_overwrite    (read_overwrite),
     .write_offset      (write_offset),
     .write_discard     (write_discard),
@@ -202,10 +206,12 @@
       .lane_load         (lane_load),
       .lane_clear        (clear_start),
       .hold_load         (hold_load),
+      .read_accumulator  (read_accumulator),
       .write_accumulator (write_accumulator),
       .corr_i            (lane_corr_i),
       .corr_q            (lane_corr_q),
       .read_offset       (read_offset),
+      .read_discard      (read_discard),
       .read_overwrite    (read_overwrite),
       .write_offset      (write_offset),
       .write_discard     (write_discard),
--- a/rtl/bse_sequencer.sv
+++ b/rtl/bse_sequencer.sv
@@ -32,9 +32,11 @@
   output logic        lane_load,
   output logic        hold_load,
   output logic        write_accumulator,
+  output logic        read_accumulator,
   output logic [5:0]  corr_i,
   output logic [5:0]  corr_q,
   output logic [4:0]  read_offset,
+  output logic        read_discard,
   output logic        read_overwrite,
   output logic [4:0]  write_offset,
   output logic        write_discard,
@@ -53,7 +55,6 @@
   logic [8:0]  count;         // row of the clear, cell of the scan
   logic        scan_reading;
   logic [7:0]  read_cell;
-  logic        read_discard;
   logic [7:0]  write_cell;
   logic        lane_pending;
   logic [7:0]  lane_pending_cell;
@@ -196,6 +197,11 @@
   assign lane_load = stage[2];
   assign hold_load = stage[3];
   assign write_accumulator = stage[7];
+  // The accumulator read of a cell is at the macros while stage[1] is set,
+  // and its write while stage[7] is set; the cell's closing offset and discard
+  // bit stand in read_offset and read_discard, and in write_offset and
+  // write_discard, throughout those cycles.
+  assign read_accumulator = stage[1];
 
   // CELL DESCRIPTORS
 
--- a/rtl/bse_slice.sv
+++ b/rtl/bse_slice.sv
@@ -17,10 +17,12 @@
   input  logic              lane_load,        // E2
   input  logic              lane_clear,       // zero the partial lanes before a memory clear
   input  logic              hold_load,        // E3
+  input  logic              read_accumulator, // E1: the accumulator read is at the macros
   input  logic              write_accumulator, // E7
   input  logic [5:0]        corr_i,
   input  logic [5:0]        corr_q,
   input  logic [4:0]        read_offset,
+  input  logic              read_discard,
   input  logic              read_overwrite,
   input  logic [4:0]        write_offset,
   input  logic              write_discard,
@@ -37,6 +39,38 @@
 
   localparam int FIRST_OFFSET = 5 * INDEX;
 
+  // CLOSING LANE
+
+  logic [4:0] read_closing;
+  logic [4:0] write_closing;
+
+  always_comb begin
+    for (int lane = 0; lane < 5; lane++) begin
+      read_closing[lane] = (read_offset == 5'(FIRST_OFFSET + lane));
+      write_closing[lane] = (write_offset == 5'(FIRST_OFFSET + lane));
+    end
+  end
+
+  // MACRO ENABLES
+
+  // An accumulator read or write needs only the macros that hold the cell's
+  // closing offset: the low macro for lanes 0 and 1, the high macro for lanes
+  // 3 and 4, both for lane 2, whose field is split, and none for a discarded
+  // window. Partial reads and writes, the clear and the dump scan enable both.
+  logic read_low;
+  logic read_high;
+  logic write_low;
+  logic write_high;
+  logic low_enable;
+  logic high_enable;
+
+  assign read_low = !read_discard && (read_closing[0] || read_closing[1] || read_closing[2]);
+  assign read_high = !read_discard && (read_closing[2] || read_closing[3] || read_closing[4]);
+  assign write_low = !write_discard && (write_closing[0] || write_closing[1] || write_closing[2]);
+  assign write_high = !write_discard && (write_closing[2] || write_closing[3] || write_closing[4]);
+  assign low_enable = sram_enable && !(read_accumulator && !read_low) && !(write_accumulator && !write_low);
+  assign high_enable = sram_enable && !(read_accumulator && !read_high) && !(write_accumulator && !write_high);
+
   // MACRO PAIR
 
   logic [63:0] low_read;
@@ -46,7 +80,7 @@
 
   bse_sram u_low (
     .clk        (clk),
-    .enable     (sram_enable),
+    .enable     (low_enable),
     .write      (sram_write),
     .read       (sram_read),
     .address    (sram_address),
@@ -56,7 +90,7 @@
 
   bse_sram u_high (
     .clk        (clk),
-    .enable     (sram_enable),
+    .enable     (high_enable),
     .write      (sram_write),
     .read       (sram_read),
     .address    (sram_address),
@@ -71,9 +105,17 @@
   logic hold_clock;
   logic dump_clock;
 
+  // The accumulator row is captured (while lane_load is set) and held only in
+  // a slice whose macros were read; elsewhere the read registers keep the
+  // partial row and the hold registers their last words, which no write,
+  // dump lane or output takes.
+  logic slice_read;
+
+  assign slice_read = read_low || read_high;
+
   bse_clock_gate u_read_gate (
     .clk       (clk),
-    .enable    (capture),
+    .enable    (capture && !(lane_load && !slice_read)),
     .scan_mode (scan_mode),
     .gated_clk (read_clock)
   );
@@ -87,7 +129,7 @@
 
   bse_clock_gate u_hold_gate (
     .clk       (clk),
-    .enable    (hold_load),
+    .enable    (hold_load && slice_read),
     .scan_mode (scan_mode),
     .gated_clk (hold_clock)
   );
@@ -114,18 +156,6 @@
       read_field[2] <= {high_read[63:56], low_read[63:48]};
       read_field[3] <= high_read[23:0];
       read_field[4] <= high_read[47:24];
-    end
-  end
-
-  // CLOSING LANE
-
-  logic [4:0] read_closing;
-  logic [4:0] write_closing;
-
-  always_comb begin
-    for (int lane = 0; lane < 5; lane++) begin
-      read_closing[lane] = (read_offset == 5'(FIRST_OFFSET + lane));
-      write_closing[lane] = (write_offset == 5'(FIRST_OFFSET + lane));
     end
   end
 
