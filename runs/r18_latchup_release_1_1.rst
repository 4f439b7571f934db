r18: latch-up rules on release 1.1's layout
===========================================

The sign-off runs leave the kit's extra DRC rules out, and the full deck's latch-up rules LU.c and
LU.c1 did not finish flat on release 1.0's layout within the check's time-out (run r14). ``make
drc-latchup`` runs those two rules with the kit's deck tile by tile, and now takes release 1.1's
GDS by default. On the ECO's layout of commit ``ef85fd7`` (the same final DEF as run r17's) it
took 12 minutes on twelve jobs::

   latchup_tiles: LU.c: 0 markers
   latchup_tiles: LU.c1: 0 markers
   latchup_tiles: PASS, 63 tiles of 250 um with a 20 um border, 0 not run, 0 markers

This is the project's own stand-in, not a sign-off pass. The other extra rules and density were not
run on release 1.1's layout.
