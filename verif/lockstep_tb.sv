// An earlier release's RTL and a later release's design on one stimulus, compared cycle by cycle.
`timescale 1ns/1ps

// RELEASES
// Release 1.1's RTL against release 1.2's design, release 1.3's RTL against release 1.4's, or release
// 1.4's RTL against the 133 MHz grade.
`ifdef LOCKSTEP_REFERENCE_1_3
`define REFERENCE_TOP r13_altair_bse
`define REFERENCE_RELEASE "1.3"
`define REFERENCE_KEY "1_3"
`define DESIGN_RELEASE "1.4"
`define REFERENCE_MACRO_ENABLES
`elsif LOCKSTEP_REFERENCE_1_4
`define REFERENCE_TOP r14_altair_bse
`define REFERENCE_RELEASE "1.4"
`define REFERENCE_KEY "1_4"
`define DESIGN_RELEASE "grade"
`define REFERENCE_MACRO_ENABLES
`else
`define REFERENCE_TOP r11_altair_bse
`define REFERENCE_RELEASE "1.1"
`define REFERENCE_KEY "1_1"
`define DESIGN_RELEASE "1.2"
`endif

// MACRO PATHS
// Macro 2s is the low macro of slice s and macro 2s+1 the high one. A netlist keeps the hierarchy
// only in flat, escaped instance names, into which no macro argument can be pasted.
`define REFERENCE_MACRO(slice, half, name) reference.g_slice[slice].u_slice.u_``half.u_macro.name

`ifdef LOCKSTEP_NETLIST
`define DESIGN_MACRO_0(name) dut.\g_slice[0].u_slice.u_low.u_macro .name
`define DESIGN_MACRO_1(name) dut.\g_slice[0].u_slice.u_high.u_macro .name
`define DESIGN_MACRO_2(name) dut.\g_slice[1].u_slice.u_low.u_macro .name
`define DESIGN_MACRO_3(name) dut.\g_slice[1].u_slice.u_high.u_macro .name
`define DESIGN_MACRO_4(name) dut.\g_slice[2].u_slice.u_low.u_macro .name
`define DESIGN_MACRO_5(name) dut.\g_slice[2].u_slice.u_high.u_macro .name
`define DESIGN_MACRO_6(name) dut.\g_slice[3].u_slice.u_low.u_macro .name
`define DESIGN_MACRO_7(name) dut.\g_slice[3].u_slice.u_high.u_macro .name
`else
`define DESIGN_MACRO_0(name) dut.g_slice[0].u_slice.u_low.u_macro.name
`define DESIGN_MACRO_1(name) dut.g_slice[0].u_slice.u_high.u_macro.name
`define DESIGN_MACRO_2(name) dut.g_slice[1].u_slice.u_low.u_macro.name
`define DESIGN_MACRO_3(name) dut.g_slice[1].u_slice.u_high.u_macro.name
`define DESIGN_MACRO_4(name) dut.g_slice[2].u_slice.u_low.u_macro.name
`define DESIGN_MACRO_5(name) dut.g_slice[2].u_slice.u_high.u_macro.name
`define DESIGN_MACRO_6(name) dut.g_slice[3].u_slice.u_low.u_macro.name
`define DESIGN_MACRO_7(name) dut.g_slice[3].u_slice.u_high.u_macro.name
`endif

`define REFERENCE_SEQUENCER reference.u_sequencer

