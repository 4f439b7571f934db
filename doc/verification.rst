Verification
============

The engine is verified against ``doc/interface.rst`` by a self-checking top-level testbench
(``tb/altair_bse_tb.sv``) and the bit-exact reference model (``model/altair_bse_model.py``). The
bench was written from the specification, not from the RTL. The sign-off command runs it on the RTL,
on the synthesized and final netlists, for coverage and for mutants. Two benches of our own cover
what it does not: a four-state reset check and a shift through every scan chain.

Bench runs
----------

========================== ==========================================================================
Run                        What it covers
========================== ==========================================================================
``workload``               256-cell grid back to back over four dumps, word for word against the
                           model's vectors in ``tests/cases``, and the throughput figure
``reset_compute``          ``rst_n`` alone in mid-traffic after odd and even numbers of ring updates,
                           with a correlation offered in the first cycle after release
``reset_ring``             ``ring_rst_n`` alone, both parities, held across a dump, and a shift and an
                           update on the first ``ring_clk`` edge after release
``grid``                   grids of 1, 2, 3 and 256 cells, a sweep of ``N`` at full rate, millisecond
                           boundaries back to back, the first dump after a clear
``framing``                early and late ``corr_som``, extra cells, data before the first flag, the
                           event counters up to saturation
``backpressure``           ``res_ready`` low for long random stretches
``config``                 updates mid-integration, during a scan, during the result stream and during
                           a clear
``ties``                   equal peaks across offsets and across cells
``saturation``             accumulators at and just below saturation (``D`` = 327 and 328)
``random`` (3 seeds)       random traffic, framing faults, updates and both resets
``short_last_ms``          the last millisecond of a period short by 1 to 3 cells, its ``corr_som``
                           accepted at once, and the next period's first window replacing the old total
``reset_update_phase``     a ring update swept across the ``rst_n`` release in half-cycle steps, both
                           toggle parities, the last value written in force afterwards
``config_alignment``       bit edges at m = 7, 27, 47 counted from the applying ``corr_som`` give
                           offset 6, after an update and after ``rst_n`` (no second clear)
``ring_coding``            ``D = 0`` taken as 1, grid values 0 and 255, the old contents on
                           ``ring_out`` bit 0 first through a modelled second ring, the defaults
``event_counts``           counters stopping at 255, events during a held result stream reported with
                           the next dump, a configuration clear and ``rst_n``
========================== ==========================================================================

Every run ends in ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. The last five rows are
directed cases for the second review (see ``doc/design_review.rst``). The sign-off command takes at
most twelve runs, so each of them also runs as the second part of a related run: ``grid`` goes on
with ``short_last_ms``, ``reset_compute`` with ``reset_update_phase``, ``config`` with
``config_alignment``, ``reset_ring`` with ``ring_coding`` and ``framing`` with ``event_counts``.
Each still runs alone by its name. The twelve sign-off runs take about 6.5 s together in Verilator.
All pass on the frozen RTL, and the workload gives 4.0 cycles per cell. Release 1.1 adds two parts
(below).

The directed cases check hand-derived values as well as the bench's scoreboard, and each was seen
to fail on a copy of the RTL with the fault it targets (run r12). The earlier runs all passed on the
copy whose toggle reference follows the inverse of the synchronizer during reset, which only
``reset_update_phase`` catches.

``make model-check`` runs the reference model's closed-form cases, including the same five points,
in CI.

Release 1.1
-----------

Release 1.1 compares a taken dump length of zero as one. Its bench is the frozen bench with
``eco/tb.patch`` applied, which ``make`` does in a copy under ``build/eco/src`` together with the RTL
patch. The patched bench's own reference compares ``D = 0`` as ``D = 1``, and two parts are added
inside existing runs, so there are still twelve:

