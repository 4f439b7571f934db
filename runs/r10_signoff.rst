r10: whole sign-off run, SIGNOFF PASS
=====================================

The sign-off command ran every check, with ``--record``, on the layout built from commit
``b696056``: the RTL frozen at ``8c5d66c``, the floorplan and routing fixes of r09, and the
tightened bench. The outline held as frozen in ``93fea0e`` is the same. The run took 25 minutes on
12 threads.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 54 s
   PASS  coverage     4 of 4 items passed, 68 s
   PASS  crossings    5 of 5 items passed, 70 s
   PASS  antenna      1 of 1 items passed, 192 s
   PASS  parasitics   3 of 3 items passed, 197 s
   PASS  placement    3 of 3 items passed, 197 s
   PASS  electrical   19 of 19 items passed, 198 s
   PASS  slack        42 of 42 items passed, 201 s
   PASS  corners      12 of 12 items passed, 209 s
   PASS  gatesim      24 of 24 items passed, 223 s
   PASS  grid         7 of 7 items passed, 225 s
   PASS  macros       7 of 7 items passed, 237 s
   PASS  constrained  19 of 19 items passed, 274 s
   PASS  clocks       16 of 16 items passed, 274 s
   PASS  exceptions   3 of 3 items passed, 274 s
   PASS  sdc          23 of 23 items passed, 275 s
   PASS  mutants      2 of 2 items passed, 278 s
   PASS  power        4 of 4 items passed, 317 s
   PASS  rtl          7 of 7 items passed, 401 s
   PASS  routing      6 of 6 items passed, 401 s
   PASS  ir           2 of 2 items passed, 669 s
   PASS  lvs          10 of 10 items passed, 1060 s
   PASS  drc          3 of 3 items passed, 1304 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS altair_bse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

=============================== ==============================================
Figure                          Value
=============================== ==============================================
setup slack, worst              +0.499 ns (func, slow corner)
hold slack, worst               +0.059 ns (func and shift, fast corner)
shift setup slack               +7.317 ns (slow corner)
clock latency, skew             1.640 ns, 0.099 ns
port-register skew              0.053 ns
clock slew at typical           55.9 ps
power (workload)                76.7 mW, of which SRAMs 59.5 mW
static IR drop                  0.74 mV, 0.062% (limit 3%)
utilisation (whole core)        46.4%
cells                           19,774 synthesized, 22,922 placed
die, core                       2146.08 x 1651.86 um, 2125.92 x 1629.18 um
wire                            1.564 m, 183,794 vias
DRC, LVS, router                0 markers, clean, 0 violations
throughput                      4.0 cycles per cell
=============================== ==============================================

The project's own checks then passed on the same layout (``make own-checks``, 6 passed, 0 failed):

::

   check_floorplan: scan chains of 414, 414, 414, 413, 414, 413, 414, 413, 38 flops
   check_floorplan: PASS, 0 misses
   check_overflow: PASS, 0 misses
   clk slow: 3309 registers, insertion delay 1.582 to 1.669 ns, mean 1.622 ns, skew 0.087 ns
   clk slow: 157 port registers, 1.582 to 1.669 ns, largest offset from the mean 0.047 ns
   clk slow: 8 SRAMs, insertion delay 1.231 to 1.260 ns, 0.374 ns before the mean
   clk fast: 3309 registers, insertion delay 0.685 to 0.729 ns, mean 0.709 ns, skew 0.044 ns
   ring_clk slow: 38 registers, insertion delay 0.433 to 0.436 ns, mean 0.435 ns, skew 0.003 ns
   VDD worst drop 4.54 mV, 0.378 % of 1.2 V
   VSS worst drop 4.22 mV, 0.351 % of 1.2 V
   XCHECK PASS
   SCAN SHIFT PASS

The reader of ``make ir`` was seen to fail on two edited copies of its report, one without the
VSS line and one with VDD at 3.330%. The flow's own IR figure (0.38%) uses vectorless activity at the typical corner and reads higher
than sign-off's, which uses the workload's activity. Both are fed only at the 594 points where
TopMetal2 straps every 151.2 um cross the TopMetal1 pins.

Compared with r08, setup slack fell from +0.832 to +0.499 ns, since the new floorplan moved the
SRAMs onto the routing grid and the tree now clocks them 0.374 ns early instead of 0.398 ns. Hold
at the fast corner rose from +0.034 to +0.059 ns.

Not checked: the SRAMs' own timing beyond their Liberty models, glitch power, scan capture, and
the kit's extra DRC rules, which this configuration leaves out as a release of over 10,000 cells
does.
