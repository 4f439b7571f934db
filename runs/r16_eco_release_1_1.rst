r16: release 1.1 ECO on release 1.0's routed layout
====================================================

Release 1.1 compares a taken dump length of zero as one (``doc/interface.rst``). The change was
made as a functional ECO: ``eco/rtl.patch`` and ``eco/tb.patch`` are applied to a copy of the frozen
sources, the copy is resynthesized with the same script, and ``make eco-layout`` edits a copy of
release 1.0's final database. Release 1.0 itself is rebuilt from the frozen sources first, unchanged.

Cones
-----

The patched netlist is not a small edit of release 1.0's: synthesis gave 20,005 cells in place of
19,774, with other internal names all over the design. A register-by-register comparison of the two
synthesized netlists found exactly two registers whose next state changed::

   NOT-EQUIVALENT (mode strict)
     diagnosis (unchecked): points that differ, with registers paired by name or behaviour (2):
       u_config_sync.previous[8]$_DFFE_PN0P_:data, u_config_sync.config_taken$_DFF_PN0_:data

``flow/eco_cones.py`` then took the fan-in cones of those two registers from the patched netlist,
up to registers and macros, and found their old cones in release 1.0's final netlist. A cell of an
old cone is removed only when everything it drives goes too.

::

   eco_cones: the cone takes u_config_sync.copied through a new buffer eco_fanout_0, since it would drive 9 pins
   eco_cones: 2 registers, 28 cells removed, 36 added, 38 leaves, 103 nets whose pins change

The first ECO layout connected the new cones straight to ``copied``, whose final net already drove 7
pins after the removal, and sign-off's electrical check failed at every corner and mode::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_config_sync.copied$_DFF_PN0_/Q 9 (at most 8)

The script now looks for a buffer that release 1.0 already drives from such a leaf and that has pins
to spare, and adds one buffer where none has, which is what happened here. The ECO's goals were set
from this output before the layout run: at most 36 cells added, 28 removed, 0 moved and 113 nets
rerouted (the 103 whose pins change and up to 10 that the router may push aside).

Layout
------

``flow/eco.tcl`` runs in the router on release 1.0's final database, in about a minute:

- The incremental global-route session opens, and the edits remove 28 cells and 28 nets that are
  left without pins, and add 36 cells and 36 nets.
- Each new cell starts at the mean place of the cells that drive it and that it drives. The widest
  first, each takes the nearest hole left by the old cones that fits it (28 did); the placer puts the
  other 8 into room made by lifting the fill cells nearby, with every other cell locked. Fill cells
  that the new cells do not cover come back under their own names and places (26 gave way).
- Global routing ends without overflow, antenna repair finds nothing, and the detailed router goes
  on from the wires that are left: 13 violations in its first pass, 0 after the second, 0 antenna
  violations. Fill closes the gaps, and the final report and GDS merge run as for release 1.0.

The first try let the placer take all 35 cells from a wide window of lifted fill. One cell moved 95
um, 127 fill cells gave way, and the router pushed 7 nets aside, 3 of them clock nets. With the holes
used first, the new cells all lie between the configuration registers. Marking the untouched nets
``dont_touch`` before detailed routing did not keep the router from moving a few of their wires, so
the step was taken out. Comparing the two final DEF files net by net, 103 nets changed their pins
(39 kept, 28 gone, 36 new) and 7 nets that the ECO did not touch had wires moved, one of them the
clock leaf net ``clknet_leaf_18_clk``; sign-off counts 109 nets rerouted. The clock tree's cells,
places and sinks are unchanged.

.. image:: ../doc/eco_cells.png

The picture (``make eco-picture``) shows the area from x = 56 to 177 um and y = 858 to 930 um with
the new cells highlighted among the configuration registers.

New cells
---------