========================== ==========================================================================
Part (run)                 What it covers
========================== ==========================================================================
``dump_length_zero``       ``D = 0`` over ``D = 2`` and ``D = 3`` over ``D = 2`` restart (``corr_ready``
(``config``)               low while the update waits, the ``corr_som`` taken after a clear of 512
                           cycles or more, the next dump at m = 39 or 79, words of the new period
                           only); ``D = 0`` over ``D = 1``, ``D = 1`` over ``D = 0`` and a ring reset to
                           the defaults over ``N = 256, D = 0`` change nothing (``corr_ready`` high,
                           the ``corr_som`` taken at once, dumps after m = 39 and 59 on schedule, each
                           word derived by hand)
``noise_sum``              twelve saturated cells with ``D`` = 328, so every offset's noise sum is
(``saturation``)           ``0x0BFFFFF4``, the only sum in the sign-off's runs with bits 26 and 27 set
========================== ==========================================================================

The ``ties`` run wrote ``D = 0`` over ``D = 1`` on the same grid and expected a clear; its step now
also grows the grid from 4 to 5 cells, so it is still a clear. ``make model-check`` has the three
cases of the change in closed form.

The patched bench fails on release 1.0's RTL: in the ``config`` run, ``D = 0`` over ``D = 1`` sees
``corr_ready`` low right after the update, two dumps where three are due at m = 39, and its
``corr_som`` waiting 516 cycles, and ``D = 1`` over ``D = 0`` fails the same way. The restarts pass on
both. The ECO's sign-off plants this as a fault (``eco/faults/release_1_0_rtl.patch``), so every
whole run of it shows the failure again.

Release 1.2
-----------

Release 1.2 enables each macro only for the accesses that need it and changes nothing at the
ports, so its bench is release 1.1's, locked with ``tb/``, ``eco/tb.patch`` and ``tests/cases/``,
with no patch of its own. The locked bench passes on the patched RTL in all twelve runs and fails
on both faults planted in ``eco/rtl_1_2.patch``: lane 2 enabling only its low macro fails its
``saturation`` run, and write enables decoded from the next cell's offset fail its ``workload`` run.
Both are ``[[fault]]`` entries of ``signoff/altair_bse_1_2.toml``.

What the locked bench cannot see is which macros an access enables, so a lockstep check of our own
(``verif/lockstep_tb.sv``) runs release 1.1's RTL, with its modules renamed, beside release 1.2's
RTL or final netlist on one stimulus:

========================== ==========================================================================
Scenario                   What it covers
========================== ==========================================================================
``workload``               the workload vectors as the bench drives them: 25,600 cells, 4 dumps
``random_grids``           six grids (1 and 2 cells among them) with random ``D``, input stalls,
                           short milliseconds, extra cells and a slow receiver; one grid puts a
                           strong signal on a lane-2 offset
``restart``                two new configurations over the ring, one in mid-integration and one
                           while a dump's words are held back
``result_stall``           ``res_ready`` held low until the next scan must wait
``reset_mid_run``          ``rst_n`` with cells in the pipeline, and again during a waiting stream
========================== ==========================================================================

