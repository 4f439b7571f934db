r27: release 1.4, winner word bit 37 from the spare cells, in metal alone
==========================================================================

Release 1.4 reports in bit 37 of the winner word whether the dump's scan waited for the previous
winner word (``doc/interface.rst``, Held scans). The change was made from release 1.3's spares on
release 1.3's final database (``doc/plan.rst``, Metal-only fix). Releases 1.1 to 1.3 were rebuilt
first from the same tree: release 1.3's spare list and final DEF came out as before, and the plan
below came out the same from both.

Plan
----

``make p14-cone`` mapped the cone (``eco/fix_1_4.v``) onto the spare masters and proved it equal::

   2 sg13g2_a21oi_1, 3 sg13g2_inv_1, 1 sg13g2_mux2_1, 1 sg13g2_nor2_1
   fix_1_4: EQUIVALENT (mode strict)
   fix_1_4: NOT-EQUIVALENT (mode strict)       (make spare-fix-cone-fault, two inputs swapped)

``make p14-plan`` bound it and the two registers, before any layout run::

   u_sequencer.scan_held  -> spare_c01_03_dff_0  clock clknet_leaf_55_clk (7 loads, 57.9 um), scan enable net2008 (7 loads, 12.6 um)
   u_result.waited        -> spare_c03_03_dff_0  clock clknet_leaf_62_clk (4 loads, 24.9 um), scan enable net2102 (7 loads, 40.3 um)
   spare_c01_03_dff_0 into chain 0 after u_sequencer.corr_q[0]$_DFFE_PN0P_, +0.4 um
   spare_c03_03_dff_0 into chain 1 after g_slice[0].u_slice.hold[107]$_DFF_PN0_, +1.6 um
   g_slice[0].u_slice.peak[118]$_DFFE_PN0P_ from chain 1 to 3, -0.4 um
   g_slice[0].u_slice.peak[104]$_DFFE_PN0P_ from chain 0 to 1, +3.9 um
   u_result.res_valid$_DFFE_PN0P_ from chain 1 to 4, -1.9 um
   g_slice[2].u_slice.hold[103]$_DFF_PN0_ from chain 4 to 5, -1.4 um
   chains 414 414 414 414 414 414 414 413 38 (before 414 414 414 413 414 413 414 413 38)
   new wire 1417.6 um logic, 2.2 um scan, 135.7 um clock and scan enable; 40 nets change pins, 7 of them tie nets; 92 edits

The seven gates bound within 75.4 um of their connections. A first version of the scan step spliced
each flop into the chain nearest it and then moved one flop from the longest chain to the shortest
directly: that took a flop of slice 0's chain into chain 5, 353 um away. With the moves restricted
to flops within 60 um of the other chain and routed through neighbouring chains, it takes four
moves of under 4 um of added wire each. A step that weighed each move at 300 um of wire preferred a
477 um leg on the new flop's output, which is the leg that finding M3 warns of; at 50 um the local
splices won.

