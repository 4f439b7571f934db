r22: latch-up rules on release 1.2's layout
===========================================

``make drc-latchup`` runs the kit's latch-up rules LU.c and LU.c1 tile by tile, since the full deck
did not finish them flat within the check's time-out (run r14). It now takes release 1.2's GDS by
default. On the power ECO's layout of commit ``4d63964`` (the same final DEF as the release run
r21's) it took 11 minutes on twelve jobs::

   latchup_tiles: LU.c: 0 markers
   latchup_tiles: LU.c1: 0 markers
   latchup_tiles: PASS, 63 tiles of 250 um with a 20 um border, 0 not run, 0 markers

This is the project's own stand-in, not a sign-off pass. The other extra rules and density were not
run on release 1.2's layout.
