// Configuration ring with its shadow registers and update toggle.
module bse_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  output logic [17:0] shadow,
  output logic        update_toggle
);

  // Grid size 256 and dump length 1
  localparam logic [17:0] DEFAULTS = {10'd1, 8'd255};

  logic [17:0] shift;
  logic        released;

  // The release of ring_rst_n is timed on ring_clk, so the first edge after it
  // already takes a shift. That edge also loads the defaults and flips the
  // toggle once, so that the engine takes them.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift <= '0;
      update_toggle <= 1'b0;
      released <= 1'b0;
    end else begin
      released <= 1'b1;
      if (ring_shift) begin
        shift <= {ring_in, shift[17:1]};
      end
      if (ring_update || !released) begin
        update_toggle <= !update_toggle;
      end
    end
  end

  // SHADOW

  // The shadow has no asynchronous reset. Clearing the toggle at the assertion
  // of ring_rst_n can look like an update to the engine, which then copies
  // the shadow, so the shadow must still hold the configuration in force.
  // It holds still on every edge while ring_rst_n is low.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n) begin
      if (ring_update) begin
        shadow <= shift;
      end else if (!released) begin
        shadow <= DEFAULTS;
      end
    end
  end

  assign ring_out = shift[0];

endmodule
