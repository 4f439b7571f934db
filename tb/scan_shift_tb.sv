`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int COMPARED = 256;            // bits checked at each scan_out
  localparam int EDGES_MAX = 8192;
  localparam real HALF_PERIOD_NS = 25.0;    // 20 MHz shift clocks

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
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
  logic        ring_rst_n = 1'b1;
  logic        ring_in = 1'b0;
  logic        ring_out;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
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

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  int on_ring [CHAINS];
  int invert [CHAINS];
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: %s", message);
  endfunction

  // PATTERN
  int unsigned rng_state = 32'h6d2b_79f5;

  function automatic bit next_bit();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state[7];
  endfunction

  // sent[k][t] goes in before edge t; seen[k][t] is scan_out after edge t.
  bit sent [CHAINS][EDGES_MAX + 1];
  bit seen [CHAINS][EDGES_MAX + 1];
  int edges_of [CHAINS];

  // Shifts every chain of one clock, with the other clock held low.
  task automatic shift_domain(bit ring);
    int edges = 0;
    logic [8:0] other_before;
    for (int k = 0; k < CHAINS; k++)
      if (on_ring[k] == int'(ring) && length[k] + COMPARED > edges)
        edges = length[k] + COMPARED;
    if (edges > EDGES_MAX) begin
      fail($sformatf("a chain on %s is longer than the %0d shifts this testbench records", ring ? "ring_clk" : "clk",
                     EDGES_MAX - COMPARED));
      edges = EDGES_MAX;
    end
    for (int k = 0; k < CHAINS; k++)
      if (on_ring[k] == int'(ring))
        edges_of[k] = edges;
    #(HALF_PERIOD_NS);
    other_before = scan_out;
    for (int t = 1; t <= edges; t++) begin
      for (int k = 0; k < CHAINS; k++)
        if (on_ring[k] == int'(ring)) begin
          sent[k][t] = next_bit();
          scan_in[k] = sent[k][t];
        end
      #(HALF_PERIOD_NS);
      if (ring)
        ring_clk = 1'b1;
      else
        clk = 1'b1;
      #1;
      for (int k = 0; k < CHAINS; k++)
        if (on_ring[k] == int'(ring))
          seen[k][t] = scan_out[k];
        else if (scan_out[k] !== other_before[k])
          fail($sformatf("scan_out[%0d] moved while only the %s shifted", k, ring ? "ring_clk" : "clk"));
      #(HALF_PERIOD_NS - 1);
      if (ring)
        ring_clk = 1'b0;
      else
        clk = 1'b0;
    end
  endtask

  function automatic int returned_after(int k);
    int edges = edges_of[k];
    for (int delay = 1; delay + COMPARED / 2 <= edges; delay++) begin
      bit same = 1'b1;
      for (int t = delay; t <= edges && same; t++)
        same = (seen[k][t] == (sent[k][t - delay + 1] ^ invert[k][0]));
      if (same)
        return delay;
    end
    return -1;
  endfunction

  function automatic void check_chain(int k);
    int mismatches = 0;
    int found;
    string clock_name = (on_ring[k] != 0) ? "ring_clk" : "clk";
    int ones = 0;
    for (int t = 1; t <= COMPARED; t++)
      ones += int'(sent[k][t]);
    if (ones < COMPARED / 4 || ones > 3 * COMPARED / 4)
      fail($sformatf("chain %0d: the pattern sent holds %0d ones in %0d bits, so it proves nothing", k, ones,
                     COMPARED));
    if (length[k] <= 0) begin
      found = returned_after(k);
      fail($sformatf("chain %0d: the netlist has no complete path from scan_in[%0d] to scan_out[%0d]; %s", k, k, k,
                     found < 0 ? "the pattern never returned" : $sformatf("the pattern returned after %0d shifts", found)));
      return;
    end
    for (int t = length[k]; t < length[k] + COMPARED; t++)
      if (seen[k][t] !== (sent[k][t - length[k] + 1] ^ invert[k][0]))
        mismatches++;
    if (mismatches == 0) begin
      $display("chain %0d: %0d flops on %s, %0d bits returned after exactly %0d shifts", k, length[k],
               clock_name, COMPARED, length[k]);
      return;
    end
    found = returned_after(k);
    if (found < 0)
      fail($sformatf("chain %0d: %0d of %0d bits wrong after %0d shifts, and the pattern never returned",
                     k, mismatches, COMPARED, length[k]));
    else
      fail($sformatf("chain %0d: the pattern returned after %0d shifts, the netlist gives %0d flops",
                     k, found, length[k]));
  endfunction

  // +chains=LENGTH,RING,INVERT,... for chains 0 to 8, as the chain finder writes them.
  function automatic void read_chains();
    string text;
    int values [$];
    int value = 0;
    bit digits = 1'b0;
    if (!$value$plusargs("chains=%s", text)) begin
      fail("no +chains= given");
      return;
    end
    for (int n = 0; n <= text.len(); n++) begin
      if (n < text.len() && text[n] >= "0" && text[n] <= "9") begin
        value = value * 10 + int'(text[n] - "0");
        digits = 1'b1;
      end else if (digits) begin
        values.push_back(value);
        value = 0;
        digits = 1'b0;
      end
    end
    if (values.size() != 3 * CHAINS) begin
      fail($sformatf("+chains= holds %0d numbers, %0d expected", values.size(), 3 * CHAINS));
      return;
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = values[3 * k];
      on_ring[k] = values[3 * k + 1];
      invert[k] = values[3 * k + 2];
    end
  endfunction

  // MAIN
  initial begin
    read_chains();
    if (errors == 0) begin
      shift_domain(1'b0);
      shift_domain(1'b1);
      for (int k = 0; k < CHAINS; k++)
        check_chain(k);
    end
    if (errors != 0) begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
