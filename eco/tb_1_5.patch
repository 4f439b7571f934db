--- a/tb/altair_bse_tb.sv
+++ b/tb/altair_bse_tb.sv
@@ -78,10 +78,19 @@
     end
   end
 
-  // The ring clock runs at 20 MHz with a phase unrelated to clk.
+  // The ring clock runs at 20 MHz with a phase unrelated to clk. A directed case can lengthen one high
+  // phase, which places the next rising edge against clk.
+  real ring_stretch_ns = 0.0;
+
   initial begin
     #(17.3);
-    forever #(25.0) ring_clk = ~ring_clk;
+    forever begin
+      #(25.0) ring_clk = ~ring_clk;
+      if (ring_clk && ring_stretch_ns > 0.0) begin
+        #(ring_stretch_ns);
+        ring_stretch_ns = 0.0;
+      end
+    end
   end
 
   // MONITOR STATE
@@ -2004,6 +2013,171 @@
     $display("ring_coding: %0d dumps", winner_log.size());
   endtask
 
+  // RING RESET JUST AFTER AN UPDATE
+  // One marked millisecond at a time, so that a new feed_cells starts with the next corr_som.
+  bit feed_on = 1'b0;
+  int feed_cells = 1;
+  string ring_reset_failed = "";
+
+  initial begin
+    forever begin
+      if (feed_on && stim_q.size() == 0 && !have_next)
+        send_marked_ms(feed_cells, feed_cells - 1, 10);
+      @(negedge clk);
+    end
+  end
+
+  task automatic feed_pause(string step);
+    feed_on = 1'b0;
+    wait_sent_within(2000, step);
+  endtask
+
+  // Raises ring_update for one edge and asserts ring_rst_n delay_ns after it. The edge is placed against
+  // clk: with between clear, the clk edges on either side lie (period - delay_ns) / 2 before it and
+  // after the assertion, so the engine's synchronizer samples the toggle at neither. With between set,
+  // one clk edge comes halfway between the update edge and the assertion.
+  task automatic update_then_ring_reset(real delay_ns, bit between, output real before_ns, output real after_ns);
+    real period_seen;
+    real nominal;
+    real rise;
+    real stretch;
+    realtime edge_time;
+    @(negedge ring_clk);
+    period_seen = clk_rise_time - clk_rise_prev;
+    nominal = $realtime + 75.0;
+    rise = clk_rise_time;
+    while (rise <= nominal)
+      rise += period_seen;
+    stretch = rise - nominal - (between ? delay_ns / 2.0 : (delay_ns + period_seen) / 2.0);
+    if (stretch < 0.0)
+      stretch += period_seen;
+    ring_stretch_ns = stretch;
+    @(negedge ring_clk);
+    ring_update = 1'b1;
+    @(posedge ring_clk);
+    edge_time = $realtime;
+    before_ns = edge_time - clk_rise_time;
+    #(delay_ns);
+    ring_rst_n = 1'b0;
+    after_ns = clk_rise_time + period_seen - $realtime;
+    if ((clk_rise_time > edge_time) != between)
+      fail($sformatf("bench: the clk edge before ring_rst_n came %0.3f ns after the update edge",
+                     clk_rise_time - edge_time));
+    @(negedge ring_clk);
+    ring_update = 1'b0;
+  endtask
+
+  // N = 1 from an update on the first edge after the ring's release, then N = 2, D = 1 written by
+  // the third update since the release (odd) or the second, with ring_rst_n asserted delay_ns after
+  // that update edge. The engine must take N = 2: its next corr_som waits for the clear and starts
+  // m = 0 of two cells. Cell 1 carries I = 10, so every window gives 200, 2500, and the first dump
+  // follows m = 39 while the ring is still in reset. The ring's release then brings the defaults,
+  // with one more clear.
+  task automatic ring_reset_after_update(real delay_ns, bit odd, bit between);
+    string step;
+    int errors_before = errors;
+    int base;
+    int waited = 0;
+    int position;
+    longint som_wait = -1;
+    real before_ns;
+    real after_ns;
+    if (between)
+      step = $sformatf("ring_rst_n %0.2f ns after the update with a clk edge between, %0d updates since the release",
+                       delay_ns, odd ? 3 : 2);
+    else
+      step = $sformatf("ring_rst_n %0.2f ns after the update with no clk edge between, %0d updates since the release",
+                       delay_ns, odd ? 3 : 2);
+
+    // both resets, then N = 1 from the first edge after the ring's release
+    reset_assert();
+    if (ring_rst_n === 1'b1)
+      ring_reset_assert();
+    repeat (2) @(posedge ring_clk);
+    ring_reset_release(1'b0, 1'b0, 1'b1);
+    wait_cycles(TAKE_SETTLE);
+    reset_release();
+    wait_ready();
+    feed_cells = 1;
+    feed_on = 1'b1;
+    wait_cycles(32);
+
+    // one more update for the odd count, then N = 2 shifted in
+    if (odd)
+      ring_pulse_update();
+    ring_shift_in(ring_value(2, 1));
+
+    // the next corr_som is held back until the engine has taken the update
+    feed_pause(step);
+    feed_cells = 2;
+    ring_busy = 1'b1;
+    feed_on = 1'b1;
+    base = winner_log.size();
+    clear_accept_log();
+    log_accepts = 1'b1;
+    update_then_ring_reset(delay_ns, between, before_ns, after_ns);
+    ring_busy = 1'b0;
+
+    // the ring stays in reset through the first dump of the new grid
+    while (winner_log.size() == base && waited < 3000) begin
+      @(negedge clk);
+      waited++;
+    end
+    repeat (2) @(posedge ring_clk);
+    ring_reset_release();
+    position = accept_soms.size();
+    feed_pause(step);
+    log_accepts = 1'b0;
+    wait_results(5000);
+
+    if (accept_soms.size() < 2 || !accept_soms[0]) begin
+      fail($sformatf("bench: %s: the first logged acceptance is not a corr_som", step));
+    end else begin
+      som_wait = accept_waits[0];
+      if (som_wait < CLEAR_MIN || som_wait > CLEAR_MAX)
+        fail($sformatf("%s: corr_som after the update taken %0d cycles after its offer, %0d to %0d expected", step,
+                       som_wait, CLEAR_MIN, CLEAR_MAX));
+      if (accept_soms[1] || accept_cycles[1] - accept_cycles[0] > 16)
+        fail($sformatf("%s: cell 1 of m = 0 not taken within 16 cycles of its corr_som", step));
+    end
+    expect_dump_count(base + 1, step);
+    expect_winner(base, 0, 1, 2500, 0, 0, 0);
+    for (int k = 0; k < OFFSETS; k++)
+      expect_offset_word(base, k, offset_word(2500, 1, 2500));
+
+    // the defaults after the ring's release
+    while (position < accept_soms.size() && !accept_soms[position])
+      position++;
+    if (position >= accept_soms.size())
+      fail($sformatf("bench: %s: no corr_som after the ring's release", step));
+    else if (accept_waits[position] < CLEAR_MIN || accept_waits[position] > CLEAR_MAX)
+      fail($sformatf("%s: corr_som after the ring's release taken %0d cycles after its offer, %0d to %0d expected",
+                     step, accept_waits[position], CLEAR_MIN, CLEAR_MAX));
+
+    $display("ring_reset_update: %s: clk edges %0.2f ns before the update and %0.2f ns after ring_rst_n, corr_som waited %0d cycles: %s",
+             step, before_ns, after_ns, som_wait,
+             (errors == errors_before) ? "pass" : $sformatf("%0d errors", errors - errors_before));
+    if (errors != errors_before)
+      ring_reset_failed = {ring_reset_failed, $sformatf(" %0.2f/%0d/%0d", delay_ns, between, odd ? 3 : 2)};
+  endtask
+
+  // Five points from 0.5 ns to 0.3 ns short of a clk period, each after an odd and an even number of
+  // updates, first with no clk edge between the update and ring_rst_n, then with one.
+  task automatic run_ring_reset_update();
+    int points = 5;
+    real delay_ns;
+    for (int between = 0; between < 2; between++)
+      for (int n = 0; n < points; n++) begin
+        delay_ns = 0.5 + n * (period_ns - 0.8) / (points - 1);
+        ring_reset_after_update(delay_ns, 1'b1, between[0]);
+        ring_reset_after_update(delay_ns, 1'b0, between[0]);
+      end
+    $display("ring_reset_update: %0d cases, %0d dumps", 4 * points, winner_log.size());
+    if (ring_reset_failed != "")
+      $display("ring_reset_update: failed at ns after the update / clk edges between / updates since the release:%s",
+               ring_reset_failed);
+  endtask
+
   // EVENT COUNTERS
   // All kept data are zero, and every dropped correlation is full scale, so every winner word is
   // offset 0, cell 0, peak 0 unless a dropped correlation got in.
@@ -2464,7 +2638,7 @@
       test_name = "workload";
     part_name = test_name;
 
-    // Five runs go on with a directed case that also runs alone.
+    // Five runs go on with directed cases that also run alone.
     case (test_name)
       "workload": begin
         watchdog_cycles = 200000;
@@ -2480,6 +2654,8 @@
         run_reset_ring();
         next_part("ring_coding");
         run_ring_coding();
+        next_part("ring_reset_update");
+        run_ring_reset_update();
       end
       "grid": begin
         run_grid();
@@ -2522,6 +2698,7 @@
       "noise_sum": run_noise_sum();
       "held_scans": run_held_scans();
       "ring_coding": run_ring_coding();
+      "ring_reset_update": run_ring_reset_update();
       "event_counts": run_event_counts();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