module lockstep_tb;

  localparam int MACROS = 8;
  localparam int ROWS = 512;
  localparam int POSITIONS = 8;             // stage bits of the accumulate pipeline
  localparam int SCENARIOS = 5;
  localparam int WORKLOAD_ITEMS = 25600;
  localparam int SHOWN = 12;                // mismatches printed for each comparison
  localparam int RING_SETTLE = 12;          // clk cycles for the engine to take the shadow
  localparam int DRAIN_LIMIT = 40000;
  localparam longint SCENARIO_CYCLES_MAX = 400000;
  localparam int unsigned DEFAULT_SEED = 32'h1d87_2b41;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        corr_valid = 1'b0;
  logic        corr_som = 1'b0;
  logic [5:0]  corr_i = '0;
  logic [5:0]  corr_q = '0;
  logic        res_ready = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;

  logic        reference_corr_ready;
  logic        reference_res_valid;
  logic [63:0] reference_res_data;
  logic        reference_res_last;
  logic        reference_ring_out;
  logic [8:0]  reference_scan_out;

  logic        design_corr_ready;
  logic        design_res_valid;
  logic [63:0] design_res_data;
  logic        design_res_last;
  logic        design_ring_out;
  logic [8:0]  design_scan_out;

  // REFERENCE
  `REFERENCE_TOP reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .corr_valid  (corr_valid),
    .corr_ready  (reference_corr_ready),
    .corr_som    (corr_som),
    .corr_i      (corr_i),
    .corr_q      (corr_q),
    .res_valid   (reference_res_valid),
    .res_ready   (res_ready),
    .res_data    (reference_res_data),
    .res_last    (reference_res_last),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (reference_ring_out),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (reference_scan_out)
  );

  // DESIGN UNDER TEST
  altair_bse dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .corr_valid  (corr_valid),
    .corr_ready  (design_corr_ready),
    .corr_som    (corr_som),
    .corr_i      (corr_i),
    .corr_q      (corr_q),
    .res_valid   (design_res_valid),
    .res_ready   (res_ready),
    .res_data    (design_res_data),
    .res_last    (design_res_last),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (design_ring_out),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (design_scan_out)
  );

  // CLOCKS
  initial begin
    forever begin
      #4.1665 clk = 1'b1;
      #4.1665 clk = 1'b0;
    end
  end

  // The ring clock runs at 20 MHz with a phase unrelated to clk.
  initial begin
    #17.3;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // RANDOM NUMBERS
  int unsigned rng_state = DEFAULT_SEED;

  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // The port driver draws from its own generator, so the order in which processes wake on one edge
  // can't change either sequence.
  int unsigned idle_state = DEFAULT_SEED ^ 32'h9e37_79b9;

  function automatic int unsigned idle_word();
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 17;
    idle_state ^= idle_state << 5;
    return idle_state;
  endfunction

  // SCENARIO STATE
  string  scenario_names [SCENARIOS];
  string  scenario = "start";
  int     scenario_index = 0;
  int     scenarios_done = 0;
  longint scenario_start = 0;
  longint cycle = 0;
  bit     comparing = 1'b0;

  longint port_checks [SCENARIOS];
  longint memory_checks [SCENARIOS];
  longint scans [SCENARIOS];
  longint winner_words [SCENARIOS];
  longint cells [SCENARIOS];
  longint cells_cut [SCENARIOS];
  longint reference_cell_accesses [SCENARIOS];
  longint design_cell_accesses [SCENARIOS];
  longint reference_accesses [SCENARIOS][MACROS];
  longint design_accesses [SCENARIOS][MACROS];
  longint reference_writes [SCENARIOS][MACROS];
  longint design_writes [SCENARIOS][MACROS];
  longint design_pin_accesses [SCENARIOS][MACROS];
  longint offered_winners [SCENARIOS];
  longint waited_words [SCENARIOS];           // winner words whose bit 37 differs

  // MISMATCHES
  int port_mismatches = 0;
  int memory_mismatches = 0;
  int enable_mismatches = 0;
  int bench_errors = 0;
  int scenario_mismatches [SCENARIOS];

  function automatic void port_mismatch(string signal, logic [63:0] reference_value,
                                        logic [63:0] design_value);
    port_mismatches++;
    scenario_mismatches[scenario_index]++;
    if (port_mismatches <= SHOWN)
      $display("LOCKSTEP MISMATCH ports: %s cycle %0d %s %s %h %s %h", scenario, cycle, signal,
               `REFERENCE_RELEASE, reference_value, `DESIGN_RELEASE, design_value);
  endfunction

  function automatic void memory_mismatch(string moment, int macro, int row, logic [63:0] reference_value,
                                          logic [63:0] design_value);
    memory_mismatches++;
    scenario_mismatches[scenario_index]++;
    if (memory_mismatches <= SHOWN)
      $display("LOCKSTEP MISMATCH memory: %s cycle %0d %s macro %0d row %0d %s %h %s %h", scenario, cycle,
               moment, macro, row, `REFERENCE_RELEASE, reference_value, `DESIGN_RELEASE, design_value);
  endfunction

  function automatic void enable_mismatch(string message);
    enable_mismatches++;
    scenario_mismatches[scenario_index]++;
    if (enable_mismatches <= SHOWN)
      $display("LOCKSTEP MISMATCH enables: %s cycle %0d %s", scenario, cycle, message);
  endfunction

  function automatic void bench_error(string message);
    bench_errors++;
    scenario_mismatches[scenario_index]++;
    if (bench_errors <= SHOWN)
      $display("LOCKSTEP ERROR: %s cycle %0d %s", scenario, cycle, message);
  endfunction

  always @(posedge clk)
    cycle++;

  // PORT COMPARISON
  // scan_out is left out. The RTL ties it low, while a laid-out netlist drives it from the last
  // flop of each scan chain, which toggles in functional mode and, from release 1.2 on, holds the
  // stale words of read and hold registers that an accumulator access leaves out.
  //
  // Release 1.4 reports in bit 37 of a winner word whether the dump's scan waited, where release 1.3
  // reads 0. With LOCKSTEP_WAITED that bit is left out while the reference's output register holds a
  // winner word (res_last high), which it keeps after the word is taken until the next dump's first
  // word loads. The bench checks the bit; here the winner words in which it differs are counted.
  localparam logic [63:0] WAITED_BIT = 64'd1 << 37;

  bit winner_offered = 1'b0;

  // once per winner word, in the first cycle that the reference offers it
  function automatic void count_winner();
    bit offered;
    offered = reference_res_valid === 1'b1 && reference_res_last === 1'b1;
    if (offered && !winner_offered) begin
      offered_winners[scenario_index]++;
      if (reference_res_data[37] !== 1'b0)
        bench_error($sformatf("release %s offers a winner word with bit 37 %b", `REFERENCE_RELEASE,
                              reference_res_data[37]));
      if (design_res_data[37] !== reference_res_data[37])
        waited_words[scenario_index]++;
    end
    winner_offered = offered;
  endfunction

  always @(negedge clk) begin
    bit masked;
    if (comparing) begin
      port_checks[scenario_index]++;
      if (reference_corr_ready !== design_corr_ready)
        port_mismatch("corr_ready", 64'(reference_corr_ready), 64'(design_corr_ready));
      if (reference_res_valid !== design_res_valid)
        port_mismatch("res_valid", 64'(reference_res_valid), 64'(design_res_valid));
      if (reference_res_last !== design_res_last)
        port_mismatch("res_last", 64'(reference_res_last), 64'(design_res_last));
      masked = 1'b0;