================================= ================== ================== ======
Cell                              Master             Place (um)         Orient
================================= ================== ================== ======
``eco_u_config_sync._145_``       ``sg13g2_inv_1``   113.76, 888.30     R0
``eco_u_config_sync._147_``       ``sg13g2_buf_1``   150.72, 895.86     R0
``eco_u_config_sync._148_``       ``sg13g2_buf_2``   132.96, 884.52     MX
``eco_u_config_sync._162_``       ``sg13g2_buf_2``   101.76, 884.52     MX
``eco_u_config_sync._167_``       ``sg13g2_or4_1``   96.00, 884.52      MX
``eco_u_config_sync._168_``       ``sg13g2_nor3_1``  74.40, 888.30      R0
``eco_u_config_sync._169_``       ``sg13g2_nor3_1``  107.04, 910.98     R0
``eco_u_config_sync._170_``       ``sg13g2_a21oi_1`` 115.20, 907.20     MX
``eco_u_config_sync._171_``       ``sg13g2_inv_1``   99.84, 884.52      MX
``eco_u_config_sync._172_``       ``sg13g2_a22oi_1`` 117.12, 892.08     MX
``eco_u_config_sync._212_``       ``sg13g2_xor2_1``  141.12, 892.08     MX
``eco_u_config_sync._213_``       ``sg13g2_xnor2_1`` 146.88, 895.86     R0
``eco_u_config_sync._214_``       ``sg13g2_xnor2_1`` 154.08, 895.86     R0
``eco_u_config_sync._215_``       ``sg13g2_xnor2_1`` 157.92, 880.74     R0
``eco_u_config_sync._216_``       ``sg13g2_xnor2_1`` 152.64, 884.52     MX
``eco_u_config_sync._217_``       ``sg13g2_nand4_1`` 144.96, 892.08     MX
``eco_u_config_sync._218_``       ``sg13g2_xor2_1``  92.16, 888.30      R0
``eco_u_config_sync._219_``       ``sg13g2_xor2_1``  92.16, 884.52      MX
``eco_u_config_sync._220_``       ``sg13g2_xor2_1``  113.28, 892.08     MX
``eco_u_config_sync._221_``       ``sg13g2_xor2_1``  109.92, 888.30     R0
``eco_u_config_sync._222_``       ``sg13g2_nor4_1``  108.48, 884.52     MX
``eco_u_config_sync._223_``       ``sg13g2_xor2_1``  76.80, 888.30      R0
``eco_u_config_sync._224_``       ``sg13g2_xor2_1``  84.96, 884.52      MX
``eco_u_config_sync._225_``       ``sg13g2_xor2_1``  70.56, 888.30      R0
``eco_u_config_sync._226_``       ``sg13g2_xor2_1``  76.32, 884.52      MX
``eco_u_config_sync._227_``       ``sg13g2_nor4_1``  86.40, 899.64      MX
``eco_u_config_sync._228_``       ``sg13g2_xor2_1``  149.76, 880.74     R0
``eco_u_config_sync._229_``       ``sg13g2_xor2_1``  152.64, 873.18     R0
``eco_u_config_sync._230_``       ``sg13g2_xor2_1``  120.96, 884.52     MX
``eco_u_config_sync._231_``       ``sg13g2_xor2_1``  111.36, 884.52     MX
``eco_u_config_sync._232_``       ``sg13g2_nor4_1``  146.88, 880.74     R0
``eco_u_config_sync._233_``       ``sg13g2_nand3_1`` 112.80, 899.64     MX
``eco_u_config_sync._234_``       ``sg13g2_nor4_1``  128.16, 907.20     MX
``eco_u_config_sync._235_``       ``sg13g2_xnor2_1`` 123.36, 892.08     MX
``eco_u_config_sync._236_``       ``sg13g2_a21oi_1`` 132.48, 892.08     MX
``eco_fanout_0``                  ``sg13g2_buf_1``   139.20, 899.64     MX
================================= ================== ================== ======

The removed cells are 17 ``xnor2``, 3 ``nand4`` and one each of ``xor2``, ``nand2``, ``nand3``,
``nor3``, ``nor4`` and ``a21oi`` from the comparison behind ``config_taken``, and the ``a22oi`` and
``inv`` of ``previous[8]``'s load mux. ``signoff/altair_bse_eco.toml`` lists them under ``[frozen]``.

Sign-off
--------

