r17: release 1.1
================

Release 1.1 is commit ``bdcaf7d``. It was cloned afresh into an empty folder, with no build folder,
and the locked limits reachable beside it, and signed off there in two runs one after the other.

``make signoff`` rebuilt release 1.0 from the frozen sources to GDS and signed it off with
``signoff/altair_bse.toml``, then built the ECO on that layout with its views, signed it off with
``signoff/altair_bse_eco.toml``, and ran the project's own checks on the ECO. It took 37.5 minutes.

::

   SIGNOFF PASS altair_bse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === signoff-run passed in 963 s
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 205 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 61 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS altair_bse_eco: 33 passed; not applicable: levels
   === eco-signoff-run passed in 1038 s
   9 passed, 0 failed
   === eco-own-checks passed in 248 s

The own checks were ``eco-check-layout``, ``eco-check-overflow``, ``eco-clock-report``,
``eco-compare-views``, ``eco-ir``, ``eco-xcheck``, ``eco-scan-shift``, ``eco-long-runs`` and
``eco-equivalence``.

The release run followed on the same build: ``signoff run signoff/altair_bse_eco.toml --release -j 12
--out build/signoff-release``. It took 13.6 minutes.

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        42 of 42 items passed
   PASS  frozen       7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 56 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS altair_bse_eco: 33 passed; not applicable: levels

``signoff/pending`` is empty, so nothing was open. The figures equal run r16's:

======================================== ===================================
Figure                                   r17
======================================== ===================================
setup slack, slow                        +0.499 ns
hold slack, fast                         +0.059 ns
die area (goal at most 3,545,100 um2)    3,545,024 um2
synthesized cells (planned 40,000)       20,005 (release 1.0: 19,774)
cells added, removed, moved              36, 28, 0 (goals 36, 28, 0)
nets rerouted                            109 (goal at most 113)
cell area                                406,701 um2
static IR drop                           0.062%
power, workload                          76.7 mW
DRC markers (main rules), LVS            0, clean
throughput                               4.0 cycles per cell
coverage, mutants                        100% and 100%, 30/30 and 20/20
======================================== ===================================

Every file of the ECO that was compared with the working tree's build (run r16) was byte for byte
the same: the cones and the edits, the final DEF and netlist, the abstract, the three timing models,
the final netlist and DEF views and the resolved SDC files. The GDS differs in its header and the
SPEF files in their date line.

Not run: the kit's extra DRC rules and density, as in release 1.0 (``README.md``).
