r33: release 2.0
================

Release 2.0 is commit ``74b2792``. The release run took a fresh clone of it, with the locked limits
reachable beside the clone, and ran ``make signoff`` and then the release bars of the grade's
configuration, each with its own output folder. It ran on a new machine, with no build results
carried over, while the full DRC deck of run r34 ran beside it.

make signoff
------------

``make signoff`` rebuilt release 1.0 from the frozen sources to GDS and views, the ECOs of releases
1.1 to 1.4 each on the one before, and the 133 MHz grade from synthesis to GDS and views, signed
each off with its own configuration and ran the own checks, in 226 minutes::

   SIGNOFF PASS altair_bse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS altair_bse_eco: 31 passed; not applicable: lock, rebuilt, levels
   9 passed, 0 failed                      (own checks on release 1.1)
   SIGNOFF PASS altair_bse_1_2: 32 passed; not applicable: rebuilt, levels
   12 passed, 0 failed                     (own checks on release 1.2)
   SIGNOFF PASS altair_bse_1_3: 32 passed; not applicable: rebuilt, levels
   11 passed, 0 failed                     (own checks on release 1.3)
   SIGNOFF PASS altair_bse_1_4: 33 passed; not applicable: levels
   15 passed, 0 failed                     (own checks on release 1.4)
   SIGNOFF PASS altair_bse_133: 32 passed; not applicable: levels, faults
   18 passed, 0 failed                     (own checks on the grade)
   11 passed, 0 failed

The locked limits were not yet reachable from the clone when the runs of releases 1.0 and 1.1
started, so their lock check did not apply there. Once they were, ``signoff run
signoff/altair_bse.toml --only lock`` and the same for ``altair_bse_eco.toml`` in the clone passed
(``PASS lock``, 3 and 2 items); every later run, the grade's among them, checked the lock itself.

The grade's own checks gave the figures of run r32 again: ``clk`` insertion 2.350 to 2.501 ns and
skew 0.151 ns at the slow corner; SRAM clock advance 0.984 ns slow, 0.631 ns typical and 0.428 ns
fast; the views within 0.005 ns of the flat layout; lockstep against release 1.4's RTL with nothing
masked, 0 mismatches on the grade's RTL and final netlist; the spare check and the proof of the
surviving mutant passed, and each planted fault failed.

The grade's final DEF, fill database, final netlist and spare list in the clone equal those that
the working tree built on the same machine byte for byte; the two GDS files differ only in their
time stamps (KLayout's layout comparison found the geometry equal). The grade's views built in the
working tree equal ``views_133/`` byte for byte, and the ``[[rebuilt]]`` checks of release 1.4
and of the grade passed on the views built in the clone.

Release bars
------------

``signoff run signoff/altair_bse_133.toml --release -j 8 --out build/signoff-release``, 30 minutes::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 3 of 12387 compare points rest on 20000 random cycles
           (u_energy.in_phase_square[12], u_energy.in_phase_square[13], u_energy.quadrature_square[12])
   PASS  mutants      2 of 2 items passed
           note: survivor 97 (control): ... u_result.active stuck at 0 in 'active || res_valid'
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   figures: power_mw=53.18 period_ns=7.5 setup_slack_ns=0.19898 hold_slack_ns=0.068625
   SIGNOFF PASS altair_bse_133: 32 passed; not applicable: levels, faults

Slack at each corner (``func``): setup +0.199, +1.883 and +2.444 ns, hold +0.246, +0.134 and
+0.069 ns at the slow, typical and fast corners; ``shift`` setup +6.472 ns at the slow corner.
IR drop 0.117%, DRC 0 markers with the main rules, LVS clean, workload power 53.18 mW against the
goal of 55.2 mW.

Nothing is pending. The rtl check's note means that three compare points of the squares rest on
random cycles there; the own equivalence check (``make g133-equivalence``) in the clone proved the
final netlist equal to the grade's sources (verdict EQUIVALENT, exit 0, with ``scan_en`` held at 0
and the SRAMs compared at their pins). The mutant survivor is the one that ``make proof-result-active``
proves equivalent. The kit's extra DRC rules ran apart (run r34).
