r13: new limits and hand-off views per corner
=============================================

The locked limits changed: the planned size is now 40,000 cells, twice the synthesized count, and
the outline frozen at RTL freeze became a goal of at most 3,545,100 um2 of die. The pending list
is empty. The hand-off views were rebuilt as follows, and the whole sign-off ran again on the same
routed layout as r10 to r12 (commit ``06a8515``; the own checks ran on ``3373002``, whose only
change is the clock report's parasitics). It took 29 minutes, the flow's stages being cached.

- SPEF at maximum, nominal and minimum RC from one extraction with the kit's rules, capacitance
  scaled by 1.12 and 0.88. The earlier views carried one nominal SPEF from the router's own
  extraction, which holds 2.2% more capacitance in total than sign-off's nominal.
- Each timing model from its own corner's SPEF. Before, all three came from the nominal SPEF, so
  the slow model was optimistic and the fast one pessimistic on wire delay.
- Each mode's constraints resolved at each corner. All six files equal the effective constraints
  that sign-off wrote for that mode and corner, line for line, with capacitance in pF.
- The abstract obstructs Metal1 to TopMetal1 over the die less the keep-out. The router's abstract
  had one whole-die obstruction per layer, which covered the keep-out on all six layers.

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        42 of 42 items passed, 220 s
   PASS  lvs          10 of 10 items passed, 1154 s
   PASS  drc          3 of 3 items passed, 1393 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS altair_bse: 31 passed; not applicable: frozen, levels, faults
   === own-checks passed in 347 s

=========================== ================= =================
Figure                      r12               r13
=========================== ================= =================
setup slack (slow)          +0.499 ns         +0.499 ns
hold slack (fast)           +0.059 ns         +0.059 ns
die area                    3,545,024 um2     3,545,024 um2 (goal at most 3,545,100)
pending rows                1 (limits_cells)  0
own checks                  6 of 6            7 of 7
=========================== ================= =================

The own checks were ``check-layout`` (now with the abstract and the final GDS against the keep-out
and TopMetal2), ``check-overflow``, ``clock-report``, ``ir``, ``xcheck``, ``scan-shift`` and
``long-runs``. ``compare-views`` was run on its own after the views were built and passed: the
models' port slacks lie within 0.054 ns of the flat layout's at every corner.

Checks seen to fail
-------------------

- ``check-layout`` on the router's abstract: 6 misses, one per layer, each covering
  177,251 um2 of the keep-out. It also failed on an abstract with a hole in an obstruction, with a
  rectangle or polygon pin reaching into the keep-out, with a wrong size and on a cut-off file.
- The GDS keep-out check on a copy with a TopMetal2 box and a Metal3 box in the keep-out, on a
  copy with a fill cell in the keep-out, and on a cut-off and a missing GDS.
- ``compare-views`` with the slow model standing in for the fast one: 22 port slacks over 0.1 ns
  apart.