`ifdef LOCKSTEP_REFERENCE_1_3
      count_winner();
`endif
`ifdef LOCKSTEP_WAITED
      masked = reference_res_last === 1'b1;
`endif
      if (masked ? (reference_res_data & ~WAITED_BIT) !== (design_res_data & ~WAITED_BIT)
                 : reference_res_data !== design_res_data)
        port_mismatch("res_data", reference_res_data, design_res_data);
    end
  end

  always @(negedge ring_clk)
    if (comparing && reference_ring_out !== design_ring_out)
      port_mismatch("ring_out", 64'(reference_ring_out), 64'(design_ring_out));

  // MACRO PINS
  logic [MACROS-1:0] reference_enable;
  logic [MACROS-1:0] reference_write;
  logic [MACROS-1:0] design_enable;
  logic [MACROS-1:0] design_write;
  logic [MACROS-1:0] design_clock;

  assign reference_enable[0] = `REFERENCE_MACRO(0, low, A_MEN);
  assign reference_enable[1] = `REFERENCE_MACRO(0, high, A_MEN);
  assign reference_enable[2] = `REFERENCE_MACRO(1, low, A_MEN);
  assign reference_enable[3] = `REFERENCE_MACRO(1, high, A_MEN);
  assign reference_enable[4] = `REFERENCE_MACRO(2, low, A_MEN);
  assign reference_enable[5] = `REFERENCE_MACRO(2, high, A_MEN);
  assign reference_enable[6] = `REFERENCE_MACRO(3, low, A_MEN);
  assign reference_enable[7] = `REFERENCE_MACRO(3, high, A_MEN);

  assign reference_write[0] = `REFERENCE_MACRO(0, low, A_WEN);
  assign reference_write[1] = `REFERENCE_MACRO(0, high, A_WEN);
  assign reference_write[2] = `REFERENCE_MACRO(1, low, A_WEN);
  assign reference_write[3] = `REFERENCE_MACRO(1, high, A_WEN);
  assign reference_write[4] = `REFERENCE_MACRO(2, low, A_WEN);
  assign reference_write[5] = `REFERENCE_MACRO(2, high, A_WEN);
  assign reference_write[6] = `REFERENCE_MACRO(3, low, A_WEN);
  assign reference_write[7] = `REFERENCE_MACRO(3, high, A_WEN);

  assign design_enable[0] = `DESIGN_MACRO_0(A_MEN);
  assign design_enable[1] = `DESIGN_MACRO_1(A_MEN);
  assign design_enable[2] = `DESIGN_MACRO_2(A_MEN);
  assign design_enable[3] = `DESIGN_MACRO_3(A_MEN);
  assign design_enable[4] = `DESIGN_MACRO_4(A_MEN);
  assign design_enable[5] = `DESIGN_MACRO_5(A_MEN);
  assign design_enable[6] = `DESIGN_MACRO_6(A_MEN);
  assign design_enable[7] = `DESIGN_MACRO_7(A_MEN);

  assign design_write[0] = `DESIGN_MACRO_0(A_WEN);
  assign design_write[1] = `DESIGN_MACRO_1(A_WEN);
  assign design_write[2] = `DESIGN_MACRO_2(A_WEN);
  assign design_write[3] = `DESIGN_MACRO_3(A_WEN);
  assign design_write[4] = `DESIGN_MACRO_4(A_WEN);
  assign design_write[5] = `DESIGN_MACRO_5(A_WEN);
  assign design_write[6] = `DESIGN_MACRO_6(A_WEN);
  assign design_write[7] = `DESIGN_MACRO_7(A_WEN);

  assign design_clock[0] = `DESIGN_MACRO_0(A_CLK);
  assign design_clock[1] = `DESIGN_MACRO_1(A_CLK);
  assign design_clock[2] = `DESIGN_MACRO_2(A_CLK);
  assign design_clock[3] = `DESIGN_MACRO_3(A_CLK);
  assign design_clock[4] = `DESIGN_MACRO_4(A_CLK);
  assign design_clock[5] = `DESIGN_MACRO_5(A_CLK);
  assign design_clock[6] = `DESIGN_MACRO_6(A_CLK);
  assign design_clock[7] = `DESIGN_MACRO_7(A_CLK);

  // Each macro's own clock edge, where its model takes A_MEN. These counts must equal the ones
  // taken at clk below, or the two samplings disagree on the netlist's clock tree.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_pin
    always @(posedge design_clock[macro])
      if (comparing && design_enable[macro])
        design_pin_accesses[scenario_index][macro]++;
  end

  // MACRO WORDS
  function automatic logic [63:0] reference_word(int macro, int row);
    case (macro)
      0: return `REFERENCE_MACRO(0, low, i_SRAM_1P_behavioral_bm_bist.memory[row]);
      1: return `REFERENCE_MACRO(0, high, i_SRAM_1P_behavioral_bm_bist.memory[row]);
      2: return `REFERENCE_MACRO(1, low, i_SRAM_1P_behavioral_bm_bist.memory[row]);
      3: return `REFERENCE_MACRO(1, high, i_SRAM_1P_behavioral_bm_bist.memory[row]);
      4: return `REFERENCE_MACRO(2, low, i_SRAM_1P_behavioral_bm_bist.memory[row]);
      5: return `REFERENCE_MACRO(2, high, i_SRAM_1P_behavioral_bm_bist.memory[row]);
      6: return `REFERENCE_MACRO(3, low, i_SRAM_1P_behavioral_bm_bist.memory[row]);
      default: return `REFERENCE_MACRO(3, high, i_SRAM_1P_behavioral_bm_bist.memory[row]);
    endcase
  endfunction

  function automatic logic [63:0] design_word(int macro, int row);
    case (macro)
      0: return `DESIGN_MACRO_0(i_SRAM_1P_behavioral_bm_bist.memory[row]);
      1: return `DESIGN_MACRO_1(i_SRAM_1P_behavioral_bm_bist.memory[row]);
      2: return `DESIGN_MACRO_2(i_SRAM_1P_behavioral_bm_bist.memory[row]);
      3: return `DESIGN_MACRO_3(i_SRAM_1P_behavioral_bm_bist.memory[row]);
      4: return `DESIGN_MACRO_4(i_SRAM_1P_behavioral_bm_bist.memory[row]);
      5: return `DESIGN_MACRO_5(i_SRAM_1P_behavioral_bm_bist.memory[row]);
      6: return `DESIGN_MACRO_6(i_SRAM_1P_behavioral_bm_bist.memory[row]);
      default: return `DESIGN_MACRO_7(i_SRAM_1P_behavioral_bm_bist.memory[row]);
    endcase
  endfunction

  function automatic void compare_memories(string moment);
    logic [63:0] reference_value;
    logic [63:0] design_value;
    memory_checks[scenario_index]++;
    for (int macro = 0; macro < MACROS; macro++)
      for (int row = 0; row < ROWS; row++) begin
        reference_value = reference_word(macro, row);
        design_value = design_word(macro, row);
        if (reference_value !== design_value)
          memory_mismatch(moment, macro, row, reference_value, design_value);
      end
  endfunction

  // EXPECTED ENABLES
  // Accesses of one cell, one bit each: partial read (E0), accumulator read (E1), partial write
  // (E6) and accumulator write (E7). Release 1.1 enables all eight macros for all four. From release
  // 1.2 on a macro is enabled for the accumulator accesses only when it holds the cell's closing
  // offset and the window is counted.
  localparam logic [3:0] ALL_ACCESSES = 4'b1111;
  localparam logic [3:0] PARTIAL_ACCESSES = 4'b0101;

  function automatic bit holds_offset(int macro, logic [4:0] offset);
    int lane = int'(offset) - 5 * (macro / 2);
    if (lane < 0 || lane > 4)
      return 1'b0;
    if (macro % 2 == 0)
      return lane <= 2;
    return lane >= 2;
  endfunction

  function automatic logic [3:0] expected_accesses(int macro, logic [4:0] offset, bit discard);
    if (!discard && holds_offset(macro, offset))
      return ALL_ACCESSES;
    return PARTIAL_ACCESSES;
  endfunction

  function automatic logic [3:0] expected_reference_accesses(int macro, logic [4:0] offset, bit discard);
