r35: releases 1.5 and 2.1, the ring reset fix in metal on releases 1.4 and 2.0
==============================================================================

The fault: an assertion of ``ring_rst_n`` within one ``clk`` period after a ``ring_clk`` edge with
``ring_update`` high lost that update when the number of updates since the ring's release was odd.
The toggle's asynchronous clear returned its 0-to-1 flip before the engine's synchronizer had sampled
it, so the engine stayed on the old configuration until the ring's release brought the defaults.
The mend (``eco/rtl_1_5.patch``) takes the asynchronous reset off the toggle and clears it on
``ring_clk`` while ``ring_rst_n`` is low. The machine was new, so every layout was first rebuilt from
the tree; release 1.4 (``make p14-signoff-run``) and release 2.0 (``make g133-signoff-run``) gave
**SIGNOFF PASS** (33 and 32 checks) with release 1.4's 47.904 mW and release 2.0's +0.199 ns, and
the rebuilt grade's views equal ``views_133/``.

Bench
-----

``eco/tb_1_5.patch`` adds the case ``ring_reset_update`` as the third part of ``reset_ring``, since
sign-off takes at most twelve runs (a thirteenth run failed its bench check, ``13 runs (at most
12)``, in the first sign-off attempt, which was stopped). Results in Verilator, run ``reset_ring``:

============================================== ============ ==========================================
Sources                                        Period       Result
============================================== ============ ==========================================
release 1.4 (and the grade's, with tb_133)     8.333, 7.5   BENCH FAIL, 130 errors: the five cases with
                                                            three updates and no ``clk`` edge between
with ``eco/rtl_1_5.patch``                     8.333, 7.5   BENCH PASS, all 20 cases, 1.5 s
============================================== ============ ==========================================

On the final netlists, the case alone (``tools/ring_reset.mk``): fails on release 1.4's and release
2.0's (the same five cases, ``make p15-ring-reset-before g21-ring-reset-before``), passes on releases
1.5's and 2.1's (``make p15-ring-reset g21-ring-reset``).

Plan
----

``make p15-cone`` mapped ``eco/fix_1_5.v`` (``ring_rst_n`` AND the toggle's next state) onto the spare
masters: one ``sg13g2_nand2_1`` and one ``sg13g2_inv_1``, proved equal (``EQUIVALENT``); the copy with a
``nor2`` for the ``nand2`` is ``NOT-EQUIVALENT`` (``make p15-cone-fault``). ``make p15-plan`` and ``make
g21-plan`` (``flow/fix_cone_plan.py``), before any layout run::

   release 1.5: _02_ sg13g2_nand2_1 -> spare_c00_06_nand2_1 35.2 um; _03_ sg13g2_inv_1 -> spare_c00_06_inv_0 17.1 um
                u_ring.update_toggle$_DFFE_PN0P_/RESET_B from net478 to tie_high_31_net (8.0 um)
                new wire 162.8 um; 7 nets change pins, 2 of them spare tie nets; 14 edits
   release 2.1: _02_ sg13g2_nand2_1 -> spare_c00_06_nand2_3 29.0 um; _03_ sg13g2_inv_1 -> spare_c00_06_inv_0 29.5 um
                u_ring.update_toggle$_DFFE_PN0P_/RESET_B from net446 to tie_high_42_net (6.0 um)
                new wire 163.6 um; 7 nets change pins, 2 of them spare tie nets; 14 edits

Plan timing from placement estimates (``make p15-plan-timing g21-plan-timing``), at the toggle's data
pin: setup 27.044 ns and hold 0.903 ns at the slow corner, hold 0.341 ns in shift mode at the fast
corner (release 1.5); 26.791, 0.881 and 0.333 ns (release 2.1). The goals written into the two
configurations before the layout runs (``make p15-goals``, and the same arithmetic on release 2.0's
53.180 mW): no cell added, removed or moved, at most 10 nets rerouted (7 whose pins change and 3
pushed aside at 387 per 24.9 mm for 0.16 mm), 48.38 mW and 53.71 mW.

Layout
------

The first ``make p15-layout`` stopped at the first edit: the tie-high net is dont-touch, and the
router refused the connection (ODB-0373). ``flow/spare_fix.tcl`` now lifts the mark for the edit and
sets it again. Then, for each release::

   spare_fix: 2 nets created, 5 pins disconnected, 7 connected, 7 nets touched
   Total  ... 0 / 0 / 0            (no overflow in the incremental global route)
   Number of violations = 0        (detailed route)
   spare_fix: 0 antenna violations

Release 1.5's final DEF came out the same at 4 and at 8 threads. The stage's own timing after
extraction reads +0.44 ns setup on release 1.5, as on release 1.4's fix stage; on the grade it reads
-0.63 ns, the same figure as release 2.0's spare stage, against sign-off's +0.199 ns on both. The
stage reads the grade's final constraints without the grade's corner settings; the difference was
not traced further.

Sign-off
--------

``signoff run signoff/altair_bse_1_5.toml`` and ``signoff/altair_bse_2_1.toml`` (7 jobs each, side by
side), on the working tree. The first attempt stopped at the bench's run count (above). The second
gave 32 checks passed and failed only ``record`` (no row yet); the third, with ``--record``, gave
**SIGNOFF PASS**, 32 checks each, and wrote the figures to ``runs/signoff.csv``:

================================ ============================ ============================
Figure                           Release 1.5                  Release 2.1
================================ ============================ ============================
setup, slow / typ / fast         +0.474 / +2.757 / +3.318 ns  +0.199 / +1.883 / +2.444 ns
hold, slow / typ / fast          +0.158 / +0.103 / +0.059 ns  +0.246 / +0.134 / +0.069 ns
shift setup, slow                +7.313 ns (7.314 in 1.4)     +6.471 ns (6.472 in 2.0)
timed endpoints                  18,070 (18,072 in 1.4)       18,070 (18,072 in 2.0)
cells added / removed / moved    0 / 0 / 0                    0 / 0 / 0
nets rerouted (goal)             7 (10)                       7 (10)
workload power (goal)            47.904 mW (48.38)            53.180 mW (53.71)
IR drop                          0.060%                       0.117%
clock skew                       103.8 ps                     143.5 ps
crossings                        59, 38 of them from          59, 38 of them from
                                 ``ring_rst_n`` (other)       ``ring_rst_n`` (other)
mutants                          30 of 30, 19 of 20           30 of 30, 19 of 20
DRC (main rules), LVS            0, clean                     0, clean
================================ ============================ ============================

Every other slack, power and clock figure is release 1.4's or 2.0's to the digit given. Named as
``reset`` instead of ``other``, the crossing of ``ring_rst_n`` fails: the check wants a release
synchroniser, and the ring has none by specification.

The mutant draw's survivor, ``read_accumulator`` stuck at 0 in ``high_enable`` of ``bse_slice``,
is new to these sources: the draw moved with the changed file. It changes no port or memory word;
``make p15-lockstep-mutant`` fails on it with 147,058 enable mismatches and no other.

Own checks
----------

``make p15-own-checks`` and ``make g21-own-checks``: floorplan and scan check, overflow, clock
report (release 1.5: ``clk`` 1.668 to 1.777 ns, skew 0.109 ns, SRAM advance 0.375 ns, every line
as release 1.4's own report on this machine but ``ring_clk``'s typical skew, 0.005 against 0.006 ns;
release 2.1: SRAM advance 0.984 ns slow, 0.631 ns typical, over the 0.85 ns floor), views against the flat layout (release 1.5: 70 comparisons, 1 ps better to 10 ps worse), IR,
four-state reset, long runs, scan shift, equivalence, lockstep of release 1.4's RTL against each
final netlist with nothing masked (0 mismatches), the ring reset case on the new and the old final
netlist, the spare check and its planted faults, and the cone proof's fault. The first spare check
of release 1.5 failed with 51 misses on the spares that release 1.4 uses, since it read release
1.5's plan alone; it reads both plans now. The first spare-fault run failed on release 2.0's plan,
which uses no spare flop; that fault is now planted only where a spare flop is used.
