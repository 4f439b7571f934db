// Logic of the ring reset fix between the nets of a routed layout and the update toggle's data pin:
// the toggle takes its next state only while ring_rst_n is high and is cleared on ring_clk while it
// is low. The toggle's reset pin moves to a tie-high net, so that the assertion of ring_rst_n no
// longer clears it at once.
module fix_1_5 (
  input  toggle_next,   // the toggle's next state: it flips on an update and on the first edge after the release
  input  ring_rst_n,    // a buffered copy of the port
  output toggle_d       // the toggle's data pin
);

  assign toggle_d = ring_rst_n & toggle_next;

endmodule
