r05: clock tree
===============

Three trees were built on the placed design and compared with ``scripts/clock_report.tcl``
(placement parasitics, slow corner).

================================================ ========== ========== ==========
Tree                                             Buffers    Depth      clk skew
================================================ ========== ========== ==========
root buffer distance 100 um                      924        17 to 25   796 ps
clusters of 8 only                               639        6 to 9     500 ps
clusters of 8, max skew 0.15 ns, SRAMs planned   about 735  9 to 12    246 ps
================================================ ========== ========== ==========

The root buffer distance made the tree deep and skewed, so it was left out. The chosen tree
(``flow/cts_plan.tcl``) keeps clusters of 8 for the kit's fanout limit, bounds skew, and plans the
SRAM clock pins 0.35 ns ahead of the registers. That early clock gives the SRAM read more time and
helps hold at the SRAM inputs. After the tree the constraints are read again with the tree built,
and timing is repaired at the slow and fast corners with a hold margin of 0.1 ns.

On the routed design of r07 (extracted parasitics) the report reads:

::

   clk slow 1.764-1.856 ns (mean 1.818, skew 0.092), port registers within 0.048 of the mean,
   SRAMs 0.398 ns before the mean; fast 0.757-0.817 (skew 0.059, SRAMs 0.175 early)
   ring_clk slow 0.868 ns, skew 2 ps

``scripts/clock_report.tcl`` was seen to fail on a bad input: given a DEF path that does not exist
it printed ``clock_report: FAIL, ... is missing or empty`` and exited with 1.
