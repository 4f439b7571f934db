# The ring reset, for the releases whose update toggle has no asynchronous reset (1.5 and 2.1).
[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
reason = "the specification calls the assertion of ring_rst_n asynchronous; its release comes on ring_clk from the ring controller, timed like ring_in (the constraints give it that input delay, so the release meets recovery and removal at the shift register and the release flag). No register on clk reads it. It clears the shift register and the release flag at once, in the ring_clk domain alone, and reaches the update toggle and the shadow only through their data pins: the toggle is cleared on the next ring_clk edge, so a flip stays at least one ring_clk period for the two-stage synchroniser on clk, and the shadow holds still. It has no release synchroniser, so the reset scheme does not fit. An assertion inside a ring_clk edge's setup window may take or drop that edge's update. The bench case ring_reset_update (a part of the run reset_ring) asserts it 0.5 ns to one clk period after an update edge, at both toggle parities, with and without a clk edge between"