Release 1.0 was rebuilt in the same build folder and signed off with its own configuration, then the
ECO with ``signoff/altair_bse_eco.toml`` (``--record``, which wrote the ECO's rows of
``runs/signoff.csv``)::

   SIGNOFF PASS altair_bse: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 28 changes
   PASS  goals        6 of 6 items passed
   PASS  faults       1 of 1 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   SIGNOFF PASS altair_bse_eco: 32 passed; not applicable: levels

The fault plants the patched bench on release 1.0's RTL (``eco/faults/release_1_0_rtl.patch``); its
``config`` run fails there::

   ERROR ... D = 0 over D = 1, after the update: corr_ready 0 in idle cycle 0, 1 expected
   ERROR ... D = 0 over D = 1, at m = 39: 2 dumps received, 3 expected
   dump_length_zero: D = 0 over D = 1: corr_som taken 516 cycles after its offer, longest wait 516 cycles
   dump_length_zero: D = 1 over D = 0: corr_som taken 516 cycles after its offer, longest wait 516 cycles

and passes on the patched RTL::

   dump_length_zero: D = 0 over D = 2: corr_som taken 516 cycles after its offer
   dump_length_zero: D = 0 over D = 2: pass
   dump_length_zero: D = 0 over D = 1: corr_som taken 1 cycles after its offer, longest wait 4 cycles
   dump_length_zero: D = 0 over D = 1: pass
   dump_length_zero: D = 1 over D = 0: corr_som taken 1 cycles after its offer, longest wait 4 cycles
   dump_length_zero: D = 1 over D = 0: pass

Its first whole run failed only in ``faults``: the entry named the item ``test=config``, and the
check names it ``run/test=config``.

The own checks on the ECO (``make eco-own-checks``) passed 8 of 8: layout and keep-out, overflow,
clock report, view comparison (largest difference 0.054 ns, as for release 1.0), IR drop, four-state
reset and long runs on the patched RTL, and the scan shift through the nine chains of the ECO's
netlist. ``make eco-equivalence`` then proved the ECO's final netlist equal to the patched RTL
(EQUIVALENT, exit 0) and has since joined the own checks as the ninth.

Before and after
----------------

================================== ===================== =====================
Figure                             release 1.0           release 1.1 (ECO)
================================== ===================== =====================
cells added, removed, moved        (start)               36, 28, 0
nets rerouted                      (start)               109
synthesized cells                  19,774                20,005 (resynthesis)
cell area                          406,627 um2           406,701 um2
``func`` setup slow, typ, fast     +0.499, +2.756,       +0.499, +2.756,
                                   +3.317 ns             +3.317 ns
``func`` hold slow, typ, fast      +0.159, +0.104,       +0.159, +0.104,
                                   +0.059 ns             +0.059 ns
``shift`` setup slow, typ, fast    +7.317, +7.707,       +7.317, +7.707,
                                   +7.936 ns             +7.936 ns
``shift`` hold slow, typ, fast     +0.159, +0.104,       +0.159, +0.104,
                                   +0.059 ns             +0.059 ns
clock skew, ``clk`` slow (report)  0.104 ns              0.104 ns
static IR drop, sign-off           0.062%                0.062%
static IR drop, flow (VDD, VSS)    0.378%, 0.351%        0.378%, 0.346%
power, workload                    76.65 mW              76.65 mW
DRC (main rules), LVS              0 markers, clean      0 markers, clean
router violations, antennas        0, 0                  0, 0
global-route overflow              0                     0
coverage, lines and branches       100%, 100%            100%, 100%
mutants                            29/30, 20/20          30/30, 20/20
================================== ===================== =====================

The worst paths are release 1.0's at every corner; the ECO's cones are far from them. At the slow
corner the first look in ``flow/eco.tcl`` (without OCV) gave ``config_taken`` 5.29 ns of setup slack
and 0.72 ns of hold slack.

Not checked
-----------

- The kit's extra DRC rules and density were not run on the ECO's layout in this run. ``make
  drc-full`` and ``make drc-latchup`` now take release 1.1's GDS by default; the latch-up rules
  later ran tile by tile on it with 0 markers (run r18).
- A second mutant draw (``--seed 2``) caught 27 of 30 and 19 of 20; its survivors are listed in
  ``doc/verification.rst``.
