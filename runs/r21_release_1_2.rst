r21: release 1.2
================

Release 1.2 is commit ``8b4429d``. The release run took a fresh clone of it, with the locked limits
reachable beside the clone, and ran ``make signoff`` and then the release bars of release 1.2's
configuration, each with its own output folder.

make signoff
------------

``make signoff`` rebuilt release 1.0 from the frozen sources to GDS and views, then release 1.1's
ECO on it and release 1.2's power ECO on release 1.1's, and signed each off with its own
configuration, in 59 minutes::

   SIGNOFF PASS altair_bse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS altair_bse_eco: 32 passed; not applicable: rebuilt, levels
   9 passed, 0 failed                      (own checks on release 1.1)
   SIGNOFF PASS altair_bse_1_2: 33 passed; not applicable: levels
   12 passed, 0 failed                     (own checks on release 1.2)

Release 1.1's configuration no longer compares ``views/``, which holds release 1.2's models, so its
``rebuilt`` is not applicable. Release 1.2's own checks were the layout and keep-out check, overflow,
clock report, view comparison (largest difference 0.054 ns), IR drop, four-state reset, scan shift,
the long runs on the patched RTL, equivalence of the final netlist to the patched RTL, and the
lockstep check on the RTL, on the final netlist and on the planted faults::

   lockstep-faults: lane2_low_only caught: enables 6194, memory 1, ports 165
   lockstep-faults: write_enable_next_cell caught: enables 407, memory 170, ports 79419

Release 1.1's edits, cone summary, final DEF, final database and views were byte for byte those of
run r17's clone. Release 1.2's edits, start places, final DEF, final database, netlist, abstract
and timing models were byte for byte those of the working tree's run r20; the SPEF files differ in
their date line.

Release run
-----------

``signoff run signoff/altair_bse_1_2.toml --release -j 12 --out build/signoff-release``, 16
minutes::

   PASS  rebuilt      4 of 4 items passed
   PASS  lock         2 of 2 items passed
   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        7 of 7 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS altair_bse_1_2: 33 passed; not applicable: levels

Nothing is pending. At a release the sign-off counts only the locked bench, which passed all twelve
runs; its mutant draw left the one survivor that run r20 describes, within the bars.

Figures
-------

The figures equal run r20's: workload power 47.88 mW (macros 34.97 mW) against release 1.1's
76.65 mW, setup slack +0.488 ns, hold slack +0.059 ns, IR drop 0.060%, 156 cells added, 3 removed,
none moved, 262 nets rerouted, DRC 0 with the main rules, LVS clean.

Not run here: the kit's extra DRC rules and density rules, as for the earlier releases.
