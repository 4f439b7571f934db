r15: release 1.0
================

Release 1.0 is commit ``cdec811``. It was cloned afresh into an empty folder, with no build folder,
and signed off there in two runs one after the other.

``make signoff`` rebuilt the block from the RTL to GDS and the hand-off views, ran the sign-off
command and then the project's own checks. It took 32 minutes (1,905 s), of which the flow from
synthesis to the views took about 3 and the sign-off command 25.

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1393 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS altair_bse: 30 passed; not applicable: lock, frozen, levels, faults
   === signoff-run passed in 1482 s
   === own-checks passed in 423 s

The clone lay where the locked limits could not be found, so the lock was not compared in that run.
The limits were then made reachable beside the clone, and the release run followed on the same build:
``signoff run signoff/altair_bse.toml --release -j 12 --out build/signoff-release``. It took 23
minutes (1,360 s).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        42 of 42 items passed, 196 s
   PASS  lvs          10 of 10 items passed, 1119 s
   PASS  drc          3 of 3 items passed, 1350 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS altair_bse: 31 passed; not applicable: frozen, levels, faults

``signoff/pending`` is empty, so nothing was open. The own checks were ``check-layout``,
``check-overflow``, ``clock-report``, ``compare-views``, ``ir``, ``xcheck``, ``scan-shift`` and
``long-runs``: 8 passed, 0 failed.

======================================== =====================
Figure                                   r15
======================================== =====================
setup slack, slow                        +0.499 ns
hold slack, fast                         +0.059 ns
clock skew (sign-off)                    0.099 ns
die area (goal at most 3,545,100 um2)    3,545,024 um2
synthesized cells (planned 40,000)       19,774
placed cells                             22,922
cell area                                406,627 um2
static IR drop                           0.062%
power, workload                          76.7 mW
router violations, DRC markers           0, 0
throughput                               4.0 cycles per cell
======================================== =====================

Views built
-----------

``make views`` wrote into ``build/flow/views/``: ``altair_bse.gds``, ``altair_bse.lef``,
``altair_bse.def``, ``altair_bse.v``, the timing models ``altair_bse_slow_1p08V_125C.lib``,
``altair_bse_typ_1p20V_25C.lib`` and ``altair_bse_fast_1p32V_m40C.lib``, the parasitics
``altair_bse_rcmax.spef``, ``altair_bse_rcnom.spef`` and ``altair_bse_rcmin.spef``, and the
constraints ``altair_bse_func_CORNER.sdc`` and ``altair_bse_shift_CORNER.sdc`` for each of the three
corners. ``rebuilt`` found the committed LEF and Liberty views equal to these. Every view except the
GDS is byte for byte the one that run r13 built in the working tree, and the SPEF files differ only
in their date line, so the build repeats from committed files. The GDS differs in its header.
