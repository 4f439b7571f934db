r11: make signoff from a clean checkout
=======================================

``make signoff`` ran in a fresh clone of commit ``120ac97`` with an empty build folder. It rebuilt
the block from the RTL to GDS and views, ran the sign-off command, then the project's own checks.
It took 33 minutes.

::

   PASS  lvs          10 of 10 items passed, 979 s
   PASS  drc          3 of 3 items passed, 1225 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS altair_bse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === signoff-run passed in 1318 s
   === own-checks passed in 169 s
   2 passed, 0 failed

Every other check passed as in r10, and ``record`` found the rebuilt block's figures within 2% of
``runs/signoff.csv``, written by r10, so the build repeats from committed files. The own checks
were ``check-layout``, ``check-overflow``, ``clock-report``, ``ir``, ``xcheck`` and
``scan-shift``, 6 passed and 0 failed.
