r03: placement after the bench's RTL fixes
==========================================

Commit ``0334c0c`` changed the input stage and the sequencer for the throughput and configuration
faults that the bench found. A clean checkout of ``fb7a8b9`` then failed the floorplan check:

::

   check_floorplan: MISS instance g_slice\[3\].u_slice.u_high.u_macro lies in the keep-out
   check_floorplan: MISS SRAM g_slice\[2\].u_slice.u_high.u_macro reaches east of the keep-out's west edge

The new netlist was slightly smaller, so the die came out 0.48 um narrower. The floorplan script
snapped the east column's position up to the site grid, which put its east edge 0.26 um past the
keep-out's west edge at x = 1711.105 um. Commit ``6782aa7`` snaps the east column down instead, so
the hub takes the rounding. The check then passed.

============================== =================== ===================
Figure                         r02                 r03
============================== =================== ===================
synthesized cells              18,397              18,332
die                            2139.36 x 1648.08   2138.88 x 1648.08
hub                            107.36 um           106.88 um
utilization at start (plan)    45.92%              45.91%
slow setup WNS, TNS            +0.697 ns, 0        +0.484 ns, 0
slow hold WNS (before tree)    -0.538 ns           -0.543 ns
============================== =================== ===================

The bench passed all eleven runs on this RTL, with 4.0 cycles per cell, and mutants caught 30 of
30 and 20 of 20 in control logic. Global routing and the clock tree were not run.