``make p14-plan-timing`` (placement estimates on release 1.3's database, every connected pin)::

   worst setup at the connected pins, func slow: 1.705 ns
   worst hold at the connected pins, func slow: 0.467 ns
   worst setup at the connected pins, shift slow: 26.647 ns
   worst hold at the connected pins, shift fast: 0.147 ns

Its first version read -0.098 ns of shift hold at ``res_data[37]``, from ``res_ready`` with an input
budget of 0 ns: the session read the mode constraints before declaring the clock tree built, so
their port budgets had no reference register. ``set ::clock_tree_built 1`` before ``read_sdc`` fixed
it. ``make p14-goals`` then gave the goals written into ``signoff/altair_bse_1_4.toml``: no cell
added, removed or moved; 72 nets rerouted (40 whose pins change and 32 pushed aside at 387 per 24.9
mm for 2.07 mm); 48.38 mW (47.888 + 9.2 uW, +1%).

Layout
------

``make p14-layout`` (``flow/spare_fix.tcl``)::

   spare_fix: 9 nets created, 37 pins disconnected, 46 connected, 40 nets touched
   [INFO GRT-0009] rerouting 40 nets.
   Total          1772661           731            0.04%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 1.    (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   spare_fix: 0 antenna violations

The stage checked that the cell count and every cell's place, orientation and master stayed as they
were. The whole run, from the database to the routed one, took under a minute.

Sign-off
--------

``make p14-equivalence`` (own, against release 1.4's patched sources): EQUIVALENT, with registers
free and ``scan_en`` held at 0. A partial sign-off run before the bench patch existed
(``--only logic,layout,decks,timing,goals``) passed every check it ran but the goal that needs the
bench's figure. The whole run with ``--record`` on the working tree gave::

   PASS  rebuilt  5 of 5 items passed
   PASS  lock  2 of 2 items passed
   PASS  design  14 of 14 items passed
   PASS  size  2 of 2 items passed
   PASS  structure  6 of 6 items passed
   PASS  equiv  6 of 6 items passed
   PASS  crossings  5 of 5 items passed
   PASS  parasitics  3 of 3 items passed
   PASS  electrical  19 of 19 items passed
   PASS  slack  42 of 42 items passed
   PASS  corners  12 of 12 items passed
   PASS  placement  3 of 3 items passed
   PASS  bench  16 of 16 items passed
   PASS  frozen  7 of 7 items passed
   PASS  coverage  4 of 4 items passed
   PASS  grid  7 of 7 items passed
   PASS  antenna  1 of 1 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks  16 of 16 items passed
   PASS  exceptions  3 of 3 items passed
   PASS  sdc  23 of 23 items passed
   PASS  gatesim  24 of 24 items passed
   PASS  macros  7 of 7 items passed
   PASS  power  4 of 4 items passed
   PASS  routing  6 of 6 items passed
   PASS  rtl  7 of 7 items passed
   PASS  mutants  2 of 2 items passed
   PASS  ir  2 of 2 items passed
   PASS  lvs  10 of 10 items passed
   PASS  drc  3 of 3 items passed
   PASS  goals  7 of 7 items passed
   PASS  faults  3 of 3 items passed
   SIGNOFF PASS altair_bse_1_4: 32 passed; not applicable: levels, record

Goals: cells added, removed and moved 0 (goals 0), nets rerouted 41 (goal 72), power 47.904 mW (goal
48.38). The ``frozen`` check held ports, pins, pin order, outline, base layers and clock tree with the
two spare flops excepted. ``make p14-compare-views``: 66 port comparisons from +0.001 to -0.010 ns.

Before and after, from sign-off (release 1.3: run r25; release 1.4: this run):

====================================== ============ ============
Figure                                 Release 1.3  Release 1.4
====================================== ============ ============
cells added, removed, moved            2030, 0, 0   0, 0, 0
nets rerouted                          865          41
setup, func, slow / typ / fast (ns)    0.481 /      0.474 /
                                       2.755 /      2.757 /
                                       3.317        3.318
hold, func, slow / typ / fast (ns)     0.158 /      0.158 /
                                       0.103 /      0.103 /
                                       0.059        0.059
setup, shift, slow (ns)                7.314        7.314
hold, shift, slow / typ / fast (ns)    0.158 /      0.158 /
                                       0.103 /      0.103 /
                                       0.059        0.059
clock skew (ps)                        103.7        103.8
workload power (mW)                    47.888       47.904
IR drop                                0.060%       0.060%
DRC (main rules), LVS                  0, clean     0, clean
====================================== ============ ============

The worst setup path is the same (``g_slice[0].u_slice.read_field[96]`` to ``sum[156]``). It lost
7.6 ps: its launch clock leaf and one of its gates carry about 1 fF more from new wires nearby.

Used spares and their connections (places in um, lower-left corners as in release 1.3's spare list):

========================= ========= ================= ==============================================
Spare                     Role      Place             Connections
========================= ========= ================= ==============================================
``spare_c01_03_dff_0``    scan_held 194.9, 442.3      D from ``spare_c01_03_nor2_3``; Q to the
                                                      ``a21oi`` and ``mux2``; clock leaf 55; scan
                                                      chain 0
``spare_c03_03_dff_0``    waited    503.0, 449.8      D from ``spare_c02_03_mux2_0``; Q to the
                                                      ``mux2`` and ``spare_c05_03_a21oi_0``; clock
                                                      leaf 62; scan chain 1
``spare_c01_03_inv_0``    gate      219.8, 449.8      ``dump_wait`` (``_222_``) inverted
``spare_c01_02_inv_0``    gate      215.0, 359.1      ``u_sequencer._120_`` (a stage is set) inverted
``spare_c01_03_a21oi_0``  gate      211.2, 449.8      pipeline empty and ``_356_`` (result busy), or
                                                      ``scan_held``
``spare_c01_03_nor2_3``   gate      206.9, 453.6      ``scan_held`` next state
``spare_c02_03_mux2_0``   gate      375.4, 457.4      ``scan_start`` (``_226_``) selects
                                                      ``scan_held`` or ``waited``
``spare_c05_03_a21oi_0``  gate      776.6, 438.5      ``waited`` and ``u_result._0537_`` (winner
                                                      load), or ``u_result._0516_``
``spare_c05_03_inv_0``    gate      769.0, 453.6      drives ``res_data[37]``'s D
========================= ========= ================= ==============================================

``doc/fix_1_4.png`` shows the area from the sequencer (left) to the output register (right), with the
used spares highlighted and the fix's new nets in yellow.

Own checks (``make p14-own-checks``, 15 of 15 passed in 6 minutes): layout and keep-out, overflow,
clock report (3311 registers on ``clk``, skew 0.109 ns at the slow corner), view comparison, IR,
four-state reset, long runs, scan shift (chains of 414, one of 413, and 38), equivalence, lockstep on
the RTL and the final netlist (0 mismatches, bit 37 differing in 1 of 19 winner words), the unmasked
lockstep failing on bit 37 alone, the spare check (9 used, 1543 free), its nine planted faults, and
the failing proof of the swapped cone.

What was not checked here: the full DRC deck (run r29) and the release clone (run r28).