`ifdef REFERENCE_MACRO_ENABLES
    return expected_accesses(macro, offset, discard);
`else
    return ALL_ACCESSES;
`endif
  endfunction

  function automatic int ones(logic [3:0] accesses);
    return int'(accesses[0]) + int'(accesses[1]) + int'(accesses[2]) + int'(accesses[3]);
  endfunction

  // CELLS IN THE PIPELINE
  // One record for each stage bit of the reference's sequencer; a record moves with its cell.
  bit         cell_open [POSITIONS];
  logic [7:0] cell_index [POSITIONS];
  logic [4:0] cell_offset [POSITIONS];
  bit         cell_discard [POSITIONS];
  logic [3:0] reference_seen [POSITIONS][MACROS];
  logic [3:0] design_seen [POSITIONS][MACROS];

  function automatic void close_cell(int position);
    logic [3:0] expected;
    logic [3:0] reference_expected;
    string window;
    window = cell_discard[position] ? "discarded" : "counted";
    cells[scenario_index]++;
    for (int macro = 0; macro < MACROS; macro++) begin
      expected = expected_accesses(macro, cell_offset[position], cell_discard[position]);
      reference_cell_accesses[scenario_index] += longint'(ones(reference_seen[position][macro]));
      design_cell_accesses[scenario_index] += longint'(ones(design_seen[position][macro]));
      reference_expected = expected_reference_accesses(macro, cell_offset[position], cell_discard[position]);
      if (reference_seen[position][macro] !== reference_expected)
        bench_error($sformatf("release %s enabled macro %0d for accesses %b of cell %0d, %b expected",
                              `REFERENCE_RELEASE, macro, reference_seen[position][macro], cell_index[position],
                              reference_expected));
      if (design_seen[position][macro] !== expected)
        enable_mismatch($sformatf("cell %0d offset %0d (%s) macro %0d: %0d enables, %0d expected (accesses %b, expected %b)",
                                  cell_index[position], cell_offset[position], window, macro,
                                  ones(design_seen[position][macro]), ones(expected), design_seen[position][macro],
                                  expected));
    end
    cell_open[position] = 1'b0;
  endfunction

  always @(posedge clk) begin
    logic [7:0] stage;
    int access;
    int position;
    int found;
    stage = `REFERENCE_SEQUENCER.stage;
    if (comparing) begin

      // every enabled edge at the pins
      for (int macro = 0; macro < MACROS; macro++) begin
        if (reference_enable[macro]) begin
          reference_accesses[scenario_index][macro]++;
          if (reference_write[macro])
            reference_writes[scenario_index][macro]++;
        end
        if (design_enable[macro]) begin
          design_accesses[scenario_index][macro]++;
          if (design_write[macro])
            design_writes[scenario_index][macro]++;
        end
      end

      // cells that a reset took out of the pipeline
      for (int p = 0; p < POSITIONS; p++)
        if (cell_open[p] && !stage[p]) begin
          cell_open[p] = 1'b0;
          cells_cut[scenario_index]++;
        end

      // which access of which cell this edge makes
      access = -1;
      position = -1;
      found = 0;
      if (stage[0]) begin
        access = 0;
        position = 0;
        found++;
        cell_open[0] = 1'b1;
        cell_index[0] = `REFERENCE_SEQUENCER.read_cell;
        cell_offset[0] = `REFERENCE_SEQUENCER.read_offset;
        cell_discard[0] = `REFERENCE_SEQUENCER.read_discard;
        for (int macro = 0; macro < MACROS; macro++) begin
          reference_seen[0][macro] = '0;
          design_seen[0][macro] = '0;
        end
      end
      if (stage[1]) begin
        access = 1;
        position = 1;
        found++;
      end
      if (stage[6]) begin
        access = 2;
        position = 6;
        found++;
      end
      if (stage[7]) begin
        access = 3;
        position = 7;
        found++;
      end
      if (found > 1)
        bench_error($sformatf("release %s makes %0d cell accesses in one cycle (stage %b)", `REFERENCE_RELEASE,
                              found, stage));

      if (`REFERENCE_SEQUENCER.sram_enable) begin
        // the clear and the dump scan enable every macro
        if (access < 0 && design_enable !== '1)
          enable_mismatch($sformatf("clear or scan access with macros %b enabled, all expected", design_enable));
      end else begin
        if (access >= 0)
          bench_error($sformatf("release %s has stage %b and no memory access", `REFERENCE_RELEASE, stage));
        if (design_enable !== '0)
          enable_mismatch($sformatf("macros %b enabled where release %s makes no access", design_enable,
                                    `REFERENCE_RELEASE));
      end

      if (access >= 0) begin
        if (!cell_open[position]) begin
          bench_error($sformatf("access %0d of a cell that never had a partial read", access));
        end else begin
          for (int macro = 0; macro < MACROS; macro++) begin
            reference_seen[position][macro][access] = reference_enable[macro];
            design_seen[position][macro][access] = design_enable[macro];
          end
          if (access == 1 && (`REFERENCE_SEQUENCER.read_offset !== cell_offset[1]
                              || `REFERENCE_SEQUENCER.read_discard !== cell_discard[1]))
            bench_error($sformatf("release %s changed read_offset or read_discard between E0 and E1",
                                  `REFERENCE_RELEASE));
          if (access == 3 && (`REFERENCE_SEQUENCER.write_offset !== cell_offset[7]
                              || `REFERENCE_SEQUENCER.write_discard !== cell_discard[7]))
            bench_error($sformatf("release %s's write_offset or write_discard at E7 is not the cell's",
                                  `REFERENCE_RELEASE));
          if (access == 3)
            close_cell(7);
        end
      end

      // records follow their cells down the pipeline
      for (int p = POSITIONS - 1; p > 0; p--) begin
        cell_open[p] = cell_open[p - 1];
        cell_index[p] = cell_index[p - 1];
        cell_offset[p] = cell_offset[p - 1];
        cell_discard[p] = cell_discard[p - 1];
        for (int macro = 0; macro < MACROS; macro++) begin
          reference_seen[p][macro] = reference_seen[p - 1][macro];
          design_seen[p][macro] = design_seen[p - 1][macro];
        end
      end
      cell_open[0] = 1'b0;

      // dumps
      if (`REFERENCE_SEQUENCER.scan_start) begin
        scans[scenario_index]++;
        compare_memories("scan start");
      end
      if (reference_res_valid && res_ready && reference_res_last)
        winner_words[scenario_index]++;
    end
  end

  // STIMULUS
  typedef struct packed {
    logic       som;
    logic [5:0] i;
    logic [5:0] q;
    logic [7:0] gap;
  } item_t;

  item_t stimulus_q [$];
  item_t offered;
  bit    holding = 1'b0;
  int    gap_left = 0;
  bit    offering = 1'b0;
  bit    corr_taken = 1'b0;
  int    res_mode = 0;                      // 0 ready, 1 random, 2 held low
  int    res_percent = 50;

  always @(posedge clk)
    corr_taken <= corr_valid && reference_corr_ready;

  always @(negedge clk) begin
    if (corr_taken)
      offering = 1'b0;
    if (!offering) begin
      if (!holding && stimulus_q.size() != 0) begin
        offered = stimulus_q.pop_front();
        holding = 1'b1;
        gap_left = int'(offered.gap);
      end
      if (holding && gap_left > 0) begin
        gap_left--;
      end else if (holding) begin
        offering = 1'b1;
        holding = 1'b0;
      end
    end
    corr_valid <= offering;

    if (offering) begin
      corr_som <= offered.som;
      corr_i <= offered.i;
      corr_q <= offered.q;
    end else begin
      // idle data that both designs must ignore
      corr_som <= idle_word() % 2 == 1;
      corr_i <= 6'(idle_word());
      corr_q <= 6'(idle_word());
    end

    case (res_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= int'(idle_word() % 100) < res_percent;
      default: res_ready <= 1'b0;
    endcase
  end

  task automatic send(bit som, int i, int q, int gap);
    item_t item;
    while (stimulus_q.size() >= 64)
      @(negedge clk);
    item.som = som;
    item.i = 6'(i);
    item.q = 6'(q);
    item.gap = 8'(gap);
    stimulus_q.push_back(item);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent();
    while (stimulus_q.size() != 0 || holding || offering)
      @(negedge clk);
  endtask

  // DATA
  // Noise, and one cell whose data bits change sign at one offset, so that its accumulators grow
  // well past 16 bits when a dump spans several windows.
  int noise = 12;
  int signal = 18;
  int signal_cell = 0;
  int signal_offset = 7;
  int data_sign = 1;
  int gap_max = 0;
  int short_percent = 0;
  int extra_percent = 0;

  function automatic int clip(int value);
    if (value > 31)
      return 31;
    if (value < -32)
      return -32;
    return value;
  endfunction

  task automatic send_ms(int count, int ms);
    int i;
    int q;
    if (ms % 20 == signal_offset)
      data_sign = (random_word() % 2 == 1) ? 1 : -1;
    for (int c = 0; c < count; c++) begin
      i = random_range(-noise, noise);
      q = random_range(-noise, noise);
      if (c == signal_cell) begin
        i = clip(i + signal * data_sign);
        q = clip(q - (signal / 2) * data_sign);
      end
      send(c == 0, i, q, gap_max == 0 ? 0 : random_range(0, gap_max));
    end
  endtask

  // Short milliseconds are zero-filled by the engine, and extra cells dropped.
  task automatic send_host_ms(int cells, int ms);
    int count = cells;
    int extras = 0;
    if (short_percent != 0 && cells > 1 && random_range(0, 99) < short_percent)
      count = random_range(1, cells - 1);
    else if (extra_percent != 0 && random_range(0, 99) < extra_percent)
      extras = random_range(1, 3);
    send_ms(count, ms);
    repeat (extras)
      send(1'b0, random_range(-32, 31), random_range(-32, 31), 0);
  endtask

  // HOST TRAFFIC
  bit traffic_on = 1'b0;
  bit traffic_idle = 1'b1;
  int host_cells = 8;
  int traffic_ms = 0;

  initial begin
    forever begin
      traffic_idle = 1'b1;
      if (!traffic_on) begin
        @(negedge clk);
      end else begin
        traffic_idle = 1'b0;
        send_host_ms(host_cells, traffic_ms);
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

  task automatic wait_traffic(int ms);
    while (traffic_ms < ms)
      @(negedge clk);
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
    ring_in = 1'(random_word());
  endtask

  task automatic load_config(int cells_count, int windows);
    ring_shift_in({10'(windows), 8'(cells_count - 1)});
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // RESETS
  task automatic engine_reset(int length);
    @(negedge clk);
    #(random_range(1, 3) * 1.0);
    rst_n = 1'b0;
    wait_cycles(length);
    @(posedge clk);
    #(random_range(1, 6) * 1.0);
    rst_n = 1'b1;
  endtask

  // Both resets, the ring loaded, then the engine released and its clear waited for.
  task automatic start_up(int cells_count, int windows);
    int waited = 0;
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(8);
    comparing = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    load_config(cells_count, windows);
    wait_cycles(RING_SETTLE);
    @(posedge clk);
    #2;
    rst_n = 1'b1;
    while (reference_corr_ready !== 1'b1 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (reference_corr_ready !== 1'b1)
      bench_error("corr_ready never rose after the reset");
    traffic_ms = 0;
  endtask

  task automatic wait_scans(int count, int limit, string step);
    int waited = 0;
    while (scans[scenario_index] < longint'(count) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (scans[scenario_index] < longint'(count))
      bench_error($sformatf("%s: %0d dumps after %0d cycles, %0d expected", step, scans[scenario_index], limit,
                            count));
  endtask

  // Waits until nothing is offered, the pipeline and memories are idle and no word is left.
  task automatic wait_idle();
    int quiet = 0;
    int waited = 0;
    res_mode = 0;
    while (quiet < 64 && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
      if (`REFERENCE_SEQUENCER.stage == '0 && !`REFERENCE_SEQUENCER.sram_enable && !reference_res_valid
          && !offering && stimulus_q.size() == 0 && !holding)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 64)
      bench_error($sformatf("still busy %0d cycles after the stimulus ended", DRAIN_LIMIT));
  endtask

  // SCENARIOS
  task automatic begin_scenario(int index);
    scenario_index = index;
    scenario = scenario_names[index];
    scenario_start = cycle;
    noise = 12;
    signal = 18;
    gap_max = 0;
    short_percent = 0;
    extra_percent = 0;
    res_mode = 0;
    res_percent = 50;
  endtask

  function automatic real per_cell(longint accesses, longint count);
    return count == 0 ? 0.0 : real'(accesses) / real'(count);
  endfunction

  task automatic end_scenario();
    longint reference_total = 0;
    longint design_total = 0;
    traffic_stop();
    wait_idle();
    compare_memories("end");
    for (int macro = 0; macro < MACROS; macro++) begin
      reference_total += reference_accesses[scenario_index][macro];
      design_total += design_accesses[scenario_index][macro];
      if (design_pin_accesses[scenario_index][macro] != design_accesses[scenario_index][macro])
        enable_mismatch($sformatf("macro %0d: %0d enables at its own clock edges, %0d at clk", macro,
                                  design_pin_accesses[scenario_index][macro], design_accesses[scenario_index][macro]));
    end

    // a scenario that compared nothing fails
    if (port_checks[scenario_index] == 0)
      bench_error("no cycle of the ports compared");
    if (cells[scenario_index] == 0)
      bench_error("no cell went through the pipeline");
    if (scans[scenario_index] == 0 || winner_words[scenario_index] == 0)
      bench_error($sformatf("%0d dump scans and %0d winner words, at least one of each expected",
                            scans[scenario_index], winner_words[scenario_index]));
    if (memory_checks[scenario_index] != scans[scenario_index] + 1)
      bench_error("the memories were not compared at every dump and at the end");

    $display("LOCKSTEP scenario %s: %0d cycles, %0d port checks, %0d cells (%0d cut by a reset), %0d dumps, %0d winner words, %0d memory compares, %0d mismatches",
             scenario, cycle - scenario_start, port_checks[scenario_index], cells[scenario_index],
             cells_cut[scenario_index], scans[scenario_index], winner_words[scenario_index],
             memory_checks[scenario_index], scenario_mismatches[scenario_index]);
    $display("LOCKSTEP scenario %s: macro accesses %s %0d, %s %0d; accesses per cell %s %0.4f, %s %0.4f",
             scenario, `REFERENCE_RELEASE, reference_total, `DESIGN_RELEASE, design_total, `REFERENCE_RELEASE,
             per_cell(reference_cell_accesses[scenario_index], cells[scenario_index]), `DESIGN_RELEASE,
             per_cell(design_cell_accesses[scenario_index], cells[scenario_index]));
`ifdef LOCKSTEP_REFERENCE_1_3
    $display("LOCKSTEP scenario %s: bit 37 differs in %0d of %0d winner words", scenario,
             waited_words[scenario_index], offered_winners[scenario_index]);
`endif
    scenarios_done++;
  endtask

  // Workload: the model's stimulus, back to back, on a 256-cell grid with D = 1.
  task automatic run_workload();
    logic [13:0] workload [WORKLOAD_ITEMS];
    string path;
    int missing = 0;
    begin_scenario(0);
    if (!$value$plusargs("workload=%s", path))
      path = "tests/cases/workload_stimulus.hex";

    // bit 13 marks an entry that the file did not fill
    for (int n = 0; n < WORKLOAD_ITEMS; n++)
      workload[n] = 14'h2000;
    $readmemh(path, workload);
    for (int n = 0; n < WORKLOAD_ITEMS; n++)
      if (workload[n][13])
        missing++;
    if (missing != 0 || !workload[0][12])
      bench_error($sformatf("%s: %0d of %0d correlations missing", path, missing, WORKLOAD_ITEMS));

    start_up(256, 1);
    for (int n = 0; n < WORKLOAD_ITEMS; n++)
      send(workload[n][12], int'($signed(workload[n][11:6])), int'($signed(workload[n][5:0])), 0);
    wait_sent();
    end_scenario();
  endtask

  // Random grids and dump lengths, with input stalls, framing events and a slow receiver. One- and
  // two-cell grids take the hazard stall and the tightest overlap of milliseconds.
  task automatic run_random_grids();
    int grid [6];
    int windows;
    int milliseconds;
    begin_scenario(1);
    grid[0] = 1;
    grid[1] = 2;
    grid[2] = random_range(3, 9);
    grid[3] = random_range(10, 32);
    grid[4] = random_range(33, 64);
    grid[5] = random_range(65, 100);
    for (int g = 0; g < 6; g++) begin
      windows = (grid[g] > 64) ? 1 : random_range(1, 4);
      noise = random_range(2, 20);
      signal = random_range(8, 30);
      signal_cell = random_range(0, grid[g] - 1);
      signal_offset = random_range(0, 19);

      // A strong signal in windows that close on a lane 2 offset, one below the sign change, so
      // that its accumulator outgrows the low macro's 16 bits of that lane.
      if (g == 3) begin
        windows = 4;
        noise = 3;
        signal = 28;
        signal_offset = 5 * random_range(0, 3) + 3;
      end

      milliseconds = 20 * (windows + 1) + random_range(0, 30);
      start_up(grid[g], windows);
      gap_max = (g % 3 == 0) ? 0 : random_range(4, 14);
      short_percent = (g % 2 == 0) ? 0 : 6;
      extra_percent = (g % 2 == 0) ? 0 : 6;
      res_mode = 1;
      res_percent = random_range(20, 100);
      $display("LOCKSTEP %s: grid %0d cells, D = %0d, %0d ms, gaps up to %0d, res_ready %0d%%", scenario, grid[g],
               windows, milliseconds, gap_max, res_percent);
      for (int m = 0; m < milliseconds; m++)
        send_host_ms(grid[g], m);
      wait_sent();
      wait_idle();
    end
    end_scenario();
  endtask

  // Restarts by a new configuration: one in mid-integration, one while a scan's words are held back.
  task automatic run_restart();
    int base;
    begin_scenario(2);
    start_up(24, 2);
    signal_cell = 5;
    host_cells = 24;
    traffic_on = 1'b1;
    wait_traffic(45);
    base = int'(scans[scenario_index]);
    load_config(10, 1);
    host_cells = 10;
    wait_cycles(RING_SETTLE);
    wait_scans(base + 1, 60000, "first restart");

    // the update lands during the scan, with the receiver holding res_ready low
    base = int'(scans[scenario_index]);
    wait_scans(base + 1, 20000, "dump before the second restart");
    res_mode = 2;
    load_config(17, 2);
    host_cells = 17;
    wait_cycles(400);
    res_mode = 1;
    base = int'(scans[scenario_index]);
    wait_scans(base + 1, 80000, "second restart");
    end_scenario();
  endtask

  // A result stream held back until the next dump is due, so that the scan waits for it.
  task automatic run_result_stall();
    int waited = 0;
    begin_scenario(3);
    start_up(12, 1);
    signal_cell = 11;
    host_cells = 12;
    traffic_on = 1'b1;
    while (reference_res_valid !== 1'b1 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    res_mode = 2;
    wait_cycles(2600);
    if (reference_corr_ready !== 1'b0 || scans[scenario_index] != 1)
      bench_error($sformatf("the next scan is not waiting for the held words (%0d dumps, corr_ready %b)",
                            scans[scenario_index], reference_corr_ready));
    res_mode = 1;
    res_percent = 20;
    wait_cycles(1500);
    res_mode = 0;
    wait_scans(5, 20000, "after the held stream");
    end_scenario();
  endtask

  // rst_n in mid-traffic with cells in the pipeline, then again while a result stream waits.
  task automatic run_reset_mid_run();
    int base;
    int waited = 0;
    begin_scenario(4);
    start_up(20, 1);
    signal_cell = 13;
    host_cells = 20;
    gap_max = 2;
    traffic_on = 1'b1;
    wait_traffic(27);
    wait_cycles(random_range(0, 80));
    base = int'(scans[scenario_index]);
    engine_reset(random_range(2, 20));
    wait_scans(base + 1, 30000, "after the first reset");

    while (reference_res_valid !== 1'b1 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    res_mode = 2;
    wait_cycles(30);
    base = int'(scans[scenario_index]);
    engine_reset(5);
    res_mode = 0;
    wait_scans(base + 1, 30000, "after the second reset");
    end_scenario();
  endtask

  // REPORT
  task automatic report();
    longint reference_reads;
    longint design_reads;
    longint reference_total;
    longint design_total;
    longint reference_write_total;
    longint design_write_total;
    longint reference_all = 0;
    longint design_all = 0;
    longint reference_cell_all = 0;
    longint design_cell_all = 0;
    longint cell_all = 0;
    longint waited_all = 0;
    longint offered_all = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      reference_total = 0;
      design_total = 0;
      reference_write_total = 0;
      design_write_total = 0;
      for (int s = 0; s < SCENARIOS; s++) begin
        reference_total += reference_accesses[s][macro];
        design_total += design_accesses[s][macro];
        reference_write_total += reference_writes[s][macro];
        design_write_total += design_writes[s][macro];
      end
      reference_reads = reference_total - reference_write_total;
      design_reads = design_total - design_write_total;
      reference_all += reference_total;
      design_all += design_total;
      $display("LOCKSTEP macro %0d: accesses %s %0d (%0d reads, %0d writes), %s %0d (%0d reads, %0d writes)",
               macro, `REFERENCE_RELEASE, reference_total, reference_reads, reference_write_total,
               `DESIGN_RELEASE, design_total, design_reads, design_write_total);
    end
    for (int s = 0; s < SCENARIOS; s++) begin
      cell_all += cells[s];
      reference_cell_all += reference_cell_accesses[s];
      design_cell_all += design_cell_accesses[s];
    end
    $display("LOCKSTEP accesses %s %0d, %s %0d", `REFERENCE_RELEASE, reference_all, `DESIGN_RELEASE,
             design_all);
    $display("LOCKSTEP cells %0d", cell_all);
    $display("LOCKSTEP accesses_per_cell_%s %0.4f", `REFERENCE_KEY, per_cell(reference_cell_all, cell_all));
    $display("LOCKSTEP accesses_per_cell %0.4f", per_cell(design_cell_all, cell_all));
`ifdef LOCKSTEP_REFERENCE_1_3
    for (int s = 0; s < SCENARIOS; s++) begin
      waited_all += waited_words[s];
      offered_all += offered_winners[s];
    end
    $display("LOCKSTEP waited: bit 37 differs in %0d of %0d winner words", waited_all, offered_all);
`endif
`ifdef LOCKSTEP_WAITED
    if (waited_all == 0)
      bench_error("bit 37 differs in no winner word, so its mask was never needed");
`endif
    $display("LOCKSTEP mismatches: ports %0d, memory %0d, enables %0d, bench %0d", port_mismatches,
             memory_mismatches, enable_mismatches, bench_errors);
    if (scenarios_done != SCENARIOS)
      bench_error($sformatf("%0d of %0d scenarios ran", scenarios_done, SCENARIOS));
    if (port_mismatches == 0 && memory_mismatches == 0 && enable_mismatches == 0 && bench_errors == 0) begin
      $display("LOCKSTEP PASS");
      $finish;
    end else begin
      $display("LOCKSTEP FAIL");
      $fatal(1, "lockstep check failed");
    end
  endtask

  // WATCHDOG
  initial begin
    forever begin
      @(negedge clk);
      if (cycle - scenario_start > SCENARIO_CYCLES_MAX) begin
        bench_error($sformatf("time-out after %0d cycles", SCENARIO_CYCLES_MAX));
        report();
      end
    end
  end

  // MAIN
  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed))
      rng_state = (seed == 0) ? DEFAULT_SEED : seed;
    scenario_names[0] = "workload";
    scenario_names[1] = "random_grids";
    scenario_names[2] = "restart";
    scenario_names[3] = "result_stall";
    scenario_names[4] = "reset_mid_run";
    $display("LOCKSTEP seed %0d", rng_state);

    // Both resets start high and fall after a few cycles. A two-state simulator gives a register
    // behind a gated clock no reset when its reset is low from time zero, since no edge wakes it.
    wait_cycles(4);
    run_workload();
    run_random_grids();
    run_restart();
    run_result_stall();
    run_reset_mid_run();
    report();
  end

endmodule
