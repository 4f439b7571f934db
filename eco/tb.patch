--- a/tb/altair_bse_tb.sv
+++ b/tb/altair_bse_tb.sv
@@ -231,11 +231,18 @@
     sb_apply(int'(ring_value[7:0]) + 1, int'(ring_value[17:8]));
   endfunction
 
+  // A dump length of zero compares equal to one.
+  function automatic bit same_config(logic [17:0] first, logic [17:0] second);
+    logic [9:0] first_windows = (first[17:8] == 10'd0) ? 10'd1 : first[17:8];
+    logic [9:0] second_windows = (second[17:8] == 10'd0) ? 10'd1 : second[17:8];
+    return first[7:0] === second[7:0] && first_windows === second_windows;
+  endfunction
+
   // A value equal to the last one taken changes nothing.
   function automatic void sb_take(logic [17:0] ring_value);
     int cells = int'(ring_value[7:0]) + 1;
     int windows = int'(ring_value[17:8]);
-    if (ring_value === last_taken)
+    if (same_config(ring_value, last_taken))
       return;
     last_taken = ring_value;
     if (sb_ms < 0) begin
@@ -1354,10 +1361,11 @@
     expect_offset_word(0, 19, 64'h0);
     expect_offset_word(0, 0, offset_word((19 * 31) * (19 * 31) / 16, 3, (19 * 31) * (19 * 31) / 16));
 
-    // the same after a clear for a new configuration, whose zero dump length is taken as one
-    load_config(4, 0);
+    // the same after a clear for a new configuration, whose zero dump length is taken as one; the
+    // grid grows by one cell because D = 0 over D = 1 on the same grid is no change
+    load_config(5, 0);
     for (int m = 0; m < 40; m++)
-      for (int c = 0; c < 4; c++)
+      for (int c = 0; c < 5; c++)
         send(c == 0, (c == 3 && m < 20) ? 31 : 0, 0);
     wait_results(5000);
     expect_winner(1, 0, 3, (19 * 31) * (19 * 31) / 16);
@@ -1431,6 +1439,20 @@
     $display("saturation: %0d dumps", winner_log.size());
   endtask
 
+  // Twelve saturated cells give a noise sum of 12 * (2^24 - 1) = 0x0bff_fff4 in every offset, the
+  // only sum in these runs with bits 26 and 27 set.
+  task automatic run_noise_sum();
+    start_up(12, 328);
+    for (int m = 0; m < 20 * 329; m++)
+      send_ms(12, 2, m);
+    wait_results(20000);
+    expect_dump_count(1, "twelve saturated cells");
+    expect_winner(0, 0, 0, ACC_MAX, 0, 0, 0);
+    for (int k = 0; k < OFFSETS; k++)
+      expect_offset_word(0, k, offset_word(12 * longint'(ACC_MAX), 0, ACC_MAX));
+    $display("noise_sum: %0d dumps", winner_log.size());
+  endtask
+
   task automatic run_random();
     int seed = 1;
     int sizes [8] = '{1, 2, 3, 5, 8, 13, 31, 64};
@@ -1650,7 +1672,7 @@
         update_around_release(delta);
         wait_ready();
         wait_cycles(TAKE_SETTLE);
-        if (last_taken !== ring_value(cells[target], lengths[target]))
+        if (!same_config(last_taken, ring_value(cells[target], lengths[target])))
           fail("bench: the model does not hold the value just written");
 
         // I = 10 in the last cell: every window 200, 2500
@@ -1949,6 +1971,162 @@
     $display("event_counts: %0d dumps", winner_log.size());
   endtask
 
+  // DUMP LENGTH ZERO AND ONE
+  // Energy of the window that closes at millisecond close_ms when I = 8 until signal_end and zero
+  // after.
+  function automatic int cut_energy(int close_ms, int signal_end);
+    int count = 0;
+    for (int m = close_ms - 19; m <= close_ms; m++)
+      if (m >= 0 && m < signal_end)
+        count++;
+    return (8 * count) * (8 * count) >> 4;
+  endfunction
+
+  // Offset words and winner of a D = 1 dump after dump_ms, with the signal in cell 2.
+  task automatic expect_cut_dump(int dump, int dump_ms, int signal_end);
+    int energy;
+    int best = 0;
+    int best_offset = 0;
+    for (int k = 0; k < OFFSETS; k++) begin
+      energy = cut_energy(dump_ms - 19 + k, signal_end);
+      expect_offset_word(dump, k, (energy == 0) ? 64'h0 : offset_word(energy, 2, energy));
+      if (energy > best) begin
+        best = energy;
+        best_offset = k;
+      end
+    end
+    expect_winner(dump, best_offset, (best == 0) ? 0 : 2, best, 0, 0, 0);
+  endtask
+
+  task automatic marked_span(int cells, int marked_cell, int value, int first, int last, int dumps,
+                             string step);
+    for (int m = first; m <= last; m++)
+      send_marked_ms(cells, marked_cell, value);
+    wait_sent_within(20 * cells * (last - first + 1) + 2000, step);
+    wait_cycles(cells + 80);
+    expect_dump_count(dumps, step);
+  endtask
+
+  task automatic expect_idle_ready(bit level, int count, string step);
+    for (int n = 0; n < count; n++) begin
+      @(negedge clk);
+      if (corr_valid === 1'b1) begin
+        fail($sformatf("bench: %s: a correlation is offered", step));
+        return;
+      end
+      if (corr_ready !== level) begin
+        fail($sformatf("%s: corr_ready %b in idle cycle %0d, %b expected", step, corr_ready, n, level));
+        return;
+      end
+    end
+  endtask
+
+  // No clear after the update: its corr_som is taken at once and no correlation waits longer than
+  // a scan.
+  task automatic expect_no_clear(string step);
+    longint longest = 0;
+    if (accept_soms.size() == 0 || !accept_soms[0]) begin
+      fail($sformatf("bench: %s: the first logged acceptance is not a corr_som", step));
+      return;
+    end
+    foreach (accept_waits[n])
+      if (accept_waits[n] > longest)
+        longest = accept_waits[n];
+    $display("dump_length_zero: %s: corr_som taken %0d cycles after its offer, longest wait %0d cycles",
+             step, accept_waits[0], longest);
+    if (accept_waits[0] > 4)
+      fail($sformatf("%s: corr_som after the update waited %0d cycles", step, accept_waits[0]));
+    if (longest > sb_cells + DUMP_SLACK)
+      fail($sformatf("%s: a correlation waited %0d cycles, longer than a scan", step, longest));
+  endtask
+
+  task automatic report_case(string step, int errors_before);
+    if (errors == errors_before)
+      $display("dump_length_zero: %s: pass", step);
+    else
+      $display("dump_length_zero: %s: %0d errors", step, errors - errors_before);
+  endtask
+
+  // I = 8 in cell 2 up to m = 24, zero after. The value written after m = 24 equals the one in force,
+  // so the dumps still follow m = 39 and 59 and hold windows that began before the update. With
+  // ring_reset set the value is the ring's defaults.
+  task automatic equal_length_update(int cells, int windows, bit ring_reset, string step);
+    int base = winner_log.size();
+    int errors_before = errors;
+    marked_span(cells, 2, 8, 0, 24, base, {step, ", up to m = 24"});
+    if (ring_reset) begin
+      ring_reset_assert();
+      repeat (2) @(posedge ring_clk);
+      ring_reset_release();
+    end else begin
+      load_config(cells, windows);
+    end
+    wait_cycles(TAKE_SETTLE);
+    expect_idle_ready(1'b1, 40, {step, ", after the update"});
+    clear_accept_log();
+    log_accepts = 1'b1;
+    marked_span(cells, 2, 0, 25, 38, base, {step, ", up to m = 38"});
+    marked_span(cells, 2, 0, 39, 39, base + 1, {step, ", at m = 39"});
+    marked_span(cells, 2, 0, 40, 58, base + 1, {step, ", up to m = 58"});
+    marked_span(cells, 2, 0, 59, 59, base + 2, {step, ", at m = 59"});
+    wait_results(2000);
+    log_accepts = 1'b0;
+    expect_no_clear(step);
+    expect_cut_dump(base, 39, 25);
+    expect_cut_dump(base + 1, 59, 25);
+    report_case(step, errors_before);
+  endtask
+
+  // A changed dump length with the grid kept: the corr_som after the update waits for the clear and
+  // starts m = 0. I = 31 in cell 1 before it would stay in the accumulators without the clear.
+  task automatic changed_length_update(int cells, int windows_before, int windows_after, string step);
+    int base;
+    int counted = (windows_after == 0) ? 1 : windows_after;
+    int dump_ms = 20 * (counted + 1) - 1;
+    int errors_before = errors;
+    load_config(cells, windows_before);
+    base = winner_log.size();
+    marked_span(cells, 1, 31, 0, 29, base, {step, ", before the update"});
+    load_config(cells, windows_after);
+    wait_cycles(TAKE_SETTLE);
+    expect_idle_ready(1'b0, 40, {step, ", waiting for corr_som"});
+    clear_accept_log();
+    log_accepts = 1'b1;
+    marked_span(cells, 2, 8, 0, dump_ms - 1, base, $sformatf("%s, up to m = %0d", step, dump_ms - 1));
+    marked_span(cells, 2, 8, dump_ms, dump_ms, base + 1, $sformatf("%s, at m = %0d", step, dump_ms));
+    wait_results(2000);
+    log_accepts = 1'b0;
+    if (accept_soms.size() == 0 || !accept_soms[0]) begin
+      fail($sformatf("bench: %s: the first logged acceptance is not a corr_som", step));
+    end else begin
+      $display("dump_length_zero: %s: corr_som taken %0d cycles after its offer", step, accept_waits[0]);
+      if (accept_waits[0] < CLEAR_MIN || accept_waits[0] > CLEAR_MAX)
+        fail($sformatf("%s: corr_som after the update taken after %0d cycles, %0d to %0d expected", step,
+                       accept_waits[0], CLEAR_MIN, CLEAR_MAX));
+    end
+    for (int k = 0; k < OFFSETS; k++)
+      expect_offset_word(base, k, offset_word(1600 * counted, 2, 1600 * counted));
+    expect_winner(base, 0, 2, 1600 * counted, 0, 0, 0);
+    report_case(step, errors_before);
+  endtask
+
+  task automatic run_dump_length_zero();
+    start_up(4, 1);
+
+    // restarts first, so that a fault in the cases after them can't hide their result
+    changed_length_update(4, 2, 0, "D = 0 over D = 2");
+    changed_length_update(4, 2, 3, "D = 3 over D = 2");
+
+    // D = 0 over D = 1, D = 1 over D = 0 in force since a clear, and the defaults over D = 0
+    load_config(4, 1);
+    equal_length_update(4, 0, 1'b0, "D = 0 over D = 1");
+    load_config(5, 0);
+    equal_length_update(5, 1, 1'b0, "D = 1 over D = 0");
+    load_config(256, 0);
+    equal_length_update(256, 1, 1'b1, "defaults over D = 0 by a ring reset");
+    $display("dump_length_zero: %0d dumps", winner_log.size());
+  endtask
+
   // WATCHDOG
   longint watchdog_cycles = 400000;
   longint watchdog_start = 0;               // each part of a run has its own budget
@@ -2044,11 +2222,15 @@
         run_config();
         next_part("config_alignment");
         run_config_alignment();
+        next_part("dump_length_zero");
+        run_dump_length_zero();
       end
       "ties": run_ties();
       "saturation": begin
         watchdog_cycles = 400000;
         run_saturation(1'b0);
+        next_part("noise_sum");
+        run_noise_sum();
       end
       "saturation_grid": begin
         watchdog_cycles = 7200000;
@@ -2058,6 +2240,8 @@
       "short_last_ms": run_short_last_ms();
       "reset_update_phase": run_reset_update_phase();
       "config_alignment": run_config_alignment();
+      "dump_length_zero": run_dump_length_zero();
+      "noise_sum": run_noise_sum();
       "ring_coding": run_ring_coding();
       "event_counts": run_event_counts();
       default: fail($sformatf("unknown test %s", test_name));
