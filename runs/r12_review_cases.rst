r12: second review cases on the RTL and on faulty copies
=======================================================

The second review of the plan raised five cases (S1 to S5 in ``doc/design_review.rst``). Each got a
directed bench run, and the reference model got closed-form checks for the same points. The runs
were made on the RTL of the freeze, unchanged, and on eleven copies of it, each with one fault
planted in ``bse_input``, ``bse_config_sync``, ``bse_result`` or ``bse_ring``. The copies lived in
the build folder only.

Results on the RTL
------------------

All five new runs and the twelve earlier ones passed in Verilator (0.03 to 1.0 s each). The points
that the reviewers found open came out as the specification now states them:

- ``short_last_ms``: the ``corr_som`` after a short last millisecond was taken 4 cycles after the
  previous cell. The second dump's offset 0 word held one window (1600, or 3200 with ``D = 2``), not
  the 25,625 of two periods, and the winner was offset 6, cell 0.
- ``reset_update_phase``: with the update edge at each of 25 phases from 50 ns before to 50 ns after
  the ``rst_n`` release, at both toggle parities, the last value written was in force every time.
- ``config_alignment``: offset 6 won after an update in mid-traffic and after ``rst_n``. After
  ``rst_n``, ``corr_ready`` rose 515 cycles after release and the next correlations followed 2, 8
  and 8 cycles later, so no second clear ran.
- ``ring_coding``: ``D = 0`` gave dumps after m = 39, 59 and 79.
- ``event_counts``: 256, 300 and 512 events read 255, and events during a result stream held for
  10 ms went to the next dump.

Faulty copies
-------------

================================================== ======================
Fault planted                                      New run that fails
================================================== ======================
replace bit fixed at acceptance                    ``short_last_ms``
toggle reference follows the inverse during reset  ``reset_update_phase``
applying ``corr_som`` counted as m = 1             ``config_alignment``
second clear after ``rst_n``                       ``config_alignment``
zero dump length used literally                    ``ring_coding``
``ring_out`` one flip-flop late                    ``ring_coding``
default grid 254                                   ``ring_coding``
counters wrap                                      ``event_counts``
counts taken when the winner word is loaded        ``event_counts``
counts cleared by a configuration clear            ``event_counts``
counts kept through ``rst_n``                      ``event_counts``
================================================== ======================

The twelve earlier runs were also run on six such copies. They caught a replace bit fixed at
acceptance (``framing``, ``random``), a ``corr_som`` taken under the old configuration while a new
one waits, a zero dump length that wraps to 1024, live counts in the winner word and wrapping
counters. They all passed on the inverse toggle reference.

The second row is the reviewers' case S2. With that copy the engine ran with ``N = 1`` and ``D = 1``
after an update that reached the synchronizer's second stage on the last reset edge, at phases of
0 and +4.17 ns at both parities and -4.17 ns at odd parity. The RTL forces one copy after every
release instead, so it needed no change. The plan's text had described the failing scheme and was
corrected.

Nothing in the RTL, constraints or flow changed, so the layout of r10 and r11 stands. A first whole
sign-off with the five cases as runs of their own failed ``design`` at once (``bench/runs: 17 runs
(at most 12)``) and was stopped. Each case now runs as the second part of a related run (see
``doc/verification.rst``), and the whole sign-off ran again with the twelve runs (below).

Not checked
-----------

- The default-grid copy fails ``ring_coding`` through the scoreboard's 200-error stop before the
  run's own hand check is reached.
- Writing ``D = 0`` while ``D = 1`` is in force restarts the integration, since fields are compared
  as written. The specification states it, and no run exercises it.

Sign-off
--------

``make signoff`` ran on commit ``f44a0ae``. The flow's stages were unchanged and were not rerun.

::

   PASS  bench        16 of 16 items passed, 76 s
   PASS  coverage     4 of 4 items passed, 98 s
   PASS  gatesim      24 of 24 items passed, 280 s
   PASS  mutants      2 of 2 items passed, 436 s
   PASS  drc          3 of 3 items passed, 1447 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS altair_bse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === own-checks passed in 168 s

============================ =========== ===========
Figure                       r11         r12
============================ =========== ===========
bench runs                   12          12, five with a directed case
coverage, lines / branches   100% / 100% 100% / 100%
mutants, all / control       29/30, 20/20 29/30, 20/20
setup slack, slow            +0.499 ns   +0.499 ns
hold slack, fast             +0.059 ns   +0.059 ns
============================ =========== ===========

The mutant that survives is still ``u_config_sync.copied_after_reset`` stuck at 0. It only drops
the forced copy after ``rst_n`` when the shadow holds raw zero, whose meaning equals the engine's
reset values, so no port shows it and ``reset_update_phase`` does not kill it either.
