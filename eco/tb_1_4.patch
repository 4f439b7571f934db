--- a/tb/altair_bse_tb.sv
+++ b/tb/altair_bse_tb.sv
@@ -151,8 +151,13 @@
   int errors = 0;
   string test_name = "";
   int trace = 0;
+  int waited_set = 0;                       // winner words by the value that bit 37 must have
+  int waited_clear = 0;
+  int waited_open = 0;
 
   function automatic void finish_run();
+    $display("waited: %0d winner words with bit 37 set, %0d clear, %0d open", waited_set, waited_clear,
+             waited_open);
     if (errors != 0) begin
       $display("BENCH FAIL: %s, %0d errors", test_name, errors);
       $error("altair_bse_tb %s failed", test_name);
@@ -192,6 +197,20 @@
   longint sb_dumps_before_cell = 0;         // dumps made before the accepted cell itself
   longint dumps_total = 0;
 
+  // Processing cycles. The last kept cell lies in cell_first to cell_last, exactly known unless it
+  // is a held corr_som processed after a scan, whose cycle the ports don't show (cell_open).
+  longint sb_accept_cycle = 0;
+  longint cell_first = -1;                  // -1: no cell since the last clear
+  longint cell_last = -1;
+  bit cell_open = 1'b0;
+  bit held_after_scan = 1'b0;
+  longint dump_cell_first [int];            // by dump since rst_n
+  longint dump_cell_last [int];
+  longint winner_taken [int];               // cycle in which each winner word since rst_n was taken
+  bit waited_wanted [int];                  // bit 37 that a directed case sets for a dump
+  string waited_step [int];
+  int winner_dump_q [$];                    // dump of each expected winner word
+
   logic [64:0] expect_q [$];                // {last, word}
   logic [64:0] got_q [$];
 
@@ -214,6 +233,10 @@
     sb_count = 0;
     sb_next_dump = 20 * (sb_windows + 1) - 1;
     pair_open = 1'b0;
+    cell_first = -1;
+    cell_last = -1;
+    cell_open = 1'b0;
+    held_after_scan = 1'b0;
   endfunction
 
   function automatic void sb_reset(logic [17:0] ring_value);
@@ -224,6 +247,12 @@
     dumps_made = 0;
     expect_q.delete();
     got_q.delete();
+    winner_dump_q.delete();
+    dump_cell_first.delete();
+    dump_cell_last.delete();
+    winner_taken.delete();
+    waited_wanted.delete();
+    waited_step.delete();
     first_word_deadline.delete();
     rx_index = 0;
     rx_dumps = 0;
@@ -281,9 +310,13 @@
         best_offset = k;
       end
     end
