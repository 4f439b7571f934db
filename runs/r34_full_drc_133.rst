r34: the kit's full DRC deck on the grade's layout
==================================================

``make g133-drc-full`` ran the ``drc`` check of a copy of ``signoff/altair_bse_133.toml`` with
``extra_rules = true``, on six cores, on the grade's GDS built in the working tree at ``74b2792``,
whose final DEF, database and netlist equal the release clone's of run r33 (the GDS files differ
only in time stamps). It ran beside the release run, twice.

First run
---------

It ended in error after 3 hours 6 minutes, as on releases 1.3 and 1.4 (runs r26 and r29), when
LU.c and LU.c1 had not finished within the check's time-out::

   ERROR drc          2 of 3 items passed, 11145 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log
   SIGNOFF FAIL altair_bse_133 (not signed off): 0 passed; failed: drc

Part 0 (NW, PWB, MIM and others), which took 101 minutes on release 1.4, had not finished either
when the check stopped: it ran beside the release run's flows and sign-offs and got less of the
machine. Every other part finished, and none found a marker (the KLayout logs' own times):

====================================== ============ ======== ============
Part                                   Categories   Markers  Time
====================================== ============ ======== ============
main rules, front end                  41           0        574 s
main rules, back end                   540          0        480 s
main rules, wells                      9            0        825 s
extra rules, part 1 (LU.a)             1            0        1,438 s
extra rules, part 2 (LU.d)             1            0        977 s
extra rules, part 3 (LU.d1)            1            0        1,105 s
extra rules, part 5                    88           0        532 s
extra rules, part 0 (NW, PWB, MIM ...) 179          none     stopped with part 4
extra rules, part 4 (LU.c, LU.c1)      2            none     stopped at
                                                             180 minutes
====================================== ============ ======== ============

Latch-up rules in tiles
-----------------------

``make g133-drc-latchup G133_LATCHUP_JOBS=8`` ran LU.c and LU.c1 tile by tile with the kit's own
deck on the same GDS, eight jobs, in about 20 minutes beside the release run::

   latchup_tiles: LU.c: 0 markers
   latchup_tiles: LU.c1: 0 markers
   latchup_tiles: PASS, 63 tiles of 250 um with a 20 um border, 0 not run, 0 markers

The tiles are the project's own stand-in for the two rules, not a sign-off pass.

Second run
----------

The second run, started at 15:31 beside the release bars to let part 0 finish, was stopped after
117 minutes with part 0 still running. Part 0 of the extra rules has therefore not been read on the
grade's layout. The main rules and parts 1 to 3 and 5 of the extra rules gave 0 markers again in
it.

The kit's density rules were not run; the block has no metal fill, which the chip adds.
