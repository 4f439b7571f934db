`timescale 1ns/1ps

module altair_bse_tb;

  localparam int OFFSETS = 20;
  localparam int CELLS_MAX = 256;
  localparam int ACC_MAX = (1 << 24) - 1;
  localparam int COUNT_MAX = 255;
  localparam logic [17:0] RING_DEFAULT = {10'd1, 8'd255};
  localparam int TAKE_SETTLE = 11;          // a taken configuration is in force after 10 clk cycles
  localparam int CLEAR_MIN = 512;
  localparam int CLEAR_MAX = 600;
  localparam int DUMP_SLACK = 32;
  localparam int WORKLOAD_ITEMS = 25600;
  localparam int WORKLOAD_WORDS = 84;
  localparam int unsigned RNG_SEED = 32'h2545_f491;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        corr_valid = 1'b0;
  logic        corr_ready;
  logic        corr_som = 1'b0;
  logic [5:0]  corr_i = '0;
  logic [5:0]  corr_q = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        res_last;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_out;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  altair_bse dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .corr_valid  (corr_valid),
    .corr_ready  (corr_ready),
    .corr_som    (corr_som),
    .corr_i      (corr_i),
    .corr_q      (corr_q),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  real period_ns = 8.333;

  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    high_ns = period_ns / 2.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The ring clock runs at 20 MHz with a phase unrelated to clk.
  initial begin
    #(17.3);
    forever #(25.0) ring_clk = ~ring_clk;
  end

  // MONITOR STATE
  longint cycle = 0;
  longint accepted_total = 0;
  longint words_total = 0;
  longint words_matched = 0;
  bit checks_on = 1'b0;
  bit rst_seen_low = 1'b1;
  longint release_cycle = 0;
  bit waiting_ready = 1'b0;
  bit held_stall = 1'b0;
  logic [64:0] held_word;
  int rx_index = 0;
  int rx_dumps = 0;
  bit first_offer_noted = 1'b0;
  longint next_accept_min = 0;
  longint dump_cell_cycle = 0;
  longint offer_cycle = 0;
  longint applied_wait = 0;                 // offer to acceptance of the last corr_som that applied
  longint ready_rise_after = -1;            // rst_n release to the first corr_ready

  // Acceptances, kept while log_accepts is set.
  bit log_accepts = 1'b0;
  longint accept_cycles [$];
  longint accept_waits [$];
  bit accept_soms [$];

  realtime clk_rise_time = 0;
  realtime clk_rise_prev = 0;

  // Throughput between the first correlations of consecutive milliseconds.
  bit pair_open = 1'b0;
  longint pair_cycle = 0;
  longint pair_dumps = 0;
  int pair_run = 0;                         // pairs since the last clear or dump
  longint interval_max = 0;
  longint interval_min = 0;
  int interval_count = 0;
  int rate_limit = 0;                       // cycles per millisecond checked, 0 for none

  logic [63:0] winner_log [$];
  logic [63:0] offset_log [$];

  // Workload comparison with the model's files.
  bit use_files = 1'b0;
  logic [12:0] workload_stimulus [WORKLOAD_ITEMS];
  logic [63:0] workload_expected [WORKLOAD_WORDS];
  int file_index = 0;

  // RANDOM NUMBERS
  // An own generator keeps every simulator on the same sequence.
  int unsigned rng_state = RNG_SEED;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  // ERRORS
  int errors = 0;
  string test_name = "";
  int trace = 0;

  function automatic void finish_run();
    if (errors != 0) begin
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
      $error("altair_bse_tb %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR t=%0t cycle=%0d: %s", $time, cycle, message);
    if (errors == 200)
      finish_run();
  endfunction

  // REFERENCE MODEL STATE
  int sb_cells = 256;
  int sb_windows = 1;
  bit sb_pending = 1'b0;
  logic [17:0] last_taken = RING_DEFAULT;
  int sb_pending_cells;
  int sb_pending_windows;
  int sb_ms = -1;
  int sb_count = 0;
  int sb_next_dump = 39;
  int part_i [CELLS_MAX][OFFSETS];
  int part_q [CELLS_MAX][OFFSETS];
  int acc [CELLS_MAX][OFFSETS];
  bit replace_flag [OFFSETS];
  int count_before = 0;
  int count_missing = 0;
  int count_extra = 0;
  int dumps_made = 0;                       // since the last rst_n
  bit sb_zero_filled = 1'b0;
  longint sb_dumps_before_cell = 0;         // dumps made before the accepted cell itself
  longint dumps_total = 0;

  logic [64:0] expect_q [$];                // {last, word}
  logic [64:0] got_q [$];

  // Deadlines for the first word of a dump, by dump number.
  longint first_word_deadline [int];

  function automatic void sb_apply(int cells, int windows);
    sb_cells = cells;
    sb_windows = (windows == 0) ? 1 : windows;
    sb_pending = 1'b0;
    for (int c = 0; c < CELLS_MAX; c++)
      for (int k = 0; k < OFFSETS; k++) begin
        part_i[c][k] = 0;
        part_q[c][k] = 0;
        acc[c][k] = 0;
      end
    for (int k = 0; k < OFFSETS; k++)
      replace_flag[k] = 1'b0;
    sb_ms = -1;
    sb_count = 0;
    sb_next_dump = 20 * (sb_windows + 1) - 1;
    pair_open = 1'b0;
  endfunction

  function automatic void sb_reset(logic [17:0] ring_value);
    last_taken = ring_value;
    count_before = 0;
    count_missing = 0;
    count_extra = 0;
    dumps_made = 0;
    expect_q.delete();
    got_q.delete();
    first_word_deadline.delete();
    rx_index = 0;
    rx_dumps = 0;
    first_offer_noted = 1'b0;
    sb_apply(int'(ring_value[7:0]) + 1, int'(ring_value[17:8]));
  endfunction

  // A value equal to the last one taken changes nothing.
  function automatic void sb_take(logic [17:0] ring_value);
    int cells = int'(ring_value[7:0]) + 1;
    int windows = int'(ring_value[17:8]);
    if (ring_value === last_taken)
      return;
    last_taken = ring_value;
    if (sb_ms < 0) begin
      sb_apply(cells, windows);
    end else begin
      sb_pending = 1'b1;
      sb_pending_cells = cells;
      sb_pending_windows = windows;
    end
  endfunction

  function automatic void sb_dump();
    logic [63:0] word;
    longint total;
    int peak;
    int peak_cell;
    int best_peak = -1;
    int best_cell = 0;
    int best_offset = 0;
    for (int k = 0; k < OFFSETS; k++) begin
      total = 0;
      peak = 0;
      peak_cell = 0;
      for (int c = 0; c < sb_cells; c++) begin
        total += longint'(acc[c][k]);
        if (acc[c][k] > peak) begin
          peak = acc[c][k];
          peak_cell = c;
        end
      end
      word = {total[31:0], 8'(peak_cell), 24'(peak)};
      expect_q.push_back({1'b0, word});
      if (peak > best_peak) begin
        best_peak = peak;
        best_cell = peak_cell;
        best_offset = k;
      end
    end
    word = {8'(count_extra), 8'(count_missing), 8'(count_before), 3'b000, 5'(best_offset),
            8'(best_cell), 24'(best_peak)};
    expect_q.push_back({1'b1, word});
    count_before = 0;
    count_missing = 0;
    count_extra = 0;
    for (int k = 0; k < OFFSETS; k++)
      replace_flag[k] = 1'b1;
    dumps_made++;
    dumps_total++;
  endfunction

  function automatic void sb_process(int i, int q);
    int row = sb_count;
    int closing = sb_ms % OFFSETS;
    int energy;
    int sum;
    for (int k = 0; k < OFFSETS; k++) begin
      part_i[row][k] += i;
      part_q[row][k] += q;
    end
    energy = (part_i[row][closing] * part_i[row][closing]
              + part_q[row][closing] * part_q[row][closing]) >> 4;
    part_i[row][closing] = 0;
    part_q[row][closing] = 0;
    if (sb_ms >= OFFSETS) begin
      if (replace_flag[closing]) begin
        acc[row][closing] = energy;
      end else begin
        sum = acc[row][closing] + energy;
        acc[row][closing] = (sum > ACC_MAX) ? ACC_MAX : sum;
      end
    end
    sb_count++;
    if (row == sb_cells - 1) begin
      replace_flag[closing] = 1'b0;
      if (sb_ms == sb_next_dump) begin
        sb_dump();
        sb_next_dump += 20 * sb_windows;
      end
    end
  endfunction

  // Returns 1 when a configuration came into force with this correlation.
  function automatic bit sb_accept(bit som, logic [5:0] i_bits, logic [5:0] q_bits);
    int i = int'($signed(i_bits));
    int q = int'($signed(q_bits));
    bit applied = 1'b0;
    sb_zero_filled = 1'b0;
    if (som && sb_pending) begin
      sb_apply(sb_pending_cells, sb_pending_windows);
      applied = 1'b1;
    end
    if (sb_ms < 0) begin
      if (!som) begin
        if (count_before < COUNT_MAX)
          count_before++;
        return applied;
      end
      sb_ms = 0;
      sb_count = 0;
      sb_dumps_before_cell = dumps_total;
      sb_process(i, q);
      return applied;
    end
    if (som) begin
      while (sb_count < sb_cells) begin
        sb_zero_filled = 1'b1;
        if (count_missing < COUNT_MAX)
          count_missing++;
        sb_process(0, 0);
      end
      sb_ms++;
      sb_count = 0;
      sb_dumps_before_cell = dumps_total;
      sb_process(i, q);
      return applied;
    end
    if (sb_count >= sb_cells) begin
      if (count_extra < COUNT_MAX)
        count_extra++;
      return applied;
    end
    sb_process(i, q);
    return applied;
  endfunction

  // RING MODEL
  logic [17:0] ring_model = '0;
  logic [17:0] shadow_model = RING_DEFAULT;
  bit ring_first = 1'b1;
  logic [17:0] take_value_q [$];
  longint take_due_q [$];
  int ring_updates = 0;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    bit tell;
    if (!ring_rst_n) begin
      if (trace != 0 && ring_first == 1'b0)
        $display("TRACE %0d ring reset asserted", cycle);
      ring_model = '0;
      ring_first = 1'b1;
    end else begin
      tell = 1'b0;
      if (ring_update) begin
        shadow_model = ring_model;
        tell = 1'b1;
        ring_updates++;
      end else if (ring_first) begin
        shadow_model = RING_DEFAULT;
      end
      if (ring_shift)
        ring_model = {ring_in, ring_model[17:1]};
      if (ring_first) begin
        tell = 1'b1;
        ring_first = 1'b0;
      end
      if (tell) begin
        if (trace != 0)
          $display("TRACE %0d ring tells the engine: %05h", cycle, shadow_model);
        take_value_q.push_back(shadow_model);
        take_due_q.push_back(cycle + TAKE_SETTLE);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_out !== ring_model[0])
      fail($sformatf("ring_out %b, expected %b", ring_out, ring_model[0]));
  end

  function automatic void match_words();
    logic [64:0] got;
    logic [64:0] want;
    while (got_q.size() != 0 && expect_q.size() != 0) begin
      got = got_q.pop_front();
      want = expect_q.pop_front();
      words_matched++;
      if (got !== want)
        fail($sformatf("result word %0d (word %0d of its dump): got last=%b %016h, expected last=%b %016h",
                       words_matched - 1, (words_matched - 1) % 21, got[64], got[63:0], want[64], want[63:0]));
    end
  endfunction

  always @(posedge clk) begin
    bit som;
    bit applied;
    int dumps_before;
    cycle++;
    if (cycle == 3)
      checks_on = 1'b1;

    // configurations taken by the engine
    while (take_due_q.size() != 0 && take_due_q[0] <= cycle) begin
      void'(take_due_q.pop_front());
      sb_take(take_value_q.pop_front());
    end

    if (checks_on && rst_n === 1'b0) begin
      if (corr_ready !== 1'b0)
        fail("corr_ready is high while rst_n is asserted");
      if (res_valid !== 1'b0)
        fail("res_valid is high while rst_n is asserted");
      rst_seen_low = 1'b1;
      held_stall = 1'b0;
      waiting_ready = 1'b0;
    end else if (checks_on) begin
      if (rst_seen_low) begin
        rst_seen_low = 1'b0;
        release_cycle = cycle;
        waiting_ready = 1'b1;
      end
      if ($isunknown(corr_ready) || $isunknown(res_valid))
        fail("corr_ready or res_valid unknown after reset");
      if (res_valid === 1'b1 && ($isunknown(res_data) || $isunknown(res_last)))
        fail("res_data or res_last unknown while res_valid is high");

      // clear after reset
      if (waiting_ready) begin
        if (corr_ready === 1'b1) begin
          waiting_ready = 1'b0;
          ready_rise_after = cycle - release_cycle;
          if (cycle - release_cycle < CLEAR_MIN)
            fail($sformatf("corr_ready rose %0d cycles after rst_n release, before the clear can end",
                           cycle - release_cycle));
        end else if (cycle - release_cycle > CLEAR_MAX) begin
          waiting_ready = 1'b0;
          fail($sformatf("corr_ready still low %0d cycles after rst_n release", CLEAR_MAX));
        end
      end

      // result words hold while stalled
      if (held_stall) begin
        if (res_valid !== 1'b1)
          fail("res_valid dropped before its word was taken");
        else if ({res_last, res_data} !== held_word)
          fail($sformatf("result word changed while stalled: %016h to %016h", held_word[63:0], res_data));
      end
      held_stall = (res_valid === 1'b1) && (res_ready === 1'b0);
      held_word = {res_last, res_data};

      // latency of the first word of a dump
      if (res_valid === 1'b1 && rx_index == 0 && !first_offer_noted) begin
        first_offer_noted = 1'b1;
        if (first_word_deadline.exists(rx_dumps)) begin
          if (cycle > first_word_deadline[rx_dumps])
            fail($sformatf("first word of dump %0d came %0d cycles late", rx_dumps,
                           cycle - first_word_deadline[rx_dumps]));
          first_word_deadline.delete(rx_dumps);
        end
      end

      // result transfers
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        got_q.push_back({res_last, res_data});
        words_total++;
        if (trace != 0)
          $display("TRACE %0d result %0d.%0d %b %016h", cycle, rx_dumps, rx_index, res_last, res_data);
        if (res_last)
          winner_log.push_back(res_data);
        else
          offset_log.push_back(res_data);
        if (use_files) begin
          if (file_index >= WORKLOAD_WORDS)
            fail("more result words than the model's file holds");
          else if (res_data !== workload_expected[file_index])
            fail($sformatf("word %0d: got %016h, model file %016h", file_index, res_data,
                           workload_expected[file_index]));
          file_index++;
        end
        if ((rx_index == 20) != (res_last === 1'b1))
          fail($sformatf("res_last is %b on word %0d of a dump", res_last, rx_index));
        if (rx_index == 20 || res_last === 1'b1) begin
          rx_index = 0;
          rx_dumps++;
          first_offer_noted = 1'b0;
        end else begin
          rx_index++;
        end
      end

      // corr_ready stays low from the last cell of a dump's millisecond until its scan has ended
      if (cycle > dump_cell_cycle && cycle <= next_accept_min && corr_ready === 1'b1)
        fail($sformatf("corr_ready high %0d cycles after the last cell of a dump, before its %0d-cycle scan can end",
                       cycle - dump_cell_cycle, sb_cells));

      // correlation transfers
      if (corr_valid === 1'b1 && corr_ready === 1'b1) begin
        som = corr_som;
        accepted_total++;
        if (log_accepts) begin
          accept_cycles.push_back(cycle);
          accept_waits.push_back(cycle - offer_cycle);
          accept_soms.push_back(som);
        end
        if (cycle <= next_accept_min)
          fail($sformatf("correlation accepted %0d cycles after the last cell of a dump, before its scan can end",
                         cycle - dump_cell_cycle));
        if (som && take_due_q.size() != 0)
          fail("test timing: corr_som accepted while a configuration may still be taken");
        dumps_before = dumps_made;
        applied = sb_accept(som, corr_i, corr_q);
        if (applied)
          applied_wait = cycle - offer_cycle;
        if (applied && cycle - offer_cycle < CLEAR_MIN)
          fail($sformatf("corr_som that brings a new configuration accepted %0d cycles after it was offered; it must wait for the drain and clear",
                         cycle - offer_cycle));
        if (trace > 1 || (trace == 1 && (som || dumps_made != dumps_before)))
          $display("TRACE %0d accept som=%b ms=%0d count=%0d cells=%0d dumps=%0d applied=%b res_valid=%b events=%0d/%0d/%0d",
                   cycle, som, sb_ms, sb_count, sb_cells, dumps_made, applied, res_valid, count_before,
                   count_missing, count_extra);
        if (dumps_made != dumps_before && !sb_zero_filled) begin
          next_accept_min = cycle + sb_cells;
          dump_cell_cycle = cycle;
          if (rx_dumps == dumps_before && rx_index == 0 && got_q.size() == 0)
            first_word_deadline[dumps_before] = cycle + sb_cells + DUMP_SLACK;
        end
        if (som) begin
          if (pair_open && !applied && pair_dumps == sb_dumps_before_cell) begin
            pair_run++;
            interval_count++;
            if (interval_count == 1 || cycle - pair_cycle > interval_max)
              interval_max = cycle - pair_cycle;
            if (interval_count == 1 || cycle - pair_cycle < interval_min)
              interval_min = cycle - pair_cycle;
            if (rate_limit != 0 && cycle - pair_cycle > rate_limit)
              fail($sformatf("%0d cycles between milliseconds, limit %0d", cycle - pair_cycle, rate_limit));
            else if (rate_limit != 0 && pair_run >= 2 && cycle - pair_cycle != rate_limit)
              fail($sformatf("%0d cycles between milliseconds in steady state, %0d expected", cycle - pair_cycle,
                             rate_limit));
          end else begin
            pair_run = 0;
          end
          pair_open = 1'b1;
          pair_cycle = cycle;
          pair_dumps = sb_dumps_before_cell;
        end
      end
      match_words();
    end
  end

  always @(posedge clk) begin
    clk_rise_prev = clk_rise_time;
    clk_rise_time = $realtime;
  end

  // The port outputs come straight from flip-flops, so they move only at a rising edge of their
  // clock or at a reset.
  always @(corr_ready or res_valid or res_last or res_data)
    if (checks_on && clk === 1'b0 && rst_n === 1'b1)
      fail($sformatf("corr_ready, res_valid, res_last or res_data moved while clk was low (%b %b %b %016h)",
                     corr_ready, res_valid, res_last, res_data));

  always @(ring_out)
    if (checks_on && ring_clk === 1'b0 && ring_rst_n === 1'b1)
      fail("ring_out moved while ring_clk was low");

  // DRIVERS
  typedef struct packed {
    logic        som;
    logic [5:0]  i;
    logic [5:0]  q;
    logic [15:0] gap;
  } item_t;

  item_t stim_q [$];
  item_t next_item;
  bit have_next = 1'b0;
  int gap_left = 0;
  bit ring_busy = 1'b0;
  int res_mode = 0;                          // 0 ready, 1 random, 2 long stretches, 3 held low
  int res_percent = 50;
  bit stretch_high = 1'b1;
  int stretch_left = 0;
  bit corr_fired = 1'b0;

  always @(posedge clk)
    corr_fired <= (corr_valid === 1'b1) && (corr_ready === 1'b1);

  always @(negedge clk) begin
    if (corr_fired)
      corr_valid = 1'b0;
    if (!corr_valid) begin
      if (!have_next && stim_q.size() != 0) begin
        next_item = stim_q.pop_front();
        have_next = 1'b1;
        gap_left = int'(next_item.gap);
      end
      if (have_next && gap_left > 0) begin
        gap_left--;
      end else if (have_next && !(next_item.som && (ring_busy || take_due_q.size() != 0))) begin
        corr_valid = 1'b1;
        corr_som = next_item.som;
        corr_i = next_item.i;
        corr_q = next_item.q;
        have_next = 1'b0;
        offer_cycle = cycle;
      end
    end
    if (!corr_valid) begin
      corr_som = rnd_range(0, 1) == 1;
      corr_i = 6'(rnd());
      corr_q = 6'(rnd());
    end

    case (res_mode)
      0: res_ready = 1'b1;
      1: res_ready = rnd_range(0, 99) < res_percent;
      2: begin
        if (stretch_left == 0) begin
          stretch_high = !stretch_high;
          stretch_left = stretch_high ? rnd_range(1, 40) : rnd_range(100, 2500);
        end
        stretch_left--;
        res_ready = stretch_high;
      end
      default: res_ready = 1'b0;
    endcase
  end

  task automatic send(bit som, int i, int q, int gap = 0);
    item_t item;
    while (stim_q.size() >= 64)
      @(negedge clk);
    item.som = som;
    item.i = 6'(i);
    item.q = 6'(q);
    item.gap = 16'(gap);
    stim_q.push_back(item);
  endtask

  task automatic wait_sent();
    while (stim_q.size() != 0 || have_next || corr_valid)
      @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Waits until every expected word has arrived and the ports are quiet.
  task automatic wait_results(int limit);
    int waited = 0;
    wait_sent();
    while ((expect_q.size() != 0 || got_q.size() != 0 || rx_index != 0 || res_valid === 1'b1)
           && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("results still outstanding after %0d cycles: %0d expected, %0d unmatched",
                     limit, expect_q.size(), got_q.size()));
    wait_cycles(64);
    if (got_q.size() != 0 || res_valid === 1'b1)
      fail("result words that the model did not expect");
  endtask

  // DATA
  function automatic int clip6(int value);
    if (value > 31)
      return 31;
    if (value < -32)
      return -32;
    return value;
  endfunction

  // Noise with a planted cell whose data bits change at offset 7.
  int data_sign = 1;

  function automatic logic [11:0] sample(int pattern, int ms, int position);
    int i;
    int q;
    case (pattern)
      0: begin
        i = rnd_range(-32, 31);
        q = rnd_range(-32, 31);
      end
      1: begin
        i = rnd_range(-9, 9);
        q = rnd_range(-9, 9);
        if (position == 3) begin
          if (ms % 20 == 7)
            data_sign = (rnd() & 1) ? 1 : -1;
          i = clip6(i + 11 * data_sign);
          q = clip6(q - 4 * data_sign);
        end
      end
      2: begin
        i = -32;
        q = -32;
      end
      default: begin
        i = 0;
        q = 0;
      end
    endcase
    return {6'(i), 6'(q)};
  endfunction

  task automatic send_ms(int cells, int pattern, int ms, int gap_max = 0);
    logic [11:0] value;
    for (int c = 0; c < cells; c++) begin
      value = sample(pattern, ms, c);
      send(c == 0, int'($signed(value[11:6])), int'($signed(value[5:0])),
           gap_max == 0 ? 0 : rnd_range(0, gap_max));
    end
  endtask

  // Free-running host traffic.
  bit traffic_on = 1'b0;
  int host_cells = 8;
  int traffic_pattern = 0;
  int traffic_gap = 0;
  int early_percent = 0;
  int extra_percent = 0;
  int traffic_ms = 0;

  bit traffic_idle = 1'b1;

  initial begin
    int count;
    int extras;
    forever begin
      traffic_idle = 1'b1;
      if (!traffic_on) begin
        @(negedge clk);
      end else begin
        traffic_idle = 1'b0;
        count = host_cells;
        extras = 0;
        if (early_percent != 0 && rnd_range(0, 99) < early_percent && host_cells > 1)
          count = rnd_range(1, host_cells - 1);
        else if (extra_percent != 0 && rnd_range(0, 99) < extra_percent)
          extras = rnd_range(1, 3);
        send_ms(count, traffic_pattern, traffic_ms, traffic_gap);
        repeat (extras)
          send(1'b0, rnd_range(-32, 31), rnd_range(-32, 31), traffic_gap == 0 ? 0 : rnd_range(0, traffic_gap));
        traffic_ms++;
      end
    end
  end

  task automatic traffic_stop();
    traffic_on = 1'b0;
    do
      @(negedge clk);
    while (!traffic_idle);
    wait_sent();
  endtask

  // RING
  task automatic ring_shift_in(logic [17:0] value);
    for (int b = 0; b < 18; b++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = value[b];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'(rnd());
  endtask

  // Keeps corr_som transfers away from the edge that tells the engine.
  task automatic ring_hold_som();
    ring_busy = 1'b1;
    @(negedge clk);
    #1;
    while (corr_valid && corr_som) begin
      @(negedge clk);
      #1;
    end
  endtask

  task automatic ring_pulse_update(bit hold = 1'b1);
    if (hold)
      ring_hold_som();
    else
      ring_busy = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_busy = 1'b0;
  endtask

  function automatic logic [17:0] ring_value(int cells, int windows);
    return {10'(windows), 8'(cells - 1)};
  endfunction

  task automatic load_config(int cells, int windows);
    ring_shift_in(ring_value(cells, windows));
    ring_pulse_update();
  endtask

  task automatic ring_reset_assert();
    #(rnd_range(1, 40) * 1.0);
    ring_rst_n = 1'b0;
    #0.1;
    if (ring_out !== 1'b0)
      fail("ring_out not zero in ring reset");
  endtask

  // The ring controller releases its reset on ring_clk, timed like ring_in.
  task automatic ring_reset_release(bit shift_first = 1'b0, logic bit_first = 1'b0,
                                    bit update_first = 1'b0);
    ring_hold_som();
    @(negedge ring_clk);
    ring_shift = shift_first;
    ring_in = bit_first;
    ring_update = update_first;
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    if (!shift_first)
      ring_shift = 1'b0;
    ring_busy = 1'b0;
  endtask

  // COMPUTE RESET
  task automatic reset_assert();
    @(negedge clk);
    #(rnd_range(1, 3) * 1.0);
    rst_n = 1'b0;
    sb_reset(shadow_model);
    #0.1;
    if (corr_ready !== 1'b0 || res_valid !== 1'b0)
      fail("corr_ready or res_valid still high just after rst_n assertion");
  endtask

  // With access set, a correlation and a ready receiver wait at the release.
  task automatic reset_release(bit access = 1'b0);
    @(posedge clk);
    #(rnd_range(1, 6) * 1.0);
    if (access && (corr_valid !== 1'b1 || res_ready !== 1'b1))
      fail("bench: no access waiting when rst_n is released");
    rst_n = 1'b1;
    sb_reset(shadow_model);
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited = 0;
    while (corr_ready !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (corr_ready !== 1'b1)
      fail("corr_ready never rose");
  endtask

  // Both resets released, ring loaded before the engine starts.
  task automatic start_up(int cells, int windows);
    rst_n = 1'b0;
    wait_cycles(8);
    ring_reset_release();
    load_config(cells, windows);
    wait_cycles(TAKE_SETTLE);
    reset_release();
    wait_ready();
  endtask

  // EXPLICIT CHECKS
  task automatic expect_winner(int index, int offset, int peak_cell, int peak, int before_flag = -1,
                               int missing_cells = -1, int extra_cells = -1);
    logic [63:0] word;
    if (winner_log.size() <= index) begin
      fail($sformatf("winner word %0d never arrived", index));
      return;
    end
    word = winner_log[index];
    if (offset >= 0 && (word[36:32] != 5'(offset) || word[31:24] != 8'(peak_cell) || word[23:0] != 24'(peak)))
      fail($sformatf("winner %0d: offset %0d cell %0d peak %0d, expected %0d %0d %0d", index,
                     word[36:32], word[31:24], word[23:0], offset, peak_cell, peak));
    if (word[39:37] != 3'b000)
      fail("winner word bits 39:37 not zero");
    if (before_flag >= 0 && word[47:40] != 8'(before_flag))
      fail($sformatf("winner %0d: before_flag-first-flag count %0d, expected %0d", index, word[47:40], before_flag));
    if (missing_cells >= 0 && word[55:48] != 8'(missing_cells))
      fail($sformatf("winner %0d: missing_cells count %0d, expected %0d", index, word[55:48], missing_cells));
    if (extra_cells >= 0 && word[63:56] != 8'(extra_cells))
      fail($sformatf("winner %0d: extra_cells count %0d, expected %0d", index, word[63:56], extra_cells));
  endtask

  function automatic logic [63:0] offset_word(longint sum, int peak_cell, int peak);
    return {sum[31:0], 8'(peak_cell), 24'(peak)};
  endfunction

  task automatic expect_offset_word(int dump, int offset, logic [63:0] value);
    int index = dump * OFFSETS + offset;
    if (offset_log.size() <= index)
      fail($sformatf("offset word %0d of dump %0d never arrived", offset, dump));
    else if (offset_log[index] !== value)
      fail($sformatf("offset word %0d of dump %0d: %016h, expected %016h", offset, dump,
                     offset_log[index], value));
  endtask

  task automatic expect_dumps(int count);
    if (winner_log.size() < count)
      fail($sformatf("%0d dumps received, at least %0d expected", winner_log.size(), count));
  endtask

  // RUNS
  task automatic run_workload();
    longint stream_start;
    for (int n = 0; n < WORKLOAD_WORDS; n++)
      workload_expected[n] = '1;
    $readmemh("tests/cases/workload_stimulus.hex", workload_stimulus);
    $readmemh("tests/cases/workload_expected.hex", workload_expected);
    if (workload_stimulus[0][12] !== 1'b1 || workload_expected[WORKLOAD_WORDS - 1] === '1
        || $isunknown(workload_expected[WORKLOAD_WORDS - 1]))
      fail("workload vectors missing or short");
    start_up(256, 1);
    use_files = 1'b1;
    rate_limit = 1024;
    stream_start = cycle;
    for (int n = 0; n < WORKLOAD_ITEMS; n++)
      send(workload_stimulus[n][12], int'($signed(workload_stimulus[n][11:6])),
           int'($signed(workload_stimulus[n][5:0])));
    wait_results(20000);
    if (file_index != WORKLOAD_WORDS)
      fail($sformatf("%0d of %0d model words compared", file_index, WORKLOAD_WORDS));
    if (interval_count == 0)
      fail("no pair of milliseconds without a dump between them");
    $display("workload: %0d correlations, %0d words, %0d cycles, %0d millisecond pairs, %0d to %0d cycles",
             accepted_total, words_total, cycle - stream_start, interval_count, interval_min, interval_max);
    $display("FIGURE cycles_per_cell %0.4f", real'(interval_max) / 256.0);
  endtask

  // rst_n alone in mid-traffic, after odd and even numbers of updates.
  task automatic run_reset_compute();
    start_up(37, 1);
    traffic_pattern = 1;
    host_cells = 37;
    traffic_on = 1'b1;

    // a result stream waits when the reset hits, and is lost
    wait (dumps_made == 1);
    res_mode = 3;
    wait (sb_ms == 43 && sb_count == 20);
    wait_cycles(rnd_range(0, 3));
    reset_assert();
    res_mode = 0;
    wait_cycles(25);
    reset_release(1'b1);
    wait (dumps_made == 2);

    // second update, so the count is even
    host_cells = 5;
    load_config(5, 2);
    wait (sb_cells == 5 && sb_ms == 70);
    reset_assert();
    wait_cycles(7);
    reset_release(1'b1);
    wait (dumps_made == 2);

    // third update while the engine is in reset
    traffic_stop();
    reset_assert();
    ring_shift_in(ring_value(12, 1));
    ring_pulse_update(1'b0);
    wait_cycles(30);
    reset_release();
    host_cells = 12;
    traffic_pattern = 0;
    traffic_on = 1'b1;
    wait (dumps_made == 2);
    traffic_stop();
    wait_results(50000);

    // rst_n while a taken configuration waits for its corr_som; a corr_som offered in the reset
    // is taken once the memories are clear, with no second clear
    for (int m = 0; m < 3; m++)
      send_ms(12, 0, m);
    wait_sent();
    load_config(6, 1);
    wait_cycles(TAKE_SETTLE);
    reset_assert();
    send(1'b1, 5, -5);
    wait_cycles(20);
    reset_release(1'b1);
    for (int c = 1; c < 6; c++)
      send(1'b0, c, c);
    for (int m = 1; m < 41; m++)
      send_ms(6, 0, m);
    wait_results(50000);
    expect_dumps(8);
    $display("reset_compute: %0d dumps, %0d ring updates", winner_log.size(), ring_updates);
  endtask

  // ring_rst_n alone in mid-traffic, after odd and even numbers of toggles.
  task automatic run_reset_ring();
    logic [17:0] value;
    start_up(9, 1);
    traffic_pattern = 1;
    host_cells = 9;
    traffic_on = 1'b1;
    wait (dumps_made == 1);

    // reset during a shift; shifts and updates inside it are ignored
    fork
      begin
        ring_shift_in(ring_value(77, 3));
        ring_pulse_update(1'b0);
      end
      begin
        repeat (7) @(posedge ring_clk);
        ring_reset_assert();
      end
    join
    host_cells = 256;
    repeat (3) @(posedge ring_clk);
    ring_reset_release();
    wait (dumps_made == 2);
    if (sb_cells != 256)
      fail("bench: defaults not in force after the ring reset");

    // two updates on consecutive edges; the second one stays
    value = ring_value(7, 2);
    ring_shift_in(value);
    host_cells = 4;
    ring_hold_som();
    @(negedge ring_clk);
    ring_update = 1'b1;
    ring_shift = 1'b1;
    ring_in = 1'b0;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_busy = 1'b0;
    wait (sb_cells == 4 && dumps_made == 4);

    // odd toggle count now; the engine keeps its configuration through a long ring reset and a dump,
    // with ring_clk edges both before and after the engine sees the cleared toggle
    @(posedge ring_clk);
    #45;
    ring_rst_n = 1'b0;
    wait (dumps_made == 5);
    repeat (2) @(posedge ring_clk);
    if (sb_cells != 4)
      fail("bench: the configuration changed during the ring reset");
    host_cells = 256;
    ring_reset_release();
    wait (sb_cells == 256 && dumps_made == 6);

    // a shift on the first edge after the release
    traffic_stop();
    ring_reset_assert();
    repeat (2) @(posedge ring_clk);
    value = ring_value(13, 1);
    ring_reset_release(1'b1, value[0]);
    for (int b = 1; b < 18; b++) begin
      ring_in = value[b];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_pulse_update();
    host_cells = 13;
    traffic_on = 1'b1;
    wait (sb_cells == 13 && dumps_made == 7);
    ring_shift_in(18'h2aaaa);

    // an update on the first edge after the release copies the cleared register
    traffic_stop();
    ring_reset_assert();
    repeat (2) @(posedge ring_clk);
    ring_reset_release(1'b0, 1'b0, 1'b1);
    host_cells = 1;
    traffic_on = 1'b1;
    wait (sb_cells == 1 && dumps_made == 9);
    traffic_stop();
    wait_results(50000);
    expect_dumps(9);
    $display("reset_ring: %0d dumps", winner_log.size());
  endtask

  task automatic run_grid();
    int sizes [5] = '{1, 2, 3, 256, 1};
    int lengths [5] = '{1, 2, 1, 1, 2};
    int gaps [5] = '{0, 0, 0, 3, 5};
    int counts [5] = '{2, 2, 2, 1, 2};
    int target;
    start_up(1, 1);
    for (int n = 0; n < 5; n++) begin
      traffic_stop();
      wait_results(5000);
      if (n != 0)
        load_config(sizes[n], lengths[n]);
      rate_limit = (gaps[n] == 0) ? 4 * ((sizes[n] < 2) ? 2 : sizes[n]) : 0;
      host_cells = sizes[n];
      traffic_pattern = (sizes[n] == 256) ? 0 : 1;
      traffic_gap = gaps[n];
      target = dumps_made + counts[n];
      traffic_on = 1'b1;
      wait (sb_cells == sizes[n] && dumps_made >= target);
    end

    // full rate on a grid for each bit of N - 1 alone, a few milliseconds each
    for (int k = 0; k < 8; k++) begin
      traffic_stop();
      load_config((1 << k) + 1, 1);
      rate_limit = 4 * ((1 << k) + 1);
      host_cells = (1 << k) + 1;
      traffic_pattern = 1;
      traffic_gap = 0;
      traffic_on = 1'b1;
      wait (sb_cells == (1 << k) + 1 && sb_ms >= 5);
    end
    traffic_stop();
    wait_results(50000);
    expect_dumps(9);
    $display("grid: %0d dumps, %0d millisecond pairs checked, longest %0d cycles",
             winner_log.size(), interval_count, interval_max);
  endtask

  // Framing errors and the event counters.
  task automatic run_framing();
    start_up(6, 1);

    // before the first flag, then an early and a late corr_som
    for (int n = 0; n < 5; n++)
      send(1'b0, n, -n, n);
    send_ms(6, 0, 0);
    send_ms(4, 0, 1);
    send_ms(6, 0, 2);
    repeat (3)
      send(1'b0, 31, 31);
    for (int m = 3; m < 39; m++)
      send_ms(6, 1, m);
    send_ms(3, 1, 39);
    send_ms(2, 1, 40);
    for (int m = 41; m < 60; m++)
      send_ms(6, 1, m);
    send_ms(6, 1, 60);
    wait_results(20000);
    expect_winner(0, -1, -1, -1, 5, 2 + 3, 3);
    expect_winner(1, -1, -1, -1, 0, 4, 0);

    // every counter stops at 255
    reset_assert();
    load_config(64, 1);
    wait_cycles(TAKE_SETTLE);
    reset_release();
    wait_ready();
    repeat (300)
      send(1'b0, 1, 1);
    for (int m = 0; m < 6; m++)
      send_ms(1, 0, m);
    send_ms(64, 0, 6);
    repeat (300)
      send(1'b0, -3, 2);
    for (int m = 7; m < 40; m++)
      send_ms(64, 0, m);
    send_ms(64, 0, 40);
    wait_results(20000);
    expect_winner(2, -1, -1, -1, 255, 255, 255);

    // a new configuration meets a short millisecond: no zero fill, no count
    for (int m = 41; m < 59; m++)
      send_ms(64, 0, m);
    send_ms(64, 0, 59);
    send_ms(10, 0, 60);
    repeat (2)
      send(1'b0, 5, 5);
    wait_sent();
    wait_results(20000);
    load_config(6, 1);
    for (int m = 0; m < 40; m++)
      send_ms(6, 0, m);
    send_ms(6, 0, 40);
    wait_results(20000);
    expect_winner(3, -1, -1, -1, 0, 0, 0);
    expect_winner(4, -1, -1, -1, 0, 0, 0);

    // correlations without corr_som after the taking still belong to the old period
    send_ms(3, 0, 41);
    wait_sent();
    load_config(5, 1);
    wait_cycles(TAKE_SETTLE);
    repeat (2)
      send(1'b0, 7, -7);
    for (int m = 0; m < 40; m++)
      send_ms(5, 0, m);
    send_ms(5, 0, 40);
    wait_results(20000);
    expect_winner(5, -1, -1, -1, 0, 0, 0);
    expect_dumps(6);
    $display("framing: %0d dumps", winner_log.size());
  endtask

  task automatic run_backpressure();
    start_up(4, 1);
    res_mode = 2;
    host_cells = 4;
    traffic_pattern = 0;
    traffic_gap = 2;
    traffic_on = 1'b1;
    wait (dumps_made == 8);
    load_config(23, 1);
    host_cells = 23;
    wait (sb_cells == 23 && dumps_made == 10);
    res_mode = 1;
    res_percent = 20;
    traffic_gap = 0;
    wait (dumps_made == 13);
    traffic_stop();
    res_mode = 0;
    wait_results(100000);
    expect_dumps(13);
    $display("backpressure: %0d dumps, %0d words", winner_log.size(), words_total);
  endtask

  task automatic run_config();
    int base;
    start_up(256, 1023);
    traffic_pattern = 0;
    host_cells = 256;
    traffic_on = 1'b1;

    // mid-integration: the long period is dropped
    wait (sb_ms == 6 && sb_count == 100);
    host_cells = 16;
    load_config(16, 1);
    wait (sb_cells == 16 && dumps_made == 2);

    // during a scan
    host_cells = 100;
    load_config(100, 1);
    ring_shift_in(ring_value(24, 2));
    wait (sb_cells == 100 && dumps_made == 3);
    host_cells = 24;
    ring_pulse_update(1'b0);
    wait (sb_cells == 24 && dumps_made == 4);

    // during a result stream, with the next dump due before it ends
    res_mode = 3;
    wait (res_valid === 1'b1);
    repeat (5) begin
      @(negedge clk);
      res_ready = 1'b1;
      res_mode = 4;
      @(negedge clk);
      res_mode = 3;
    end
    host_cells = 10;
    load_config(10, 1);
    wait (sb_cells == 10 && dumps_made == 5);
    wait_cycles(300);
    res_mode = 0;

    // the same values again change nothing: the dump after millisecond 59 still comes
    wait (sb_ms == 45);
    base = dumps_made;
    load_config(10, 1);
    wait (sb_ms == 61);
    if (dumps_made != base + 1)
      fail("bench: the period did not go on after the same values were written again");
    base = dumps_made - 1;

    // zero dump length is taken as one
    host_cells = 8;
    load_config(8, 0);
    wait (sb_cells == 8 && dumps_made == base + 2);
    traffic_stop();
    wait_results(50000);

    // an update taken during the clear that another update started applies at once, with no
    // second clear
    for (int m = 0; m < 3; m++)
      send_ms(8, 0, m);
    wait_sent();
    load_config(5, 1);
    ring_shift_in(ring_value(3, 1));
    wait_cycles(TAKE_SETTLE);
    send(1'b1, 9, -9);
    wait_cycles(100);
    ring_pulse_update(1'b0);
    for (int c = 1; c < 3; c++)
      send(1'b0, c, -c);
    wait_sent();
    if (sb_cells != 3)
      fail("bench: the second update is not in force");
    if (applied_wait > CLEAR_MAX)
      fail($sformatf("corr_som taken %0d cycles after its offer; an update during the clear must not start a second clear",
                     applied_wait));
    for (int m = 1; m < 41; m++)
      send_ms(3, 0, m);
    wait_results(50000);

    // a new dump length taken during the millisecond that would close a window of the old one
    // changes nothing before its corr_som: no dump after millisecond 39 with D = 2
    load_config(4, 2);
    wait_cycles(TAKE_SETTLE);
    for (int m = 0; m < 39; m++)
      send_ms(4, 0, m);
    send(1'b1, 4, 4);
    send(1'b0, -4, 4);
    wait_sent();
    load_config(4, 1);
    wait_cycles(TAKE_SETTLE);
    send(1'b0, 3, 3);
    send(1'b0, -3, 3);
    for (int m = 0; m < 41; m++)
      send_ms(4, 0, m);
    wait_results(50000);
    expect_dumps(9);
    $display("config: %0d dumps", winner_log.size());
  endtask

  task automatic run_ties();
    // signal only in the first 20 ms after a clear
    start_up(4, 1);
    for (int m = 0; m < 40; m++)
      for (int c = 0; c < 4; c++)
        send(c == 0, (c == 3 && m < 20) ? 31 : 0, 0);
    wait_results(5000);
    expect_winner(0, 0, 3, (19 * 31) * (19 * 31) / 16);
    expect_offset_word(0, 19, 64'h0);
    expect_offset_word(0, 0, offset_word((19 * 31) * (19 * 31) / 16, 3, (19 * 31) * (19 * 31) / 16));

    // the same after a clear for a new configuration, whose zero dump length is taken as one
    load_config(4, 0);
    for (int m = 0; m < 40; m++)
      for (int c = 0; c < 4; c++)
        send(c == 0, (c == 3 && m < 20) ? 31 : 0, 0);
    wait_results(5000);
    expect_winner(1, 0, 3, (19 * 31) * (19 * 31) / 16);

    // equal peaks on offsets 3 and 11, and in cells 5 and 7
    load_config(8, 2);
    for (int m = 0; m < 60; m++)
      for (int c = 0; c < 8; c++) begin
        int value = 0;
        if (c == 2)
          value = ((m - 4) / 20) % 2 == 0 ? 20 : -20;
        else if (c == 5 || c == 7)
          value = (m < 12 || ((m - 12) / 20) % 2 == 0) ? 20 : -20;
        if (c == 2 && m < 4)
          value = -20;
        send(c == 0, value, 0);
      end
    wait_results(5000);
    expect_winner(2, 3, 2, 20000);
    if (offset_log.size() >= 3 * OFFSETS) begin
      if (offset_log[2 * OFFSETS + 11][31:0] !== {8'd5, 24'd20000})
        fail($sformatf("offset 11 peak %016h, expected cell 5 at 20000", offset_log[2 * OFFSETS + 11]));
    end

    // the same energy in every offset of cells 4 and 9
    load_config(12, 1);
    for (int m = 0; m < 40; m++)
      for (int c = 0; c < 12; c++)
        send(c == 0, (c == 4 || c == 9) ? -17 : 0, (c == 4 || c == 9) ? 9 : 0);
    wait_results(5000);
    expect_winner(3, 0, 4, ((340 * 340) + (180 * 180)) / 16);

    // nothing at all
    load_config(7, 1);
    for (int m = 0; m < 40; m++)
      send_ms(7, 3, m);
    wait_results(5000);
    expect_winner(4, 0, 0, 0, 0, 0, 0);
    for (int k = 0; k < OFFSETS; k++)
      expect_offset_word(4, k, 64'h0);
    $display("ties: %0d dumps", winner_log.size());
  endtask

  task automatic run_saturation(bit full_grid);
    // one window short of saturation, then one window into it
    start_up(2, 327);
    for (int n = 0; n < 2; n++) begin
      if (n == 1)
        load_config(2, 328);
      for (int m = 0; m < 20 * (328 + n); m++) begin
        send(1'b1, -32, -32);
        send(1'b0, 31, -32);
      end
      wait_results(20000);
    end
    expect_winner(0, 0, 0, 327 * 51200);
    expect_offset_word(0, 5, offset_word(327 * 51200 + 327 * 49625, 0, 327 * 51200));
    expect_winner(1, 0, 0, ACC_MAX);
    expect_offset_word(1, 19, offset_word(ACC_MAX + 328 * 49625, 0, ACC_MAX));

    // every accumulator of a full grid saturated: the largest sum
    if (full_grid) begin
      load_config(256, 328);
      for (int m = 0; m < 20 * 329; m++)
        send_ms(256, 2, m);
      wait_results(20000);
      expect_winner(2, 0, 0, ACC_MAX);
      for (int k = 0; k < OFFSETS; k++)
        expect_offset_word(2, k, {32'hffff_ff00, 8'd0, 24'hff_ffff});
    end
    $display("saturation: %0d dumps", winner_log.size());
  endtask

  task automatic run_random();
    int seed = 1;
    int sizes [8] = '{1, 2, 3, 5, 8, 13, 31, 64};
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b);
    start_up(sizes[seed % 8], 1);
    host_cells = sizes[seed % 8];
    traffic_pattern = 0;
    traffic_gap = 2;
    early_percent = 4;
    extra_percent = 4;
    res_mode = 1;
    res_percent = 60;
    traffic_on = 1'b1;
    for (int step = 0; step < 10; step++) begin
      wait_cycles(rnd_range(2000, 6000));
      case (rnd_range(0, 5))
        0, 1, 2: begin
          host_cells = sizes[rnd_range(0, 7)];
          load_config(host_cells, rnd_range(0, 2));
        end
        3: begin
          reset_assert();
          wait_cycles(rnd_range(1, 40));
          reset_release();
        end
        4: begin
          // short, or long enough to span milliseconds of the old configuration
          ring_reset_assert();
          repeat ((rnd() % 2 == 0) ? rnd_range(1, 4) : rnd_range(100, 400)) @(posedge ring_clk);
          host_cells = 256;
          ring_reset_release();
          wait_cycles(3000);
          host_cells = sizes[rnd_range(0, 7)];
          load_config(host_cells, 1);
        end
        default: res_mode = rnd_range(0, 2);
      endcase
    end
    traffic_stop();
    res_mode = 0;
    wait_results(100000);
    expect_dumps(5);
    $display("random: %0d dumps, %0d correlations, %0d words", winner_log.size(), accepted_total, words_total);
  endtask

  // DIRECTED RUN HELPERS
  task automatic wait_sent_within(int limit, string step);
    int waited = 0;
    while ((stim_q.size() != 0 || have_next || corr_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: correlations still waiting after %0d cycles, the engine stalls", step, limit));
      finish_run();
    end
  endtask

  task automatic expect_dump_count(int count, string step);
    if (winner_log.size() != count)
      fail($sformatf("%s: %0d dumps received, %0d expected", step, winner_log.size(), count));
  endtask

  task automatic clear_accept_log();
    accept_cycles.delete();
    accept_waits.delete();
    accept_soms.delete();
  endtask

  // Index in the acceptance log of the corr_som that starts a given millisecond, counted from the
  // first logged corr_som.
  function automatic int som_position(int ms);
    int seen = 0;
    for (int n = 0; n < accept_soms.size(); n++)
      if (accept_soms[n]) begin
        if (seen == ms)
          return n;
        seen++;
      end
    return -1;
  endfunction

  // Data bit sign: +1 before the first flip, then -1 and +1 for 20 ms each.
  function automatic int bit_sign(int ms, int first_flip);
    if (ms < first_flip)
      return 1;
    return ((ms - first_flip) / 20) % 2 == 0 ? -1 : 1;
  endfunction

  // One millisecond of zero correlations with a constant I in one cell.
  task automatic send_marked_ms(int cells, int marked_cell, int value);
    for (int c = 0; c < cells; c++)
      send(c == 0, c == marked_cell ? value : 0, 0);
  endtask

  // SHORT LAST MILLISECOND OF A DUMP
  // Cell 0 carries I = 31 up to millisecond 20 * D, then I = +-20 with flips at 20 * D + 7 + 20j.
  // All other cells are zero. The millisecond that ends the first period is cut short, and the
  // corr_som after it is already offered when corr_ready comes back for the missing cell.
  task automatic run_short_last_ms();
    int shorts [4] = '{1, 2, 3, 1};
    int lengths [4] = '{1, 1, 1, 2};
    int base;
    int windows;
    int dump_ms;
    int cells;
    int value;
    int position;
    start_up(4, 1);
    for (int n = 0; n < 4; n++) begin
      windows = lengths[n];
      dump_ms = 20 * (windows + 1) - 1;
      if (n != 0) begin
        reset_assert();
        if (windows != lengths[n - 1])
          load_config(4, windows);
        wait_cycles(TAKE_SETTLE);
        reset_release();
        wait_ready();
      end
      base = winner_log.size();
      clear_accept_log();
      log_accepts = 1'b1;
      for (int m = 0; m <= dump_ms + 20 * windows; m++) begin
        cells = (m == dump_ms) ? 4 - shorts[n] : 4;
        value = (m <= 20 * windows) ? 31 : 20 * bit_sign(m, 20 * windows + 7);
        for (int c = 0; c < cells; c++)
          send(c == 0, c == 0 ? value : 0, 0);
      end
      wait_results(5000);
      log_accepts = 1'b0;
      expect_dump_count(base + 2, $sformatf("short by %0d, D = %0d", shorts[n], windows));

      // the corr_som after the short millisecond
      position = som_position(dump_ms + 1);
      if (position < 1) begin
        fail("bench: corr_som after the short millisecond not in the log");
      end else begin
        $display("short_last_ms: short by %0d, D = %0d: corr_som of m = %0d accepted %0d cycles after the previous correlation, %0d cycles after its offer",
                 shorts[n], windows, dump_ms + 1, accept_cycles[position] - accept_cycles[position - 1],
                 accept_waits[position]);
        if (accept_waits[position - 1] > 8)
          fail("bench: the correlations before the short millisecond's end were not back to back");
        if (accept_cycles[position] - accept_cycles[position - 1] > 8)
          $display("short_last_ms: that corr_som waited at the port, outside the slot of the missing cell");
      end

      // Offset 0 is replaced at its first closing after the scan, never added to the old total.
      // D = 1: old 620^2 >> 4 = 24025, new window 21..40 gives (6 - 14) * 20 = -160, 1600.
      // D = 2: old 2 * 24025, new windows 41..60 and 61..80 give 1600 each.
      // Offset 6 holds the data bits: 20 * 20 = 400, 10000 per window. An old total kept in
      // offset 0 would give 25625 or 51250 and win.
      if (windows == 1) begin
        expect_offset_word(base, 0, offset_word(24025, 0, 24025));
        expect_winner(base, 0, 0, 24025, 0, shorts[n], 0);
        expect_offset_word(base + 1, 0, offset_word(1600, 0, 1600));
        expect_offset_word(base + 1, 6, offset_word(10000, 0, 10000));
        expect_winner(base + 1, 6, 0, 10000, 0, 0, 0);
      end else begin
        expect_offset_word(base, 0, offset_word(48050, 0, 48050));
        expect_winner(base, 0, 0, 48050, 0, shorts[n], 0);
        expect_offset_word(base + 1, 0, offset_word(3200, 0, 3200));
        expect_offset_word(base + 1, 6, offset_word(20000, 0, 20000));
        expect_winner(base + 1, 6, 0, 20000, 0, 0, 0);
      end
    end
    $display("short_last_ms: %0d dumps", winner_log.size());
  endtask

  // RING UPDATE AROUND THE RST_N RELEASE
  // Raises ring_update for the ring_clk edge two edges ahead and releases rst_n at that edge plus
  // delta (positive: the update is taken in the reset).
  task automatic update_around_release(real delta);
    realtime next_rise;
    @(negedge ring_clk);
    fork
      begin
        @(negedge ring_clk);
        ring_busy = 1'b1;
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
        ring_busy = 1'b0;
      end
      begin
        #(75.0 + delta);
        // A release in the same step as a clk edge is seen on different edges by the engine and
        // by the monitor, so it is moved off the edge.
        next_rise = clk_rise_time + (clk_rise_time - clk_rise_prev);
        if ($realtime - clk_rise_time < 0.3 || next_rise - $realtime < 0.3)
          #0.6;
        rst_n = 1'b1;
        sb_reset(shadow_model);
      end
    join
  endtask

  task automatic run_reset_update_phase();
    int cells [3] = '{2, 1, 3};
    int lengths [3] = '{1, 2, 1};
    int peaks [3] = '{2500, 5000, 2500};
    int target = 0;
    int base;
    int steps = 24;
    int errors_before;
    string failed = "";
    real delta;
    start_up(3, 1);
    for (int step = 0; step <= steps; step++) begin
      delta = 50.0 - step * 100.0 / steps;
      for (int parity = 0; parity < 2; parity++) begin
        errors_before = errors;
        ring_shift_in(ring_value(cells[target], lengths[target]));
        reset_assert();
        wait_cycles(8);
        update_around_release(delta);
        wait_ready();
        wait_cycles(TAKE_SETTLE);
        if (last_taken !== ring_value(cells[target], lengths[target]))
          fail("bench: the model does not hold the value just written");

        // I = 10 in the last cell: every window 200, 2500
        base = winner_log.size();
        for (int m = 0; m < 20 * (lengths[target] + 1); m++)
          send_marked_ms(cells[target], cells[target] - 1, 10);
        wait_sent_within(4000, "traffic after the release");
        wait_results(2000);
        expect_dump_count(base + 1, $sformatf("update %0.2f ns before the release, %0d updates", delta,
                                              ring_updates));
        expect_winner(base, 0, cells[target] - 1, peaks[target], 0, 0, 0);
        if (errors != errors_before)
          failed = {failed, $sformatf(" %0.2f/%0d", delta, ring_updates % 2)};
        target = (target + 1) % 3;
      end
    end
    $display("reset_update_phase: %0d phases, %0d dumps, %0d ring updates", steps + 1, winner_log.size(),
             ring_updates);
    if (failed != "")
      $display("reset_update_phase: failed at ns before the release / update count parity:%s", failed);
  endtask

  // ALIGNMENT OF A NEW CONFIGURATION
  // I = +-a with flips at 7, 27, 47 counted from the corr_som that brings the configuration in. Only
  // the window 7..26 matches a data bit, so offset 6 wins with (20a)^2 >> 4; offsets 5 and 7 get
  // (18a)^2 >> 4.
  task automatic run_config_alignment();
    int base;
    int position;
    start_up(5, 1);

    // (a) an update in mid-traffic, the millisecond in progress cut short
    for (int m = 0; m < 10; m++)
      send_ms(5, 0, m);
    send(1'b1, 3, -3);
    send(1'b0, -7, 2);
    wait_sent();
    load_config(2, 1);
    base = winner_log.size();
    clear_accept_log();
    log_accepts = 1'b1;
    for (int m = 0; m < 40; m++) begin
      send(1'b1, 10 * bit_sign(m, 7), 0);
      send(1'b0, 20 * bit_sign(m, 7), 0);
    end
    wait_results(5000);
    log_accepts = 1'b0;
    if (accept_soms.size() < 2 || !accept_soms[0]) begin
      fail("bench: the applying corr_som is not the first logged acceptance");
    end else begin
      $display("config_alignment: after an update, corr_som waited %0d cycles, the next correlation came %0d cycles later",
               accept_waits[0], accept_cycles[1] - accept_cycles[0]);
      if (accept_waits[0] < CLEAR_MIN)
        fail($sformatf("corr_som that applies the configuration taken after %0d cycles, before a %0d-row clear",
                       accept_waits[0], CLEAR_MIN));
      if (accept_cycles[1] - accept_cycles[0] > 16)
        fail($sformatf("cell 1 of m = 0 taken %0d cycles after cell 0", accept_cycles[1] - accept_cycles[0]));
    end
    expect_dump_count(base + 1, "after an update");
    expect_offset_word(base, 5, offset_word(2025 + 8100, 1, 8100));
    expect_offset_word(base, 6, offset_word(2500 + 10000, 1, 10000));
    expect_offset_word(base, 7, offset_word(2025 + 8100, 1, 8100));
    expect_winner(base, 6, 1, 10000, 0, 0, 0);

    // (b) after rst_n, the corr_som of m = 0 already offered in the reset
    for (int m = 40; m < 45; m++) begin
      send(1'b1, 10, 0);
      send(1'b0, 20, 0);
    end
    wait_sent();
    reset_assert();
    load_config(1, 1);
    wait_cycles(TAKE_SETTLE);
    base = winner_log.size();
    clear_accept_log();
    log_accepts = 1'b1;
    send(1'b1, 20 * bit_sign(0, 7), 0);
    wait_cycles(4);
    reset_release(1'b1);
    for (int m = 1; m < 40; m++)
      send(1'b1, 20 * bit_sign(m, 7), 0);
    wait_results(5000);
    log_accepts = 1'b0;
    $display("config_alignment: after rst_n, corr_ready rose after %0d cycles", ready_rise_after);
    if (ready_rise_after < CLEAR_MIN || ready_rise_after > CLEAR_MAX)
      fail($sformatf("corr_ready rose %0d cycles after the rst_n release, %0d to %0d expected", ready_rise_after,
                     CLEAR_MIN, CLEAR_MAX));
    if (accept_soms.size() < 4 || !accept_soms[0]) begin
      fail("bench: the corr_som offered in the reset is not the first logged acceptance");
    end else begin
      $display("config_alignment: after rst_n, corr_som taken %0d cycles after the release, then gaps of %0d %0d %0d",
               accept_cycles[0] - release_cycle, accept_cycles[1] - accept_cycles[0],
               accept_cycles[2] - accept_cycles[1], accept_cycles[3] - accept_cycles[2]);
      if (accept_cycles[0] - release_cycle < CLEAR_MIN || accept_cycles[0] - release_cycle > CLEAR_MAX)
        fail($sformatf("corr_som offered in the reset taken %0d cycles after the release",
                       accept_cycles[0] - release_cycle));
      for (int n = 1; n < 4; n++)
        if (accept_cycles[n] - accept_cycles[n - 1] > 16)
          fail($sformatf("m = %0d taken %0d cycles after m = %0d, a second clear", n,
                         accept_cycles[n] - accept_cycles[n - 1], n - 1));
    end
    expect_dump_count(base + 1, "after rst_n");
    expect_offset_word(base, 5, offset_word(8100, 0, 8100));
    expect_offset_word(base, 6, offset_word(10000, 0, 10000));
    expect_offset_word(base, 7, offset_word(8100, 0, 8100));
    expect_winner(base, 6, 0, 10000, 0, 0, 0);
    $display("config_alignment: %0d dumps", winner_log.size());
  endtask

  // RING CODING
  // Shifts count bits in, bit 0 first, and returns what ring_out showed ahead of each shift edge,
  // which is what a second ring behind this one takes.
  task automatic ring_shift_bits(logic [35:0] bits, int count, output logic [35:0] seen);
    seen = '0;
    for (int b = 0; b < count; b++) begin
      @(negedge ring_clk);
      seen[b] = ring_out;
      ring_shift = 1'b1;
      ring_in = bits[b];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
  endtask

  // Milliseconds first to last of a marked grid, then a check of the dump count.
  task automatic marked_until(int cells, int first, int last, int dumps, string step);
    for (int m = first; m <= last; m++)
      send_marked_ms(cells, cells - 1, 8);
    wait_sent_within(20 * cells * (last - first + 1) + 2000, step);
    wait_cycles(cells + 80);
    expect_dump_count(dumps, step);
  endtask

  task automatic run_ring_coding();
    logic [17:0] before_value = 18'h2_c35a;
    logic [17:0] near_value = {10'd2, 8'd4};        // N = 5, D = 2, for this ring
    logic [17:0] far_value = 18'h1_9e63;            // for a ring behind it
    logic [35:0] seen;
    int base;

    // D = 0 is taken as 1: dumps after 39, 59 and 79, not after 19. I = 8 in cell 2, 1600 a window.
    start_up(3, 0);
    base = winner_log.size();
    marked_until(3, 0, 38, base, "D = 0 up to m = 38");
    marked_until(3, 39, 39, base + 1, "D = 0 at m = 39");
    marked_until(3, 40, 58, base + 1, "D = 0 up to m = 58");
    marked_until(3, 59, 59, base + 2, "D = 0 at m = 59");
    marked_until(3, 60, 78, base + 2, "D = 0 up to m = 78");
    marked_until(3, 79, 79, base + 3, "D = 0 at m = 79");
    marked_until(3, 80, 84, base + 3, "D = 0 after m = 79");
    wait_results(2000);
    for (int d = 0; d < 3; d++)
      expect_winner(base + d, 0, 2, 1600, 0, 0, 0);

    // grid field 0 is one cell
    load_config(1, 1);
    base = winner_log.size();
    marked_until(1, 0, 39, base + 1, "grid 0");
    wait_results(2000);
    expect_winner(base, 0, 0, 1600, 0, 0, 0);

    // grid field 255 is 256 cells
    load_config(256, 1);
    base = winner_log.size();
    marked_until(256, 0, 39, base + 1, "grid 255");
    wait_results(2000);
    expect_winner(base, 0, 255, 1600, 0, 0, 0);

    // 18 places: the old contents leave bit 0 first, and a second ring behind gets the first 18
    // bits sent
    ring_shift_in(before_value);
    ring_shift_bits({near_value, far_value}, 36, seen);
    if (seen[17:0] !== before_value)
      fail($sformatf("ring_out gave %05h while shifting, the register held %05h", seen[17:0], before_value));
    if (seen[35:18] !== far_value)
      fail($sformatf("a ring behind this one would hold %05h, %05h was sent for it", seen[35:18], far_value));
    ring_pulse_update();
    base = winner_log.size();
    marked_until(5, 0, 39, base, "chained value up to m = 39");
    marked_until(5, 40, 59, base + 1, "chained value at m = 59");
    wait_results(2000);
    expect_winner(base, 0, 4, 3200, 0, 0, 0);

    // ring reset: zeros leave the register, the defaults come into force
    ring_reset_assert();
    repeat (2) @(posedge ring_clk);
    ring_reset_release();
    ring_shift_bits({18'h0, 18'h3_ffff}, 18, seen);
    if (seen[17:0] !== 18'h0)
      fail($sformatf("ring_out gave %05h after the ring reset, zeros expected", seen[17:0]));
    base = winner_log.size();
    marked_until(256, 0, 39, base + 1, "defaults");
    wait_results(2000);
    expect_winner(base, 0, 255, 1600, 0, 0, 0);
    $display("ring_coding: %0d dumps", winner_log.size());
  endtask

  // EVENT COUNTERS
  // All kept data are zero, and every dropped correlation is full scale, so every winner word is
  // offset 0, cell 0, peak 0 unless a dropped correlation got in.
  task automatic run_event_counts();
    int base;
    start_up(16, 1);

    // saturation: 256 before the first flag, 20 * 15 missing, 512 extra
    repeat (256)
      send(1'b0, 31, -32);
    for (int m = 0; m < 20; m++)
      send(1'b1, 0, 0);
    for (int m = 20; m < 40; m++) begin
      send_marked_ms(16, 0, 0);
      if (m == 20)
        repeat (512)
          send(1'b0, -32, 31);
    end
    wait_results(20000);
    expect_dump_count(1, "saturation");
    expect_winner(0, 0, 0, 0, 255, 255, 255);
    for (int k = 0; k < OFFSETS; k++)
      expect_offset_word(0, k, 64'h0);

    // events while dump 1 waits on res_ready go to dump 2
    res_mode = 3;
    for (int m = 40; m < 60; m++) begin
      if (m == 45)
        send_marked_ms(12, 0, 0);
      else if (m == 59)
        send_marked_ms(15, 0, 0);
      else
        send_marked_ms(16, 0, 0);
      if (m == 50)
        repeat (2)
          send(1'b0, 31, 31);
    end
    for (int m = 60; m < 70; m++) begin
      if (m == 61)
        send_marked_ms(13, 0, 0);
      else if (m == 65)
        send_marked_ms(15, 0, 0);
      else
        send_marked_ms(16, 0, 0);
      if (m == 63)
        repeat (5)
          send(1'b0, -32, -32);
    end
    wait_sent_within(5000, "milliseconds while dump 1 waits");
    wait_cycles(20);
    if (winner_log.size() != 1 || res_valid !== 1'b1 || rx_index != 0)
      fail($sformatf("bench: dump 1 is not waiting (%0d dumps, res_valid %b, word %0d)", winner_log.size(),
                     res_valid, rx_index));
    res_mode = 0;
    for (int m = 70; m < 80; m++)
      send_marked_ms(m == 79 ? 14 : 16, 0, 0);
    send(1'b1, 0, 0);
    wait_results(5000);
    expect_dump_count(3, "events while a dump waits");
    expect_winner(1, 0, 0, 0, 0, 4 + 1, 2);
    expect_winner(2, 0, 0, 0, 0, 3 + 1 + 2, 5);

    // a clear for a new configuration keeps them
    for (int c = 1; c < 16; c++)
      send(1'b0, 0, 0);
    repeat (7)
      send(1'b0, 31, -32);
    send_marked_ms(14, 0, 0);
    send_marked_ms(16, 0, 0);
    wait_sent();
    load_config(12, 1);
    repeat (3)
      send(1'b0, -32, 31);
    for (int m = 0; m < 40; m++) begin
      send_marked_ms(12, 0, 0);
      if (m == 10)
        send(1'b0, 31, 31);
    end
    wait_results(5000);
    expect_dump_count(4, "clear for a new configuration");
    expect_winner(3, 0, 0, 0, 0, 2, 7 + 3 + 1);

    // rst_n clears them
    send_marked_ms(7, 0, 0);
    send_marked_ms(12, 0, 0);
    repeat (4)
      send(1'b0, 31, 31);
    wait_sent();
    reset_assert();
    wait_cycles(10);
    reset_release();
    repeat (2)
      send(1'b0, 31, -32);
    for (int m = 0; m < 40; m++)
      send_marked_ms(12, 0, 0);
    wait_results(5000);
    expect_dump_count(5, "after rst_n");
    expect_winner(4, 0, 0, 0, 2, 0, 0);
    $display("event_counts: %0d dumps", winner_log.size());
  endtask

  // WATCHDOG
  longint watchdog_cycles = 400000;
  longint watchdog_start = 0;               // each part of a run has its own budget
  string part_name = "";

  initial begin
    wait (cycle > 0);
    wait (cycle - watchdog_start >= watchdog_cycles);
    fail($sformatf("watchdog: %s still running after %0d cycles", part_name, watchdog_cycles));
    finish_run();
  end

  // PARTS OF A RUN
  // A configuration that waits for its corr_som lets corr_ready rise only for an offered
  // correlation without corr_som, so one is sent to see that it is still taken.
  task automatic end_checks();
    if (sb_pending) begin
      send(1'b0, 1, -1);
      wait_sent();
      wait_cycles(16);
    end else if (corr_ready !== 1'b1) begin
      fail($sformatf("%s: corr_ready low at the end of the run with nothing outstanding", part_name));
    end
  endtask

  // Closes one part of a combined run and leaves both resets asserted for the start_up of the next
  // one. The bench settings, result logs and random numbers go back to their values at time zero,
  // so the next part draws and indexes exactly as when it runs alone.
  task automatic next_part(string name);
    end_checks();
    traffic_stop();
    wait_results(50000);
    $display("%s: ends at cycle %0d", part_name, cycle);
    reset_assert();
    ring_reset_assert();
    rate_limit = 0;
    res_mode = 0;
    res_percent = 50;
    host_cells = 8;
    traffic_pattern = 0;
    traffic_gap = 0;
    early_percent = 0;
    extra_percent = 0;
    log_accepts = 1'b0;
    clear_accept_log();
    winner_log.delete();
    offset_log.delete();
    ring_updates = 0;
    rng_state = RNG_SEED;
    part_name = name;
    watchdog_start = cycle;
    watchdog_cycles = 400000;
    $display("%s: starts at cycle %0d", part_name, cycle);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("trace=%d", trace))
      trace = $test$plusargs("trace") ? 1 : 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    part_name = test_name;

    // Five runs go on with a directed case that also runs alone.
    case (test_name)
      "workload": begin
        watchdog_cycles = 200000;
        run_workload();
      end
      "reset_compute": begin
        run_reset_compute();
        next_part("reset_update_phase");
        run_reset_update_phase();
      end
      "reset_ring": begin
        watchdog_cycles = 300000;
        run_reset_ring();
        next_part("ring_coding");
        run_ring_coding();
      end
      "grid": begin
        run_grid();
        next_part("short_last_ms");
        run_short_last_ms();
      end
      "framing": begin
        run_framing();
        next_part("event_counts");
        run_event_counts();
      end
      "backpressure": run_backpressure();
      "config": begin
        run_config();
        next_part("config_alignment");
        run_config_alignment();
      end
      "ties": run_ties();
      "saturation": begin
        watchdog_cycles = 400000;
        run_saturation(1'b0);
      end
      "saturation_grid": begin
        watchdog_cycles = 7200000;
        run_saturation(1'b1);
      end
      "random": run_random();
      "short_last_ms": run_short_last_ms();
      "reset_update_phase": run_reset_update_phase();
      "config_alignment": run_config_alignment();
      "ring_coding": run_ring_coding();
      "event_counts": run_event_counts();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_checks();
    finish_run();
  end

endmodule