Every output but ``scan_out`` is compared in every cycle (the layout drives ``scan_out`` from each
chain's last flop, which toggles in functional mode while the RTL ties it low). The words of all
eight macros are compared at every dump and at the end of each scenario, and each macro's enables
in each cell are counted against the count that release 1.1's cell descriptors give: 2 for the
partial accesses, 2 more where the cell's closing offset lies in that macro and the window is not
discarded. A scenario that compares nothing fails.

- ``make lockstep`` (RTL against RTL, CI and own checks): 41,355 cells, 0 mismatches, 17.79 macro
  accesses per cell against 32.0 (17.92 on the workload alone, whose 471,040 accesses are 237,568
  reads and 233,472 writes as planned), about 6 s. Seeds 2 to 9 pass too.
- ``make lockstep-netlist`` (the ECO's final netlist, cells from Liberty without delays, own
  checks): 0 mismatches, 17.79 accesses per cell; ``scan_out`` differed from the RTL's in 198,374
  cycles, which is why it is left out.
- ``make lockstep-faults``: the lane-2 fault fails 6,194 enable counts, 1 memory word and 165 port
  cycles; the next-cell fault fails 407 enable counts, 170 memory words and 79,419 port cycles. In
  the workload alone the lane-2 fault shows only in the enable counts, since no accumulator there
  outgrows 16 bits.
- The sign-off's mutant draw on release 1.2 leaves one survivor, which the bars allow:
  ``read_accumulator`` stuck at 0 in slice 2's high-macro enable, which enables that macro for
  accumulator reads it does not need. No port or word shows it, so the locked bench cannot catch
  it; the lockstep check does, in the first cell of the workload, with the mutant applied by hand
  to a copy of the patched RTL. The sign-off does not count the lockstep check among its benches.

Release 1.3
-----------

Release 1.3 adds spare cells with release 1.2's sources, so its function is release 1.2's and the
checks of the sources (the bench, coverage and mutants, ``xcheck``, the long runs and the lockstep
check on the RTL) are release 1.2's. What changes is the netlist and the layout, and these ran on
them (run r23):

- Sign-off's ``equiv`` (against release 1.2's synthesized netlist) and ``rtl`` (against its patched
  sources), and our own equivalence check of the final netlist against the patched RTL, pass with
  the 72 spare flops and 1480 spare gates in the netlist. Sign-off's bench and gate-level runs on
  the final netlist pass as for release 1.2.
- ``make p13-lockstep-netlist``: release 1.1's RTL beside release 1.3's final netlist, 0 mismatches,
  17.92 accesses per cell on the workload as in release 1.2.
- ``make p13-scan-shift``: every chain returns its pattern after its length, as in release 1.2; the
  chain tracer leaves out the 72 spare flops and counts them. A flop with the spare prefix that is
  wired to anything but ties is an error there and in the layout check.
- ``make p13-check-spares``: every planned spare and tie at its master near its cluster's centre,
  fenced clusters inside their fence and in its group, no overlap with a cell, macro, corridor or
  the keep-out, every input on a tie net of its own cluster with the planned polarity and at most 8
  loads, every output open, and every standard cell within 100 um of a cluster (96.5 um at most).
  ``make p13-check-spares-faults`` plants four faults in copies of the final DEF, and the check
  fails on each with its own miss: a floating input, a spare output on a signal net, a spare flop's
  D on a signal net and a spare in a corridor.
- ``make spare-adequacy``: release 1.1's cone and slice 0's cone of release 1.2, mapped onto the
  spare masters alone and proved equal to the cut-out cones, bind to free spares of the layout
  (``doc/plan.rst``, Spare cells). It fails on a spare list without the XOR spares near release
  1.1's cone.


- Coverage: 100% of lines (419) and of branches (151). One exclusion is listed in
  ``signoff/altair_bse.toml``: the ``scan_mode`` arm of the reset bypass, which the bench holds low
  and the scan shift simulation runs.
- Mutants, release 1.0: 29 of 30 over all modules and 20 of 20 in control logic. The survivor,
  ``u_config_sync.copied_after_reset`` stuck at 0, only drops the forced copy after ``rst_n`` when
  the shadow holds raw zero, whose meaning (``N = 1``, ``D = 1``) equals the engine's reset values.
  No port shows it, and the prover did not decide it in time.
- Release 1.1, on the patched RTL and bench (run r16): coverage 100% of lines (419) and of branches
  (151), mutants 30 of 30 and 20 of 20. The prover now shows that ``copied_after_reset`` stuck at 0
  changes no output, so it is replaced in the draw. The draw's new survivor, bit 27 of offset 2's
  noise sum stuck at 0, is what the ``noise_sum`` part catches. A second draw (``--seed 2``, not part
  of the sign-off) caught 27 of 30 and 19 of 20; its survivors are listed below.
