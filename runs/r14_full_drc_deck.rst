r14: the kit's full DRC deck
============================

Sign-off runs the kit's DRC deck without its extra rules, as a release of over 10,000 cells does,
so those rules had never run on this layout. ``make drc-full`` ran the ``drc`` check once with them
turned on (``extra_rules = true`` in a copy of the configuration, its own output folder), on the
routed GDS of the working tree. Its DEF is byte for byte the one that release 1.0 (commit
``cdec811``) rebuilt from a fresh clone, so this is the released layout. The run took 3 hours 6
minutes of wall time (11,159 s) and at most 4.3 GB.

::

   ERROR drc          2 of 3 items passed, 11159 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log
   SIGNOFF FAIL altair_bse (not signed off): 0 passed; failed: drc

The check runs the deck in parts, flat and on one core each. Every part but one finished, and none
found a marker:

====================================== ============ ======== ============
Part                                   Rules        Markers  Time
====================================== ============ ======== ============
main rules, front end                  41           0        521 s
main rules, back end                   540          0        413 s
main rules, wells                      9            0        793 s
extra rules, part 0 (NW, PWB, MIM ...) 194          0        10,127 s
extra rules, part 1 (LU.a)             1            0        1,576 s
extra rules, part 2 (LU.d)             1            0        891 s
extra rules, part 3 (LU.d1)            1            0        927 s
extra rules, part 5                    93           0        492 s
extra rules, part 4 (LU.c, LU.c1)      2            none     stopped at
                                                             180 minutes
====================================== ============ ======== ============

LU.c and LU.c1 bound how far an abutted well or substrate tie may extend beyond its contacts
(6 um). The kit writes them as an enlargement in 0.21 um steps out to 6 um from every tie contact,
which on a flat layout of 22,922 cells and eight SRAMs did not end within the check's time-out.
Nothing in the deck was seen to be wrong, so no ``tool:`` row was written, and nothing was waived.

Stand-in for LU.c and LU.c1
---------------------------

``make drc-latchup`` (``scripts/latchup_tiles.py``) runs the same two rules with the kit's own deck,
its layer derivations and only those two rule blocks, as a run-time copy. The final GDS is cut into
63 tiles of 250 um, each with a 20 um border, well beyond the rules' 6 um reach. Each tile is checked
flat on its own, twelve at a time, and a marker counts only inside its tile's core. One tile took
about a minute, where the whole block flat had not finished in three hours. A run of the deck in
deep mode on the whole block was stopped after an hour with no result.

::

   latchup_tiles: LU.c: 0 markers
   latchup_tiles: LU.c1: 0 markers
   latchup_tiles: PASS, 63 tiles of 250 um with a 20 um border, 0 not run, 0 markers

It took 21 minutes of wall time (229 CPU minutes). It was seen to fail on a drawn abutted N-well tie
that reaches 6.4 um past its last contact (``LU.c: 1 markers``, ``FAIL``), and to fail when a tile
does not run to the end. Removing every contact from a 60 x 60 um patch of a real tile gave no
marker, since the kit's cells have no abutted ties there, so that was not used as a failing input.

The stand-in is the project's own check, not sign-off's. The full deck therefore stays unproven in
one respect: no single run of the sign-off check with the extra rules has passed. A rerun of
``make drc-full`` with a larger ``patience`` in its configuration is the way to close that; it did
not fit in this session.
