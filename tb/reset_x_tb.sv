`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 4.1665;
  localparam real RING_HALF_NS = 25.0;
  localparam int CELLS = 4;
  localparam int MILLISECONDS = 41;         // the first dump follows millisecond 39

  // PORTS
  // Every input starts unknown, like the registers and the SRAM rows.
  logic        clk = 1'bx;
  logic        rst_n = 1'bx;
  logic        corr_valid = 1'bx;
  logic        corr_ready;
  logic        corr_som = 1'bx;
  logic [5:0]  corr_i = 'x;
  logic [5:0]  corr_q = 'x;
  logic        res_valid;
  logic        res_ready = 1'bx;
  logic [63:0] res_data;
  logic        res_last;
  logic        ring_clk = 1'bx;
  logic        ring_rst_n = 1'bx;
  logic        ring_in = 1'bx;
  logic        ring_out;
  logic        ring_shift = 1'bx;
  logic        ring_update = 1'bx;
  logic        scan_en = 1'bx;
  logic        scan_mode = 1'bx;
  logic [8:0]  scan_in = 'x;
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
  initial begin
    #3;
    forever begin
      clk = 1'b0;
      #(CLK_HALF_NS);
      clk = 1'b1;
      #(CLK_HALF_NS);
    end
  end

  initial begin
    #7;
    forever begin
      ring_clk = 1'b0;
      #(RING_HALF_NS);
      ring_clk = 1'b1;
      #(RING_HALF_NS);
    end
  end

  // CHECKS
  int errors = 0;
  bit checking = 1'b0;
  int words = 0;
  int winners = 0;
  string phase = "start";

  task automatic check_outputs(string where);
    if (!checking)
      return;
    if ($isunknown(corr_ready) || $isunknown(res_valid) || $isunknown(res_last) || $isunknown(ring_out)
        || (res_valid === 1'b1 && $isunknown(res_data))) begin
      errors++;
      if (errors <= 20)
        $display("ERROR t=%0t %s, %s: corr_ready=%b res_valid=%b res_last=%b ring_out=%b res_data=%h",
                 $time, phase, where, corr_ready, res_valid, res_last, ring_out, res_data);
    end
  endtask

  always @(negedge clk)
    check_outputs("clk low");

  always @(negedge ring_clk)
    check_outputs("ring_clk low");

  always @(posedge clk)
    if (checking && res_valid === 1'b1 && res_ready === 1'b1) begin
      words++;
      if (res_last === 1'b1)
        winners++;
    end

  // STIMULUS
  task automatic ring_load(logic [17:0] value);
    for (int b = 0; b < 18; b++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = value[b];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    ring_in = 1'bx;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // Data and flag are unknown whenever valid is low.
  task automatic send(bit som, int value);
    @(negedge clk);
    corr_valid = 1'b1;
    corr_som = som;
    corr_i = 6'(value);
    corr_q = 6'(-value);
    do
      @(posedge clk);
    while (corr_ready !== 1'b1);
    @(negedge clk);
    corr_valid = 1'b0;
    corr_som = 1'bx;
    corr_i = 'x;
    corr_q = 'x;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (corr_ready !== 1'b1 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // MAIN
  bit engine_first = 1'b0;

  initial begin
    engine_first = $test$plusargs("engine_first");
    // The outputs must start unknown, or this run would prove nothing.
    #0.5;
    if (!$isunknown(corr_ready) || !$isunknown(res_valid) || !$isunknown(ring_out)) begin
      errors++;
      $display("ERROR: outputs known before any reset, so the run does not start from unknown values");
    end

    // both resets asserted from unknown inputs
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    corr_valid = 1'b0;
    res_ready = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    #0.5;
    checking = 1'b1;
    phase = "both resets asserted";
    check_outputs("just after assertion");

    // Ring released on its clock and loaded with a grid of four cells, before or after rst_n. The
    // shadow has no reset, so with rst_n first the engine takes it unknown at the release.
    if (engine_first) begin
      repeat (30) @(negedge clk);
      rst_n = 1'b1;
      phase = "memory clear, ring in reset";
      wait_ready();
    end
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    phase = "ring loaded";
    ring_load({10'd1, 8'(CELLS - 1)});
    repeat (30) @(negedge clk);
    if (!engine_first) begin
      rst_n = 1'b1;
      phase = "memory clear";
      wait_ready();
    end

    // traffic up to the first dump, with the receiver stalling
    phase = "traffic";
    fork
      for (int m = 0; m < MILLISECONDS; m++)
        for (int c = 0; c < CELLS; c++)
          send(c == 0, (c == 2) ? 13 : m % 5 - 2);
      repeat (3000) begin
        @(negedge clk);
        res_ready = ($urandom_range(0, 2) == 0);
      end
    join_any
    repeat (200) @(negedge clk);
    disable fork;
    res_ready = 1'b1;
    repeat (50) @(negedge clk);

    // rst_n alone while results are waiting
    phase = "second dump waiting";
    res_ready = 1'b0;
    for (int m = 0; m < 20; m++)
      for (int c = 0; c < CELLS; c++)
        send(c == 0, c);
    repeat (40) @(negedge clk);
    phase = "rst_n alone";
    rst_n = 1'b0;
    #0.5;
    check_outputs("just after rst_n");
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    res_ready = 1'b1;

    // ring_rst_n alone in mid-traffic
    phase = "ring_rst_n alone";
    send(1'b1, 3);
    send(1'b0, 5);
    @(posedge ring_clk);
    #2;
    ring_rst_n = 1'b0;
    #0.5;
    check_outputs("just after ring_rst_n");
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (100) @(negedge clk);
    phase = "end";
    check_outputs("end");

    if (winners == 0) begin
      errors++;
      $display("ERROR: no dump left the engine, so res_data was never checked");
    end
    $display("reset X check, %s released first: %0d result words taken, %0d dumps",
             engine_first ? "rst_n" : "ring_rst_n", words, winners);
    if (errors != 0) begin
      $display("XCHECK FAIL: %0d unknown outputs", errors);
      $error("unknown output after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("XCHECK FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
