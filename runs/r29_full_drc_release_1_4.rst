r29: the kit's full DRC deck on release 1.4's layout
====================================================

Release 1.4 changed metal and vias only, but the deck was run on its GDS as on releases 1.0 and 1.3
(runs r14 and r26). ``make drc-full`` (now defaulting to release 1.4) ran the ``drc`` check of a
copy of ``signoff/altair_bse_1_4.toml`` with ``extra_rules = true``, on six cores, on the working
tree's GDS of run r27, whose final DEF and database equal the release clone's of run r28. It ran
beside the release run for most of its time. As before, it ended in error on LU.c and LU.c1, after
3 hours 4 minutes::

   ERROR drc          2 of 3 items passed, 11011 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log
   SIGNOFF FAIL altair_bse_1_4 (not signed off): 0 passed; failed: drc

Every other part finished, and none found a marker:

====================================== ============ ======== ============
Part                                   Categories   Markers  Time
====================================== ============ ======== ============
main rules, front end                  41           0        267 s
main rules, back end                   540          0        225 s
main rules, wells                      9            0        487 s
extra rules, part 0 (NW, PWB, MIM ...) 179          0        6,063 s
extra rules, part 1 (LU.a)             1            0        961 s
extra rules, part 2 (LU.d)             1            0        509 s
extra rules, part 3 (LU.d1)            1            0        625 s
extra rules, part 5                    88           0        285 s
extra rules, part 4 (LU.c, LU.c1)      2            none     stopped at
                                                             180 minutes
====================================== ============ ======== ============

``make drc-latchup`` then ran LU.c and LU.c1 tile by tile with the kit's own deck on the same GDS,
twelve jobs, in 13 minutes::

   latchup_tiles: LU.c: 0 markers
   latchup_tiles: LU.c1: 0 markers
   latchup_tiles: PASS, 63 tiles of 250 um with a 20 um border, 0 not run, 0 markers

Before the tiles ran, make rebuilt release 1.4's plan and layout, since the own check of the cone's
failing proof had mapped the cone again after the layout; the final DEF and netlist came out byte
for byte as before. That check now proves a copy of the existing mapping and leaves it alone
(``make p14-cone-fault``).

The tiles are the project's own stand-in for the two rules, not a sign-off pass. The kit's density
rules were not run; the block has no metal fill, which the chip adds. The full deck has still not
run on the layouts of releases 1.1 and 1.2.
