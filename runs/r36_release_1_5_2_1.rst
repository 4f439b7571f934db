r36: releases 1.5 and 2.1 from a fresh clone
============================================

Releases 1.5 and 2.1 are commit ``49b0422``. A fresh clone of it, on the machine of run r35 but with
no build results in the clone, ran ``make signoff`` in 123 minutes: every layout was rebuilt from
the committed files, and each release was signed off with its own configuration and its own checks
run.

========== ============================ ==================
Release    Sign-off                     Own checks
========== ============================ ==================
1.0        SIGNOFF PASS, 30 checks      (release 1.0's)
1.1        SIGNOFF PASS, 32 checks      9 of 9
1.2        SIGNOFF PASS, 32 checks      12 of 12
1.3        SIGNOFF PASS, 32 checks      11 of 11
1.4        SIGNOFF PASS, 33 checks      15 of 15
2.0        SIGNOFF PASS, 32 checks      18 of 18
1.5        SIGNOFF PASS, 33 checks      16 of 16
2.1        SIGNOFF PASS, 33 checks      15 of 15
========== ============================ ==================

Release 1.0 has 30 checks here against 29 in run r33, because the locked limits were reachable from
the start, so its lock check ran. The final DEFs of releases 1.0 to 1.5, 2.0 and 2.1 and the final
netlists of the grade, 1.5 and 2.1 came out byte for byte as in the working tree, so the change to
``flow/spare_fix.tcl`` left release 1.4's layout as it was.

A second fresh clone ran ``.ci/run`` with an empty ``HOME``: 22 steps passed, 0 failed, in about
13 minutes, among them the benches, coverage and mutants of releases 1.5 and 2.1.

The release runs in the clone, one after the other (``signoff run signoff/altair_bse_1_5.toml
--release -j 12`` and the same for ``altair_bse_2_1.toml``), gave **SIGNOFF PASS** with nothing
pending, 13 and 12 minutes. Excerpts of their reports::

   SIGNOFF PASS altair_bse_1_5: 33 passed; not applicable: levels
   figures: ... cell_area_um2=4.3295e+05 wire_length_um=1.6135e+06 power_mw=47.904 period_ns=8.333
            setup_slack_ns=0.47388 hold_slack_ns=0.058665 timed_endpoints=18070
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

   SIGNOFF PASS altair_bse_2_1: 33 passed; not applicable: levels
   figures: ... cell_area_um2=4.4467e+05 wire_length_um=1.6742e+06 power_mw=53.18 period_ns=7.5
            setup_slack_ns=0.19898 hold_slack_ns=0.068625 timed_endpoints=18070

The figures are those of run r35 to the digit given. Not run here: the kit's extra DRC rules and
density, as for every release since 1.0.