- Release 1.2, on the patched RTL and the locked bench (run r20): coverage 100% of lines and of
  branches, with the same exclusion; mutants 30 of 30 and 19 of 20, the survivor above. Seven
  drawn mutants were set aside by the command's rule, since they change only a RAM's idle pins or
  unused reads, and redrawn.
- ``make xcheck``: no control output is unknown after reset, with the ring released first and with
  ``rst_n`` released first. It was seen to fail on a copy of the RTL without the reset of
  ``res_last`` and on one whose memory clear skipped the accumulator rows.
- ``make long-runs``: ``saturation_grid`` passes on the RTL in about 2.5 minutes, with every offset
  word's sum at ``0xFFFFFF00``. It was seen to fail on a copy of the RTL whose noise sums keep only
  26 bits.
- ``make scan-shift``: each of the nine chains of the final netlist returns a 256-bit pattern after
  exactly its length, found from the netlist. It was seen to fail on netlist copies with a cut link,
  a scan enable tied low, a bypassed flop and a wrong length.

Release 1.4
-----------

Release 1.4 changes the RTL (``eco/rtl_1_4.patch``) and the bench (``eco/tb_1_4.patch``), which was
written from the specification's rule (``doc/interface.rst``, Held scans) without reading the RTL
patch. The scoreboard works out the processing cycle of every kept cell, zero-filled ones included,
and the cycle in which each winner word is taken, predicts bit 37 of every winner word and checks
bits 39:38 for zero. A new part, ``held_scans``, runs inside ``backpressure``: a ready host; the
previous winner word taken in ``P + 7`` and ``P + 8`` (0) and in ``P + 9`` and ``P + 10`` (1); a
stream held over three dump periods, then ``P + 8``; zero-filled last milliseconds; last cells
offered 6 or 7 cycles late; a winner word held across a configuration clear; ``rst_n`` while a scan
waits; and a one-cell grid. The reference model gives the bit from the same two cycles, with closed
cases in ``make model-check`` (68 pass).

- On release 1.3's sources with the new bench, ``backpressure`` fails with 21 errors (every case that
  should read 1 reads 0, for example ``previous winner word taken in P + 9: bit 37 of the winner word
  of dump 3 is 0, 1 expected``) and ``config`` with 1 (its stream held across the next dump); the
  other ten runs pass. On release 1.4's sources all twelve runs pass; ``backpressure`` sees 14 winner
  words with the bit set and ``config`` one.
- The planted fault ``eco/faults/waited_at_due.patch`` (the flag sampled when the dump becomes due,
  review finding M1) fails ``backpressure`` with 13 errors, such as ``previous winner word taken in
  P + 7: ... is 1, 0 expected``; it is a ``[[fault]]`` of release 1.4's sign-off.
- Sign-off's bench, coverage and mutants on release 1.4 (run r27): all runs pass, 100% of lines and
  branches with the same exclusion, mutants 30 of 30 and 19 of 20. The survivor is
  ``u_result.active`` stuck at 0 in ``result_busy``, which releases 1.0 to 1.3 proved equivalent and
  whose proof no longer finished. Read from the RTL it is still invisible: ``active`` without
  ``res_valid`` happens only in the cycle after ``scan_done``, when ``dump_wait`` has just fallen,
  and both readers of ``result_busy`` are gated by ``dump_wait``. No test was added, since none can
  show it; this rests on reading, not on a proof.
- The gate-level runs of the bench on the synthesized and the final netlist pass (sign-off's
  ``gatesim``, run r27).
- ``make p14-lockstep`` and ``make p14-lockstep-netlist``: release 1.3's RTL beside release 1.4's RTL
  and final netlist, every functional output in every cycle with bit 37 of winner words left out: 0
  mismatches, and bit 37 differed in 1 of 19 winner words (``result_stall``). The check fails when it
  sees no differing word, and ``make p14-lockstep-unmasked``, which compares the bit too, must fail on
  it alone (873 port cycles).
