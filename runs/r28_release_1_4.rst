r28: release 1.4
================

Release 1.4 is commit ``048a66a``. The release run took a fresh clone of it, with the locked limits
reachable beside the clone, and ran ``make signoff`` and then the release bars of release 1.4's
configuration, each with its own output folder.

make signoff
------------

``make signoff`` rebuilt release 1.0 from the frozen sources to GDS and views, then the ECOs of
releases 1.1 to 1.4 each on the one before, and signed each off with its own configuration, in 111
minutes (while the full DRC deck of run r29 ran beside it)::

   SIGNOFF PASS altair_bse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS altair_bse_eco: 32 passed; not applicable: rebuilt, levels
   9 passed, 0 failed                      (own checks on release 1.1)
   SIGNOFF PASS altair_bse_1_2: 32 passed; not applicable: rebuilt, levels
   12 passed, 0 failed                     (own checks on release 1.2)
   SIGNOFF PASS altair_bse_1_3: 32 passed; not applicable: rebuilt, levels
   11 passed, 0 failed                     (own checks on release 1.3)
   SIGNOFF PASS altair_bse_1_4: 33 passed; not applicable: levels
   15 passed, 0 failed                     (own checks on release 1.4)
   9 passed, 0 failed

Release 1.3's configuration no longer compares ``views/``, which holds release 1.4's abstract,
models and free spare list; release 1.3's own checks built its views with today's scripts and
their comparison with the flat layout passed. Release 1.4's own checks are listed in run r27; all
fifteen passed here too, the lockstep check on the final netlist among them::

   LOCKSTEP waited: bit 37 differs in 1 of 19 winner words
   LOCKSTEP mismatches: ports 0, memory 0, enables 0, bench 0
   check_spares: PASS, 0 misses
   # compare_views: PASS, 0 port slacks over 0.005 ns above the flat layout's or over 0.1 ns apart

Releases 1.1, 1.2 and 1.3 built in this clone equal those of run r25's clone byte for byte: the
final DEFs, the final and fill databases and the final netlists, and release 1.3's spare list.
Release 1.4's edits, final DEF, databases and netlist equal the working tree's of run r27 byte for
byte.

Release bars
------------

``signoff run signoff/altair_bse_1_4.toml --release -j 12 --out build/signoff-release``, 18 minutes::

   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 2 changes
   PASS  mutants      2 of 2 items passed
           note: survivor 97 (control): ... u_result.active stuck at 0 in 'active || res_valid'
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS altair_bse_1_4: 33 passed; not applicable: levels

Nothing is pending. The mutant survivor is ``u_result.active`` stuck at 0 in ``result_busy``
(``doc/verification.rst``). The kit's extra DRC rules ran apart (run r29).
