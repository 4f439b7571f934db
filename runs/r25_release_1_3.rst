r25: release 1.3
================

Release 1.3 is commit ``19e5b5d``. The release run took a fresh clone of it, with the locked limits
reachable beside the clone, and ran ``make signoff`` and then the release bars of release 1.3's
configuration, each with its own output folder.

make signoff
------------

``make signoff`` rebuilt release 1.0 from the frozen sources to GDS and views, then the ECOs of
releases 1.1, 1.2 and 1.3 each on the one before, and signed each off with its own configuration,
in 80 minutes::

   SIGNOFF PASS altair_bse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS altair_bse_eco: 32 passed; not applicable: rebuilt, levels
   9 passed, 0 failed                      (own checks on release 1.1)
   SIGNOFF PASS altair_bse_1_2: 32 passed; not applicable: rebuilt, levels
   12 passed, 0 failed                     (own checks on release 1.2)
   SIGNOFF PASS altair_bse_1_3: 33 passed; not applicable: levels
   11 passed, 0 failed                     (own checks on release 1.3)

Release 1.2's configuration no longer compares ``views/``, which holds release 1.3's models. Its own
checks built its views with today's view scripts, and their comparison with the flat layout passed
the new bound. Release 1.3's own checks were the layout and keep-out check (72 spare flops left out
of the scan checks), overflow, clock report, view comparison, IR drop, scan shift, equivalence of
the final netlist to the patched RTL, the lockstep check on the final netlist, the spare check and
its four planted faults, and the spare adequacy analysis::

   check_spares: PASS, 0 misses
   cone_1_1: PASS, 47 spares for 36 cells, worst distance 124.1 um, 4 clusters
   cone_1_2_g0: PASS, 27 spares for 36 cells, worst distance 214.1 um (86.5 um beyond the nearest row), 9 clusters
   # compare_views: PASS, 0 port slacks over 0.005 ns above the flat layout's or over 0.1 ns apart

Releases 1.2 and 1.3 built in the clone equal the working tree's of run r23: the final DEFs,
databases and netlists, the spare plan and list, the abstract and the three timing models byte for
byte, and the GDS in every record but the dates.

Release bars
------------

``signoff run signoff/altair_bse_1_3.toml --release -j 12 --out build/signoff-release``, 14 minutes::

   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 72 changes
   PASS  mutants      2 of 2 items passed
           note: survivor 110 (control): ... read_accumulator stuck at 0 in 'read_accumulator && !read_high'
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS altair_bse_1_3: 33 passed; not applicable: levels

Nothing is pending. The mutant survivor is release 1.2's, which the lockstep check catches and the
sign-off does not count (``doc/verification.rst``). The kit's extra DRC rules ran apart (run r26).