- ``make p14-scan-shift``: chains 0 to 6 return their pattern after 414 shifts, chain 7 after 413 and
  chain 8 after 38, through the two used spare flops and the four moved ones. The chain tracer and
  the layout check count a wired spare flop as a scan flop only when its chain reaches it, its scan
  enable comes from ``scan_en`` and its clock from a clock port; they fail on copies with a used
  spare flop off its chain, with its scan enable tied and with its clock tied.
- ``make p14-check-spares``: 9 spares used as the plan says, reset still tied on the flops, 1543
  spares still tied and open. ``make p14-check-spares-faults`` plants release 1.3's four faults and
  five new ones (a used input left on its tie, a free spare wired, a used flop's reset moved, a plan
  that misses a wired spare, a plan that binds a tied one), and the check fails on each.
- ``make p14-equivalence`` and sign-off's ``equiv`` and ``rtl``: the final netlist, with the two spare
  flops in place of ``u_sequencer.scan_held`` and ``u_result.waited``, equals release 1.4's sources.
  ``make p14-xcheck`` and ``make p14-long-runs`` pass on them.

133 MHz grade
-------------

The grade's RTL is release 1.4's, so its bench is release 1.4's locked bench with
``grade/tb_133.patch``, which only adds checks and was written from the specification without
reading the RTL. It adds two parts, since sign-off takes at most twelve runs:

========================== ===================================================================
Part (run)                 What it covers
========================== ===================================================================
``held_correlation``       A ``corr_som`` held through a zero-filled dump's scan, processed one
(``backpressure``)         cycle before that dump's first word (``doc/interface.rst``, Held
                           scans), after the first dump since ``rst_n``, a ready host, and
                           winner words taken one and 40 cycles late; each followed by a dump
                           whose bit 37 rests on that cycle, with the previous winner word taken
                           in ``P + 8`` and ``P + 9``. Three cells, then two after ``rst_n``;
                           14 held correlations, each checked
``random_held``            After each random run: about half the winner words held until the
(``random``)               next dump's last cell is processed, then taken 5 to 12 cycles later,
                           or up to 300 one time in four. It fails unless it saw bit 37 set and
                           a clear bit 37 after a late take
========================== ===================================================================

In every run the scoreboard now predicts the processing cycle of a held correlation, where it
accepted either value of bit 37 before, and checks that the held dump's first word follows it by
one cycle with ``corr_ready`` rising then, unless a new configuration waits for its ``corr_som``.

- On release 1.4's RTL (``make bench-133``, at 7.5 ns, and sign-off's Verilator build at 8.333 ns)
  all twelve runs pass. Bit 37 is set in 20 winner words of ``backpressure``, 1 of ``config`` and
  29, 17 and 35 of the random runs (seeds 1, 2 and 19). ``held_correlation`` checks 14 dumps, 7
  with the bit set. The twelve runs take 12.9 s in Verilator.
- ``make bench-133-fault``: the planted fault ``eco/faults/waited_at_due.patch`` fails
  ``backpressure`` (24 errors, 10 of them in ``held_correlation``) and each random run in its
  ``random_held`` part alone. The rule off by one cycle (``+ 15`` for ``+ 14``, ``+ 5`` for
  ``+ 6``) fails ``held_correlation`` with 9 and 16 errors, and the old tolerance put back fails it
  with "the last cell of dump 1 has no single processing cycle".
- ``make proof-result-active``: the mutant that holds ``u_result.active`` at 0 in ``result_busy``
  is proved equivalent to release 1.4 at every output by k-induction (depth 8, about 2 s). Both
  copies are cut at the slices, the energy stage and the ring, whose outputs the two copies share
  and whose inputs are compared with every port and register. The invariant, proved in the same
  run, is that the copies are equal and that release 1.4 is never ``active`` without
  ``res_valid`` while a dump waits on an empty pipeline. ``make proof-result-active-fault`` plants
  two faults that change a port (``res_valid`` reset to 1, ``corr_ready`` rising during a clear),
  and each fails with a counterexample.
