r08: first whole sign-off run
=============================

The sign-off command ran every check on the routed GDS of r07 (layout of commit ``06cf620``,
constraints and configuration of ``d7db043``), with the testbench as it stood while its new checks
were being written. It took 24 minutes on 12 threads, most of it in DRC.

::

   FAIL  bench        14 of 16 items passed, 36 s
   ERROR coverage     1 of 2 items passed, 39 s
   ERROR mutants      0 of 1 items passed, 44 s
   FAIL  gatesim      20 of 24 items passed, 219 s
   PASS  slack        42 of 42 items passed, 147 s
   PASS  clocks       16 of 16 items passed, 219 s
   PASS  rtl          7 of 7 items passed, 421 s
   PASS  routing      6 of 6 items passed, 644 s
   PASS  ir           2 of 2 items passed, 726 s
   PASS  lvs          10 of 10 items passed, 1182 s
   PASS  drc          3 of 3 items passed, 1436 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL altair_bse (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record

Every layout, timing and deck check passed. The figures of the run:

=============================== ======================================
Figure                          Value
=============================== ======================================
setup slack, worst              +0.832 ns (func, slow)
hold slack, worst               +0.034 ns (func, fast)
clock latency, skew             1.870 ns, 0.152 ns
port-register skew              0.052 ns
clock slew at typical           52.7 ps
power (workload)                76.3 mW, of which SRAMs 59.5 mW
static IR drop                  1.03 mV, 0.086% (limit 3%)
utilisation (whole core)        46.6%
synthesized cells               19,588
DRC, LVS                        0 markers, clean
=============================== ======================================

Cause and fix
-------------

The bench failed on two runs, and coverage, mutants and gate-level simulation failed with them,
since each needs every run to pass. The new ``reset_ring`` run holds a ring reset across a dump
after an odd number of updates. The ring cleared its update toggle at the assertion of
``ring_rst_n``, which the engine saw as an update, and the shadow had already returned to the
defaults, so the engine took them while the ring was still in reset and ran one millisecond ahead:

::

   ERROR t=554574000 cycle=66544: corr_ready high 4 cycles after the last cell of a dump, before its 4-cycle scan can end

Commits ``bb6040a`` and ``8c5d66c`` give the shadow no asynchronous reset, load the defaults on the
first ``ring_clk`` edge after the release, hold the shadow still while ``ring_rst_n`` is low, and
make a copy equal to the last one change nothing. The specification says so in its configuration
section. The bench then passed all its runs.

``record`` fails until a clean run is recorded with ``--record``. The ``size`` check's note reads
18,975 logic cells of the 60,000 planned, which is the limit listed in ``signoff/pending``.
