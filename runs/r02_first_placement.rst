r02: first placement
====================

Synthesis, floorplan, scan-flop replacement, power grid and placement of commit ``9b94999`` at
8.333 ns, slow corner, with 5% OCV, 0.25 ns of setup uncertainty and ideal clocks.

Floorplan
---------

The outline comes from the synthesized area (303,981 um2 of cells, 1,200,819 um2 of macros) at
46% starting utilization over the core less the keep-out.

=================================== ===========================
Figure                              Value
=================================== ===========================
die                                 2139.36 x 1648.08 um
core                                2119.20 x 1625.40 um
utilization at start (plan, core)   45.92%, 43.69%
utilization placed (plan, core)     48.56%, 46.20%
channels (slices 0 and 2, 1 and 3)  250.92 um, 220.68 um
hub                                 107.36 um
=================================== ===========================

The outline left 107 um for the hub rather than the 150 um of the plan, because the whole array
must stay west of 0.8 of the width. Placed channel density is 44 to 47%, with tiles of 72 to 81%
along the SRAM pin edges. About 90 to 97% of each slice's cells landed in their own channel.

Timing
------

Before any repair the worst setup slack was -2.63 ns, on the winner search in ``bse_result``
(weak drivers on the long select nets from the four slices) and on the dump lanes' 32-bit sums
along the 784 um pin field. The first repair reached -1.45 ns, at ``res_data[36]``, because
legalization moved one rebuilt cell 205 um from its loads. A second repair on the legal placement
fixed that.

::

   slow max worst slack 0.697 ns, total negative slack 0.000 ns
   slow min worst slack -0.538 ns, total negative slack -136.556 ns
   fast max worst slack 3.102 ns, total negative slack 0.000 ns
   fast min worst slack -0.226 ns, total negative slack -58.188 ns

The worst setup endpoints are all SRAM reads into the read registers (+0.70 ns), then the dump
sums (+0.91 ns), the closing partial (+0.96 ns) and ``res_data`` (+1.13 ns). The E7 add and the
peak loop (finding B3) are not among the worst 400 endpoints. Hold fails only at SRAM ``A_DIN``
pins, as expected before the clock tree and hold repair.

Not checked in this run: global routing, the clock tree, hold repair and IR drop. The Metal5
straps across the rows failed in the grid generator (PDN-0179), so this run's grid has Metal5 only
over the SRAMs.