- ``make g133-lockstep`` and ``make g133-lockstep-netlist``: release 1.4's RTL beside the grade's
  RTL and final netlist, with nothing masked, 0 mismatches. ``make g133-lockstep-fault`` (an
  accumulator restarting from 1 after a scan) fails with port and memory mismatches.

Releases 1.5 and 2.1
--------------------

Releases 1.5 and 2.1 share one RTL change (``eco/rtl_1_5.patch``: the ring's update toggle without
an asynchronous reset, cleared on ``ring_clk`` while ``ring_rst_n`` is low) and one bench change
(``eco/tb_1_5.patch``), written from the specification without reading the RTL patch. It adds a
third part to ``reset_ring``, since sign-off takes at most twelve runs; it also runs alone.

========================== ===================================================================
Part (run)                 What it covers
========================== ===================================================================
``ring_reset_update``      ``ring_rst_n`` asserted 0.5 ns to 0.3 ns short of one ``clk`` period
(``reset_ring``)           after a ``ring_clk`` edge with ``ring_update`` high, at five delays,
                           after two and after three updates since the ring's release, with no
                           ``clk`` edge and with one between: 20 cases, each after an ``rst_n``
                           pulse and in traffic. The update (``N`` from 1 to 2) must be taken:
                           the next ``corr_som`` waits 512 to 600 cycles for the clear and
                           becomes cell 0 of ``m = 0`` under ``N = 2``; the dump after ``m = 39``
                           is checked word by word; after the ring's release the defaults are
                           taken with a clear. One ``ring_clk`` high phase is stretched by less
                           than a ``clk`` period to place the edges, and the bench checks that
                           the placement held
========================== ===================================================================

- On release 1.4's and release 2.0's sources ``reset_ring`` fails (130 errors, at 8.333 and 7.5 ns):
  the five cases with three updates and no ``clk`` edge between fail, the next ``corr_som`` taken one
  cycle after its offer; the other 15 pass. With ``eco/rtl_1_5.patch`` all 20 pass at both periods,
  and every other run passes.
- ``make p15-ring-reset-before`` and ``make g21-ring-reset-before``: the case alone on release 1.4's
  and release 2.0's final netlists fails in the same five cases; ``make p15-ring-reset`` and ``make
  g21-ring-reset`` pass on the fixed final netlists, as does sign-off's ``gatesim`` (run r35).
- The planted fault ``eco/faults/toggle_async_clear.patch`` (the old asynchronous clear put back)
  fails ``reset_ring``; it is a ``[[fault]]`` of both sign-offs.
- Sign-off's bench, coverage and mutants on the new sources (run r35): all runs pass, 100% of lines
  and branches with the same exclusion, mutants 30 of 30 and 19 of 20. The draw moved with the
  changed file; its survivor is ``read_accumulator`` stuck at 0 in the high macro's enable of
  ``bse_slice``, which enables the high macro for accumulator reads of cells that close in lanes 0
  and 1. It changes no port and no memory word. ``make p15-lockstep-mutant`` plants it in release
  1.5's RTL, and the lockstep check, which counts each cell's enables against the plan's table,
  fails with 147,058 enable mismatches and no port or memory mismatch.
- ``make p15-lockstep-netlist`` and ``make g21-lockstep-netlist``: release 1.4's RTL beside each
  fixed final netlist, nothing masked, 0 mismatches. The lockstep bench resets the ring only at
  start-up, with ``rst_n``.
- ``make p15-xcheck`` and ``make g21-xcheck``: no unknown output after either reset released first.
  The toggle is unknown until ``ring_clk`` has had an edge in the ring reset, which the check gives.
