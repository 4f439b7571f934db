r26: the kit's full DRC deck on release 1.3's layout
====================================================

Release 1.3 placed cells into the base layers, so the kit's whole DRC deck ran on its GDS once more,
as it did on release 1.0's in run r14. ``make drc-full`` (now defaulting to release 1.3) ran the
``drc`` check of a copy of ``signoff/altair_bse_1_3.toml`` with ``extra_rules = true``, on six
cores, on the working tree's GDS of run r23, whose records equal the release clone's of run r25 but
for their dates. As in run r14, it was expected to end in error on LU.c and LU.c1 after three
hours, and it did, after 3 hours 4 minutes::

   ERROR drc          2 of 3 items passed, 11035 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log
   SIGNOFF FAIL altair_bse_1_3 (not signed off): 0 passed; failed: drc

Every other part finished, and none found a marker:

====================================== ============ ======== ============
Part                                   Categories   Markers  Time
====================================== ============ ======== ============
main rules, front end                  41           0        295 s
main rules, back end                   540          0        248 s
main rules, wells                      9            0        429 s
extra rules, part 0 (NW, PWB, MIM ...) 179          0        5,822 s
extra rules, part 1 (LU.a)             1            0        925 s
extra rules, part 2 (LU.d)             1            0        521 s
extra rules, part 3 (LU.d1)            1            0        477 s
extra rules, part 5                    88           0        236 s
extra rules, part 4 (LU.c, LU.c1)      2            none     stopped at
                                                             180 minutes
====================================== ============ ======== ============

Times are from each part's command file to its last log line. Categories count the rule categories
in each part's report, which run r14 counted as rules.

``make drc-latchup`` then ran LU.c and LU.c1 tile by tile with the kit's own deck on the same GDS,
twelve jobs, in 12 minutes::

   latchup_tiles: LU.c: 0 markers
   latchup_tiles: LU.c1: 0 markers
   latchup_tiles: PASS, 63 tiles of 250 um with a 20 um border, 0 not run, 0 markers

The tiles are the project's own stand-in for the two rules, not a sign-off pass. The kit's density
rules were not run; the block has no metal fill, which the chip adds. The full deck has still not
run on the layouts of releases 1.1 and 1.2, whose base layers release 1.3 contains but for the
spares and the fill around them.