+    // bit 37 is filled in once the previous winner word has been taken
     word = {8'(count_extra), 8'(count_missing), 8'(count_before), 3'b000, 5'(best_offset),
             8'(best_cell), 24'(best_peak)};
     expect_q.push_back({1'b1, word});
+    winner_dump_q.push_back(dumps_made);
+    dump_cell_first[dumps_made] = cell_first;
+    dump_cell_last[dumps_made] = cell_last;
     count_before = 0;
     count_missing = 0;
     count_extra = 0;
@@ -293,11 +326,63 @@
     dumps_total++;
   endfunction
 
+  // Processing cycle of a cell accepted in cycle accepted when the cell before it was processed in
+  // cycle previous.
+  function automatic longint processing_cycle(longint accepted, longint previous);
+    if (sb_cells == 1)
+      return (accepted + 1 < previous + 8) ? previous + 8 : accepted + 1;
+    if (accepted + 1 <= previous + 4)
+      return previous + 4;
+    if (accepted + 1 < previous + 8)
+      return previous + 8;
+    return accepted + 1;
+  endfunction
+
+  // Each cycle that the cell before may have had gives one candidate. A held corr_som processed
+  // after a scan is placed from the end of the earliest possible scan to the cycle after the next
+  // acceptance, because the ports show no more of it.
+  function automatic void sb_timing();
+    longint accepted = sb_accept_cycle;
+    longint upper = cell_last;
+    longint first = -1;
+    longint last = -1;
+    longint value;
+    if (held_after_scan) begin
+      held_after_scan = 1'b0;
+      cell_first = cell_first + 9 + sb_cells;
+      cell_last = cell_first;
+      cell_open = 1'b1;
+      return;
+    end
+    if (cell_first < 0) begin
+      cell_first = accepted + 1;
+      cell_last = accepted + 1;
+      return;
+    end
+    if (cell_open && accepted + 1 > upper)
+      upper = accepted + 1;
+    if (cell_first <= accepted - 7) begin
+      first = accepted + 1;
+      last = accepted + 1;
+    end
+    for (longint p = (cell_first > accepted - 6) ? cell_first : accepted - 6; p <= upper; p++) begin
+      value = processing_cycle(accepted, p);
+      if (first < 0 || value < first)
+        first = value;
+      if (value > last)
+        last = value;
+    end
+    cell_first = first;
+    cell_last = last;
+    cell_open = 1'b0;
+  endfunction
+
   function automatic void sb_process(int i, int q);
     int row = sb_count;
     int closing = sb_ms % OFFSETS;
     int energy;
     int sum;
+    sb_timing();
     for (int k = 0; k < OFFSETS; k++) begin
       part_i[row][k] += i;
       part_q[row][k] += q;
@@ -329,7 +414,9 @@
     int i = int'($signed(i_bits));
     int q = int'($signed(q_bits));
     bit applied = 1'b0;
+    longint dumps_before_fill;
     sb_zero_filled = 1'b0;
+    sb_accept_cycle = cycle;
     if (som && sb_pending) begin
       sb_apply(sb_pending_cells, sb_pending_windows);
       applied = 1'b1;
@@ -347,12 +434,14 @@
       return applied;
     end
     if (som) begin
+      dumps_before_fill = dumps_total;
       while (sb_count < sb_cells) begin
         sb_zero_filled = 1'b1;
         if (count_missing < COUNT_MAX)
           count_missing++;
         sb_process(0, 0);
       end
+      held_after_scan = dumps_total != dumps_before_fill;
       sb_ms++;
       sb_count = 0;
       sb_dumps_before_cell = dumps_total;
@@ -412,12 +501,43 @@
       fail($sformatf("ring_out %b, expected %b", ring_out, ring_model[0]));
   end
 
+  // Bit 37 of the winner word of a dump: its scan waited when the previous winner word was taken
+  // nine or more cycles after the dump's last cell was processed. Where that cell's cycle is not
+  // known exactly and the rule gives both values, the word's own bit is taken.
+  function automatic bit expected_waited(int dump, bit seen);
+    longint taken;
+    if (dump == 0) begin
+      waited_clear++;
+      return 1'b0;
+    end
+    if (!winner_taken.exists(dump - 1)) begin
+      fail($sformatf("bench: winner word of dump %0d before that of dump %0d", dump, dump - 1));
+      return seen;
+    end
+    taken = winner_taken[dump - 1];
+    if (taken >= dump_cell_last[dump] + 9) begin
+      waited_set++;
+      return 1'b1;
+    end
+    if (taken <= dump_cell_first[dump] + 8) begin
+      waited_clear++;
+      return 1'b0;
+    end
+    waited_open++;
+    if (trace != 0)
+      $display("TRACE %0d dump %0d: previous winner taken in %0d, last cell in %0d to %0d, bit 37 open",
+               cycle, dump, taken, dump_cell_first[dump], dump_cell_last[dump]);
+    return seen;
+  endfunction
+
   function automatic void match_words();
     logic [64:0] got;
     logic [64:0] want;
     while (got_q.size() != 0 && expect_q.size() != 0) begin
       got = got_q.pop_front();
       want = expect_q.pop_front();
+      if (want[64] === 1'b1 && winner_dump_q.size() != 0)
+        want[37] = expected_waited(winner_dump_q.pop_front(), got[37]);
       words_matched++;
       if (got !== want)
         fail($sformatf("result word %0d (word %0d of its dump): got last=%b %016h, expected last=%b %016h",
@@ -493,15 +613,26 @@
         end
       end
 
+      // directed values of bit 37, checked once the winner word is offered, since it may never be taken
+      if (res_valid === 1'b1 && res_last === 1'b1 && waited_wanted.exists(rx_dumps)) begin
+        if (res_data[37] !== waited_wanted[rx_dumps])
+          fail($sformatf("%s: bit 37 of the winner word of dump %0d is %b, %b expected", waited_step[rx_dumps],
+                         rx_dumps, res_data[37], waited_wanted[rx_dumps]));
+        else
+          $display("held_scans: %s: bit 37 of dump %0d is %b", waited_step[rx_dumps], rx_dumps, res_data[37]);
+        waited_wanted.delete(rx_dumps);
+      end
+
       // result transfers
       if (res_valid === 1'b1 && res_ready === 1'b1) begin
         got_q.push_back({res_last, res_data});
         words_total++;
         if (trace != 0)
           $display("TRACE %0d result %0d.%0d %b %016h", cycle, rx_dumps, rx_index, res_last, res_data);
-        if (res_last)
+        if (res_last) begin
           winner_log.push_back(res_data);
-        else
+          winner_taken[rx_dumps] = cycle;
+        end else
           offset_log.push_back(res_data);
         if (use_files) begin
           if (file_index >= WORKLOAD_WORDS)
@@ -612,7 +743,9 @@
   bit have_next = 1'b0;
   int gap_left = 0;
   bit ring_busy = 1'b0;
-  int res_mode = 0;                          // 0 ready, 1 random, 2 long stretches, 3 held low
+  int res_mode = 0;                          // 0 ready, 1 random, 2 long stretches, 3 held low,
+                                             // 5 winner words held until winner_release
+  longint winner_release = -1;               // cycle in which a held winner word is taken
   int res_percent = 50;
   bit stretch_high = 1'b1;
   int stretch_left = 0;
@@ -658,6 +791,7 @@
         stretch_left--;
         res_ready = stretch_high;
       end
+      5: res_ready = res_valid !== 1'b1 || res_last !== 1'b1 || cycle + 1 == winner_release;
       default: res_ready = 1'b0;
     endcase
   end
@@ -914,8 +1048,8 @@
     if (offset >= 0 && (word[36:32] != 5'(offset) || word[31:24] != 8'(peak_cell) || word[23:0] != 24'(peak)))
       fail($sformatf("winner %0d: offset %0d cell %0d peak %0d, expected %0d %0d %0d", index,
                      word[36:32], word[31:24], word[23:0], offset, peak_cell, peak));
-    if (word[39:37] != 3'b000)
-      fail("winner word bits 39:37 not zero");
+    if (word[39:38] != 2'b00)
+      fail("winner word bits 39:38 not zero");
     if (before_flag >= 0 && word[47:40] != 8'(before_flag))
       fail($sformatf("winner %0d: before_flag-first-flag count %0d, expected %0d", index, word[47:40], before_flag));
     if (missing_cells >= 0 && word[55:48] != 8'(missing_cells))
@@ -2127,6 +2261,145 @@
     $display("dump_length_zero: %0d dumps", winner_log.size());
   endtask
 
+  // HELD SCANS
+  task automatic expect_waited(int dump, bit value, string step);
+    waited_wanted[dump] = value;
+    waited_step[dump] = step;
+  endtask
+
+  // Holds the winner word before dump (counted from rst_n) and takes it in cycle P + delay, where P
+  // is the processing cycle of the dump's last cell. Bit 37 of the dump's own winner word is set
+  // when the delay is 9 or more.
+  task automatic take_held_winner(int dump, int delay, string step);
+    longint planned;
+    wait (dumps_made > dump);
+    @(negedge clk);
+    if (res_mode != 5 || res_valid !== 1'b1 || res_last !== 1'b1) begin
+      fail($sformatf("bench: %s: the winner word before dump %0d is not held", step, dump));
+      return;
+    end
+    if (dump_cell_first[dump] != dump_cell_last[dump]) begin
+      fail($sformatf("bench: %s: the last cell of dump %0d has no single processing cycle", step, dump));
+      return;
+    end
+    planned = dump_cell_first[dump] + delay;
+    if (trace != 0)
+      $display("TRACE %0d %s: last cell of dump %0d processed in %0d", cycle, step, dump, dump_cell_first[dump]);
+    expect_waited(dump, delay >= 9, step);
+    winner_release = planned;
+    wait (winner_taken.exists(dump - 1));
+    if (winner_taken[dump - 1] != planned)
+      fail($sformatf("bench: %s: winner word taken in cycle %0d, %0d planned", step, winner_taken[dump - 1],
+                     planned));
+  endtask
+
+  // One millisecond of the planted pattern, with one cell offered gap cycles after the cell before
+  // it is taken.
+  task automatic send_held_ms(int cells, int ms, int gap = 0, int gap_cell = 2);
+    logic [11:0] value;
+    for (int c = 0; c < cells; c++) begin
+      value = sample(1, ms, c);
+      send(c == 0, int'($signed(value[11:6])), int'($signed(value[5:0])), c == gap_cell ? gap : 0);
+    end
+  endtask
+
+  // D = 1 throughout, so dump j since a clear follows millisecond 39 + 20j.
+  task automatic run_held_scans();
+    start_up(4, 1);
+
+    // A ready host, then the previous winner word taken around the last free cycle P + 8: after
+    // back-to-back cells, over a hold of about three dump periods, at two zero-filled last
+    // milliseconds and at last cells offered late. Cell 2 after each held corr_som comes 12 cycles
+    // late, so that the processing cycles are known again. The late last cells are meant for the
+    // rule's P' + 8 case.
+    expect_waited(0, 1'b0, "first dump after rst_n");
+    expect_waited(1, 1'b0, "a host that takes every word at once");
+    fork
+      begin
+        for (int m = 0; m <= 280; m++)
+          if (m == 199 || m == 219)
+            send_held_ms(2, m);
+          else if (m == 239 || m == 259)
+            send_held_ms(4, m, (m == 239) ? 7 : 6, 3);
+          else
+            send_held_ms(4, m, (m == 200 || m == 220) ? 12 : 0);
+      end
+      begin
+        wait (dumps_made == 2);
+        res_mode = 5;
+        take_held_winner(2, 7, "previous winner word taken in P + 7");
+        take_held_winner(3, 9, "previous winner word taken in P + 9");
+        take_held_winner(4, 8, "previous winner word taken in P + 8");
+        take_held_winner(5, 1000, "previous winner word held over three dump periods");
+        take_held_winner(6, 10, "previous winner word taken in P + 10 after a held scan");
+        take_held_winner(7, 8, "previous winner word taken in P + 8 after two held scans");
+        take_held_winner(8, 8, "zero-filled last millisecond, previous winner word taken in P + 8");
+        take_held_winner(9, 9, "zero-filled last millisecond, previous winner word taken in P + 9");
+        take_held_winner(10, 8, "last cell offered 7 cycles late, previous winner word taken in P + 8");
+        take_held_winner(11, 9, "last cell offered 6 cycles late, previous winner word taken in P + 9");
+        res_mode = 0;
+        expect_waited(12, 1'b0, "a ready host after held scans");
+      end
+    join
+    wait_results(5000);
+    expect_dump_count(13, "held scans");
+
+    // a clear for a new configuration while a winner word is held: the first dump after it still
+    // waits for that word
+    res_mode = 5;
+    expect_waited(13, 1'b0, "a ready host before a held clear");
+    for (int m = 281; m <= 305; m++)
+      send_held_ms(4, m);
+    wait_sent();
+    load_config(5, 1);
+    wait_cycles(TAKE_SETTLE);
+    fork
+      begin
+        for (int m = 0; m <= 45; m++)
+          send_held_ms(5, m);
+      end
+      take_held_winner(14, 9, "winner word held across a clear, taken in P + 9");
+    join
+    wait_sent();
+    load_config(4, 1);
+    wait_cycles(TAKE_SETTLE);
+    fork
+      begin
+        for (int m = 0; m <= 59; m++)
+          send_held_ms(4, m);
+      end
+      take_held_winner(15, 8, "winner word held across a clear, taken in P + 8");
+    join
+
+    // rst_n while the scan of dump 16 waits for the held winner word of dump 15, with a grid of one
+    // cell taken in the reset
+    wait (dumps_made == 17);
+    wait_cycles(200);
+    if (res_valid !== 1'b1 || res_last !== 1'b1)
+      fail("bench: no winner word held when rst_n is asserted");
+    reset_assert();
+    ring_shift_in(ring_value(1, 1));
+    ring_pulse_update(1'b0);
+    wait_cycles(30);
+    reset_release();
+    wait_ready();
+    expect_waited(0, 1'b0, "first dump after rst_n asserted while a scan waited");
+    fork
+      begin
+        for (int m = 0; m <= 79; m++)
+          send_held_ms(1, m);
+      end
+      begin
+        take_held_winner(1, 9, "one-cell grid after rst_n, previous winner word taken in P + 9");
+        take_held_winner(2, 8, "one-cell grid, previous winner word taken in P + 8");
+      end
+    join
+    res_mode = 0;
+    wait_results(5000);
+    expect_dump_count(18, "rst_n while a scan waits");
+    $display("held_scans: %0d dumps", winner_log.size());
+  endtask
+
   // WATCHDOG
   longint watchdog_cycles = 400000;
   longint watchdog_start = 0;               // each part of a run has its own budget
@@ -2171,6 +2444,7 @@
     early_percent = 0;
     extra_percent = 0;
     log_accepts = 1'b0;
+    winner_release = -1;
     clear_accept_log();
     winner_log.delete();
     offset_log.delete();
@@ -2217,7 +2491,11 @@
         next_part("event_counts");
         run_event_counts();
       end
-      "backpressure": run_backpressure();
+      "backpressure": begin
+        run_backpressure();
+        next_part("held_scans");
+        run_held_scans();
+      end
       "config": begin
         run_config();
         next_part("config_alignment");
@@ -2242,6 +2520,7 @@
       "config_alignment": run_config_alignment();
       "dump_length_zero": run_dump_length_zero();
       "noise_sum": run_noise_sum();
+      "held_scans": run_held_scans();
       "ring_coding": run_ring_coding();
       "event_counts": run_event_counts();
       default: fail($sformatf("unknown test %s", test_name));