- ``make p15-check-spares`` (against release 1.4's and 1.5's plans together) and ``make
  g21-check-spares`` pass; their planted faults each fail (nine on release 1.5, eight on release 2.1,
  whose plan uses no spare flop).

Weaknesses
----------

- The largest noise sum, every accumulator of a 256-cell grid saturated, is only in the run
  ``saturation_grid`` (about 6.7 million cycles), which is too long for the sign-off's runs. In
  release 1.0 those reach sums of about 2^25, so a fault in sum bits 26 to 31 passes the sign-off's
  bench, gate-level and mutant checks; release 1.1's ``noise_sum`` reaches bits 26 and 27, and bits
  28 to 31 stay open. ``make long-runs`` runs it on the RTL alone, in CI and among the own checks.
- The second mutant draw of release 1.1 (``--seed 2``) leaves four survivors that no better test
  answers: ``u_config_sync.taken_grid_last`` without its reset, the first stage of the reset
  synchronizer stuck at 1 (see the next point), the first stage of the configuration toggle's
  synchronizer inverted, and ``u_config_sync.copied`` inverted. Reading the RTL suggests why none
  shows at the ports, though no proof or run shows it: the engine takes the shadow in the first
  cycle after every ``rst_n``, so the reset value of ``taken_grid_last`` is never used; an inverted
  first stage inverts the synchronized toggle, whose every change is still a change; and an
  inverted ``copied`` takes a new configuration one ``clk`` cycle later, within the 10 cycles that
  the specification allows.
- The cases of release 1.1 check dumps to the millisecond and the first word's deadline, not the
  scan's exact cycle. The check that nothing was cleared reads ``corr_ready`` high while the engine
  is idle with nothing pending, which the specification implies but does not state.
- The release latency of ``rst_n`` is checked only against the window of 512 to 600 cycles, so a
  one-stage reset synchronizer would pass.
- The bench keeps ``corr_som`` out of the ten cycles after the ``ring_clk`` edge that tells the
  engine of an update, so a ``corr_som`` on the very cycle of a copy is not exercised.
- Random runs follow different paths in Verilator and in the four-state simulator, because the
  clocks' phases round differently.
- The four-state check uses one seed, and an ``if`` on an unknown condition takes its ``else``
  branch in the simulator, so an unknown enable can hide.
- Scan capture, a reset through the bypass with ``rst_n`` low, shift with cell delays and the SRAMs
  are not simulated. Shift timing is sign-off's ``shift`` mode.
- Nine spare cells are in use in release 1.4 and run in the gate-level bench and the lockstep check
  on the final netlist; the other spares are not simulated. The spare check reads the layout's
  connections, not the cells' behaviour, and the adequacy analysis ignores drive strength, timing
  and the buffers a long new net would need.
- Release 1.4's bench sets bit 37 mostly in ``backpressure`` and ``config``. In sign-off's
  Verilator build its random runs set it 2, 4 and 3 times (seeds 1, 2 and 19), not never as first
  written here, and the lockstep check sees one such word in 19. The grade's bench adds
  ``random_held``, which sets it 17 to 35 times in each random run.
- In some ``random_held`` parts no ``corr_som`` is held through a scan (none in seed 1 at 8.333 ns),
  so the directed ``held_correlation`` part carries that case.
- The lockstep scenarios never reach the noise sum's 24-bit carry. It is reached only by
  ``saturation`` and ``make long-runs``.
- The proof of the ``u_result.active`` mutant is two-state, on RTL, and treats the slices, the
  energy stage and the ring through their inputs alone.
- The ring reset case runs with zero delays: its windows are placed at the ports, and the clock
  trees' insertion would shift them. It tries one change of grid after two and three updates, holds
  the ring reset for about 900 cycles rather than 600, and holds ``corr_som`` back for 25 to 30
  cycles around the update edge, as the bench's rule for updates requires.
- An assertion of ``ring_rst_n`` inside a ``ring_clk`` edge's setup window is not simulated.

