r32: sign-off of the 133 MHz grade
==================================

``signoff run signoff/altair_bse_133.toml -j 12 --record`` on the fifth layout of run r31 (working
tree at ``c8647a4``), with the grade's locked limits, its block file, release 1.4's final layout as
the frozen start and the views in ``views_133/``::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     4 of 4 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 97 (control): ... u_result.active stuck at 0 in 'active || res_valid', in the logic of u_result.result_busy
   PASS  slack        42 of 42 items passed
   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  goals        3 of 3 items passed
   figures: power_mw=53.18 period_ns=7.5 setup_slack_ns=0.19898 hold_slack_ns=0.068625
   SIGNOFF PASS altair_bse_133: 31 passed; not applicable: levels, faults, record

============================ ================= =================
Figure                       Release 1.4       Grade
============================ ================= =================
Clock period                 8.333 ns          7.5 ns
Setup slack, slow            +0.474 ns         +0.199 ns
Hold slack, fast             +0.059 ns         +0.069 ns
Synthesized cells            19,884            20,709
Cell area                    432,947 um2       444,670 um2
Workload power               47.90 mW          53.18 mW (goal 55.2)
Clock skew (sign-off)        0.104 ns          0.143 ns
IR drop                      0.060%            0.117%
Wire length                  1.565 m           1.674 m
============================ ================= =================

The worst setup path is the closing select of slice 3, ``u_sequencer.corr_i[2]`` to
``closing_partial[9]``, the class that failed by 0.139 ns on the third layout. The mutant that
survives is the one that ``make proof-result-active`` proves equivalent. The power estimate of
55.2 mW came out 2.0 mW high: the macros took 38.85 mW against 34.97 mW at 120 MHz (x1.111), and
the cells outside them 14.33 mW against the 14.96 mW allowed. The frozen check holds ports, pins,
pin order and outline equal to release 1.4's final layout.

Not run here: the kit's extra DRC rules and density, which a design of this size leaves out, and
the full deck (``make drc-full``) on the grade.

Own checks
----------

``make g133-own-checks`` on the same layout: 18 passed, 0 failed.

- Floorplan and scan: utilization as placed 49.94% of the core less the keep-out; chains of 414
  (seven), 413 and 38 flops; the abstract and the GDS clear of the keep-out and TopMetal2.
- Clock report: ``clk`` insertion 2.350 to 2.501 ns at the slow corner, skew 0.151 ns; SRAM clock
  advance 0.984 ns slow, 0.631 ns typical, 0.428 ns fast, against a floor of 0.85 ns at slow.
- Views: 58 port comparisons, the models from 0.011 ns worse to equal with the flat layout.
- The flow's own vectorless IR drop: 0.482% on VDD, 0.332% on VSS.
- Lockstep against release 1.4's RTL, nothing masked: 0 mismatches on the grade's RTL and on its
  final netlist; the planted accumulator fault fails.
- Spare check: every cell within 96.7 um of a placed cluster; the planted faults fail.
- ``bench-133`` and its fault, the proof of the mutant and its two faults, four-state reset, long
  runs, scan shift and equivalence of the final netlist to the grade's sources.
