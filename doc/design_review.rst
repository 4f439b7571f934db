Design review
=============

The plan was reviewed against the specification before design work, in three parts: ordinary
operation, limits and mode changes, and budgets. Each finding below has its failing case, its
severity, the fix that the plan now carries, and the bench run (``+test=NAME``) or flow run that
covers it. Run records are under ``runs/``.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With 256 cells back to back, cell 255 of millisecond 7 reaches its E7 add while cell 0 of
       millisecond 8 is at E2. A closing select that moves on ``corr_som`` adds window 7's energy
       into field 8. With 2 cells this hits half the grid.
     - medium
     - Each cell carries its closing offset, discard bit and write-instead-of-add bit from
       its E0 to E7.
     - ``grid`` (2 and 256 cells across millisecond boundaries), ``workload``
   * - O2
     - ``LANES`` of 5 or 10 does not divide into four identical slices, and shared lanes would
       overwrite results without a result store.
     - medium
     - Only 20 lanes fit this floorplan. The first synthesis decides, and 20 is kept unless the
       count is far above 30,000.
     - run r01: 18,803 cells with 20 lanes
   * - O3
     - SRAM inputs need about 1.05 ns (slow) and 0.41 ns (fast) of hold against 0.12 to 0.3 ns of
       clock-to-output from registers that reload on the write edge.
     - medium
     - The macros are clocked slightly early, and about one delay cell is budgeted for each of the
       584 data and address pins, in the channel area.
     - runs r07 and r08: SRAMs clocked 0.4 ns early, 338 delay cells at the SRAM pins, hold at
       the fast corner +0.034 ns at sign-off
   * - O4
     - If the millisecond count starts at 0 and only short windows are discarded, offset 19's first
       window counts and it wins the first dump.
     - low
     - ``m = 0`` is the first millisecond after a clear, every closing with ``m < 20`` is
       discarded, and the first dump follows millisecond ``20(D+1) - 1``.
     - ``grid`` (first dump after a clear with ``D = 1``)
   * - O5
     - Offsets 3 and 11 both peaking at 9000 could give either winner.
     - low
     - Ties go to the lower offset, then to the lower cell.
     - ``ties``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - After two ring updates the toggle is back at 0. A compute reset alone resets the engine's
       reference to 0, sees no change, and runs on defaults while the ring holds another grid.
     - high
     - The toggle synchronizer is not reset by ``rst_n``, and the engine takes the shadow
       registers once after every release. A ring reset flips the toggle once after release, so
       the engine takes the defaults.
     - ``reset_compute`` and ``reset_ring`` (each reset alone after odd and even numbers of
       updates, in mid-traffic)
   * - L2
     - With a release synchronizer on ``ring_rst_n``, the first two ``ring_clk`` edges after release
       are lost, and ``D = 50`` loads as 12 or 200.
     - high
     - ``ring_rst_n`` is released on ``ring_clk`` outside the block, timed at the port like
       ``ring_in``, and has no release synchronizer.
     - ``reset_ring`` (a shift on the first ``ring_clk`` edge after release)
   * - L3
     - A short millisecond skips cell 99 in offset 7's closing millisecond after a dump, so its
       field keeps the last period's total and becomes a false peak.
     - medium
     - The input stage frames the stream: missing cells are processed with a zero correlation,
       extra ones are dropped, data before the first flag is dropped, and each event is counted.
     - ``framing`` (early and late ``corr_som``, extra cells, data before the first flag)
   * - L4
     - Moving from 256 cells to 16 with ``D = 1023``, cell 255 never arrives, so the dump and the
       new configuration never come.
     - medium
     - A configuration that the engine has taken comes into force at the next ``corr_som``,
       dropping the period, clearing both memories and restarting at ``m = 0``.
     - ``config`` (update mid-integration, during a scan and during the result stream)
   * - L5
     - A clamp on the 32-bit sum would be unreachable, since 256 x (2^24 - 1) is below 2^32.
     - low
     - The sum has no clamp, and the plan states the bound.
     - ``saturation_grid`` (every accumulator saturated, largest sum), too long for the sign-off's
       runs, which reach sums of about 2^25; ``make long-runs`` runs it in CI

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A 200 um channel gives each slice about 67% local density before the tree, repair and hold
       cells, while the band above the array is nearly empty.
     - medium
     - Each channel's height comes from its slice's synthesized area at no more than 55% local
       density after the tree and repair.
     - runs r02 (channel density 44 to 47%), r06 and r09 (global-route overflow 0)
   * - B2
     - At 0.37 mm2 of cells, a west hub plus two columns reaches past 0.8 of the width, where the
       keep-out caps the channels.
     - medium
     - The hub strip lies between the columns and the whole array stays west of the keep-out.
     - ``make check-floorplan`` in CI (array clear of the keep-out, utilization by the plan's
       definition)
   * - B3
     - Offset ``5p+2``'s two halves at opposite ends of the pair send its carry and peak compare
       across the channel twice.
     - low
     - Its high 8 bits are bits 63:56 of macro ``2p+1``, across the channel from bits 63:48 of
       macro ``2p``.
     - run r02 (neither path among the worst 400 endpoints) and r08 (the E7 add into ``A_DIN``
       is the worst setup path at +0.83 ns)

Second review
-------------

A second reading of the plan against the requirements found five more cases, all on framing, the
configuration and the result word. Each held for the plan as first written, which left the point
open or described a scheme that fails. In every case the RTL already behaved as the specification
now states, so the design was left alone. The fixes below are to the plan, the specification and
the model, and each case has a directed bench run. ``runs/r12_review_cases.rst`` records the runs on
the RTL and on faulty copies of it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``N = 4``, ``D = 1``: only three cells of m = 39 arrive, then the ``corr_som`` of m = 40,
       which is accepted at once. If its write-instead-of-add bit were fixed at acceptance, before
       the scan sets offset 0's flag, cell 0 would add its first window to the old total and the
       next dump would report two periods for it.
     - high
     - A cell's closing offset and flags are decided when the sequencer issues it, and nothing is
       issued while a dump waits, so the held cell sees the flags of the scan. The plan now says
       so.
     - ``short_last_ms`` (short by 1, 2 and 3 cells, ``D`` = 1 and 2)
   * - S2
     - A reference copy of the toggle that follows the inverse of the synchronizer output during
       ``rst_n`` ends the reset equal to it when an update reaches the second stage on the last
       reset edge. No copy follows, and the engine runs on its reset values while the ring holds
       another grid.
     - high
     - A bit set by ``rst_n`` forces one copy after release, and the reference follows the
       synchronizer output, so a flip still in flight causes a second copy. The RTL had this
       already; the plan's text described the failing scheme and is corrected.
     - ``reset_update_phase`` (update edges swept across the release, both toggle parities). The
       earlier runs all passed on a copy with the failing scheme.
   * - S3
     - The ``corr_som`` that brings a configuration into force could start m = 0 or, if taken as
       arriving before the clear, be dropped so that the next millisecond is m = 0. Every reported
       bit-edge offset moves by 1 ms between the two readings.
     - medium
     - The specification states that the correlation is held at the port until the clear ends and
       becomes cell 0 of m = 0, and that after ``rst_n`` the configuration applies at once without
       a second clear.
     - ``config_alignment`` (bit edges at m = 7, 27, 47 give offset 6, after an update and after
       ``rst_n``)
   * - S4
     - The ring's length, field coding, bit order and defaults were open, and ``D = 0`` makes a
       dump due after every millisecond, so ``corr_ready`` stays low and the ring cannot recover
       the engine.
     - medium
     - The ring register is 18 bits, ``N - 1`` in bits 7:0 and ``D`` in bits 17:8, bit 0 sent
       first, defaults ``N = 256`` and ``D = 1``. ``D = 0`` is taken as 1, so every loaded value is
       legal.
     - ``ring_coding`` (``D = 0``, grid values 0 and 255, the old contents on ``ring_out``, the
       defaults)
   * - S5
     - The winner word's error counts had no width, overflow rule or period. A wrapping count
       reads 512 missing cells as none, and live counters report events of the next period while
       the result words wait on ``res_ready``.
     - medium
     - Three 8-bit counts in bits 63:40 stop at 255. They are copied into the winner word and
       cleared when the scan starts, so events during a stalled stream go to the next dump.
     - ``event_counts`` (over 255 events, a stream held for several milliseconds, a configuration
       clear)

Checked and found sound: the four-slot schedule at 1, 2 and 256 cells, the 7-cycle bound, the
widths (see the plan), the SRAM read margin, the port budgets, pin counts per edge, scan shift at
20 MHz, and the throughput figure of exactly 4.0 cycles per cell.

Release 1.1
-----------

The change of release 1.1 was read against the specification in the same way before the ECO was
written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With ``D = 1`` in force, host software writes the default ``D = 0``. Release 1.0 compares the
       taken fields as written, so it clears both memories and restarts the integration, and up to
       40 ms of integration are lost although the dump length has not changed.
     - medium
     - A taken dump length of zero compares equal to one (``eco/rtl.patch``): the register that
       holds the last value taken keeps ``D = 0`` as 1. Any other change still restarts. Made as a
       functional ECO on release 1.0's routed database (run r16).
     - ``config`` (part ``dump_length_zero``: ``D = 0`` over ``D = 1``, ``D = 1`` over ``D = 0``, a
       ring reset to the defaults over ``D = 0``, and the restarts ``D = 0`` over ``D = 2`` and
       ``D = 3`` over ``D = 2``), ``make model-check``
   * - E2
     - Release 1.0's ``ties`` run writes ``D = 0`` over ``D = 1`` on the same grid and expects a
       clear. On the patched RTL it fails although the RTL follows the new rule.
     - low
     - The step also grows the grid from 4 to 5 cells, so it is still a clear, and the expected
       winner is unchanged.
     - ``ties``

Release 1.2
-----------

The plan for release 1.2 (per-macro enables, see the plan's Memory enables) was read against
release 1.1's RTL and ECO scripts before the ECO was written. The RTL changed after the freeze
because of run r17's power report.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The changed endpoints are the macros' ``A_MEN`` pins and the clock gates' enables, but the
       netlist comparison stopped on anything but a register's data input and the cone script
       traced only from ``D``. A widened script would name its first fanout buffer
       ``eco_fanout_0`` again, which release 1.1's database already holds.
     - high
     - The comparison lists clock-gate enables and ``A_MEN``, ``A_WEN`` and ``A_REN``; the cone
       script takes them as endpoints, and release 1.2's cells and nets are named ``p12_*`` in
       letters, digits and underscores. Release 1.1's path in the scripts is unchanged.
     - The 1.2 ECO log (16 changed points, run r19); release 1.1 rebuilt with the new scripts: its
       edits, cone summary, final DEF and database equal run r17's byte for byte
   * - P2
     - A cone copied from the synthesized netlist has no buffers, and a gate placed at the mean of
       three sequencer inputs and one ``A_MEN`` load lands far from its pin, with up to 110 fF of
       wire against the 0.595 ns transition that ``A_MEN`` allows. A later buffering step would
       break a cell goal set from the cones alone.
     - high
     - The gate that drives each ``A_MEN`` starts at its pin; leaves take the nearest net of their
       signal's buffer tree with room, far signals come over strong feed buffers, and new nets that
       the start places make long get a buffer at their driver. All these buffers are counted
       before the run and enter the goals; every other cell is locked while the new ones are
       placed.
     - 1.2 sign-off ``electrical``, ``slack`` and ``goals`` (run r20); each ``A_MEN`` driver lies
       within 34 um of its pin; picture ``doc/eco_1_2_cells.png``
   * - P3
     - A lockstep check that compares ``scan_out`` fails on a correct netlist, since the layout
       drives it from each chain's last flop and 960 of those flops hold stale words by design.
     - medium
     - The lockstep check compares every functional output and leaves out ``scan_out``.
     - ``make lockstep``, ``make lockstep-netlist`` on the final netlist (``scan_out`` differed in
       198,374 cycles, every other port in none), ``make lockstep-faults``
   * - P4
     - A power goal equal to the access-count estimate (about 50.9 mW) has no margin and misses
       the data pins' power, the ``A_WEN`` and ``A_REN`` charges on macros left off, the new cells
       and the typical corner's energies.
     - medium
     - ``scripts/power_estimate.py`` starts from release 1.1's per-instance power at the power
       check's corner, scales only the macros' clock-pin power by the new ``A_MEN`` duty and adds
       the new charges: 52.11 mW. The goal is 53.2 mW, 2% over it.
     - 1.2 sign-off ``goals`` (run r20)

Checked and found sound in the review and kept as stated: no stale word reaches a written word
for any lane, the split lane 2 included; the overlap of two milliseconds and the one-cell grid;
discarded windows occur only after a reset or restart that clears the memories; the clear and the
dump scan keep all eight macros; ``stage[1]`` and ``stage[7]`` mark the two accumulator accesses
while the offset and discard bits are held, so no register is needed; ``A_MEN`` setup and hold
with the macros clocked early. The locked bench's ``saturation`` run fails on the lane-2 fault and
its ``workload`` run on the next-cell fault; the lockstep check fails on both.

Release 1.3
-----------

The plan for release 1.3 (spare cells, see the plan's Spare cells) was read against release 1.2's
floorplan, ECO scripts, own checks and sign-off configuration before the spare stage was written.
The IDs start with C, since S1 to S5 above belong to the first review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Spare scan flops on no chain, with their scan enables tied, fail the floorplan and scan
       check (every ``sdf`` flop's scan enable from ``scan_en``, every scan flop on a chain) and
       the chain script behind the scan shift, so ``make signoff`` cannot pass.
     - high
     - The scan checks know spares by their prefix, leave out those whose inputs are all tied and
       count them, and fail on a prefixed flop that is wired. The spare check proves their ties.
     - ``make p13-check-layout`` and ``make p13-scan-shift`` (72 spare flops left out, run r25);
       ``make p13-check-spares-faults``; releases 1.0 to 1.2 read as before
   * - C2
     - Release 1.3's views in ``views/`` fail release 1.2's ``rebuilt`` check on every file, so
       release 1.2 no longer signs off from the same tree.
     - high
     - Release 1.2's configuration drops its ``[[rebuilt]]`` in the commit that copies release
       1.3's views, which release 1.3's configuration compares. Release 1.2's views stay at its
       commit.
     - ``make signoff`` in the release clone, all four configurations passing (run r25)
   * - C3
     - Every clock leaf near a spare flop already drives the fanout limit of 8, so a spare flop
       hung on it breaks the electrical check, and the frozen clock-tree comparison counts each
       added flop.
     - medium-high
     - Spare flops have their clocks tied low and their resets tied high; the frozen check excepts
       them by prefix with a reason, and each cluster holds a spare ``buf_8`` of the tree's master
       for a later fix.
     - 1.3 sign-off ``electrical`` and ``frozen`` (runs r23 and r25)
   * - C4
     - The existing ECO stage stops on a new pin without a net, and its placement pushes spares
       meant for the fences out to the channel mouths. Loosening it would also rebuild the two
       earlier ECOs.
     - medium
     - A stage of its own (``flow/spares.tcl``) puts each spare on a chosen fill site without a
       legalizer and adds fenced spares to their fence's group; ``flow/eco.tcl`` and
       ``flow/eco_place.tcl`` stay unchanged.
     - ``make p13-check-spares`` (places and fences); releases 1.1 and 1.2 rebuilt byte for byte
       (run r23)
   * - C5
     - The scan port buffers sit in a strip that the first plan barred for clusters, at least 188
       um from the nearest allowed area, so the spare check's 100 um reach fails on release 1.3's
       own layout.
     - medium
     - Clusters go to every bin of the grid that holds placed cells, at those cells' centroid and
       sized to them.
     - ``make p13-check-spares`` reach item: every standard cell within 96.5 um of a cluster
       (run r23)

Checked and found sound in the review and kept as stated: about 2 to 5% of the placed cells as
spares (it came to 8.8%, see the plan); release 1.1's cone sets the XOR share; the channels have
room at 44 to 47% placed density; lifted fill does not count as moved; unconnected spares need no
entry for equivalence; tie nets are not held to the fanout limit; the power goal from release
1.2's figure and the spares' leakage; the full deck ends in error on the two latch-up rules as in
run r14 (it did, run r26).

Release 1.4
-----------

The plan for release 1.4 (winner word bit 37 from the spares, see the plan's Metal-only fix) was
read against release 1.3's RTL, bench, scan stitching, spare list and sign-off configuration before
the RTL patch was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A flag set when the dump's last cell issues with the result stream busy reports a wait
       when the host takes the previous winner word within the 8 cycles that the pipeline needs
       to drain, or up to about 1,000 cycles when the last millisecond is zero-filled. The
       ``N + 32`` bound is no test of a wait either.
     - high
     - The flag is set in any cycle in which the dump waits, the pipeline is empty and the result
       stream is busy, copied at scan start and taken into the winner word. The specification
       states the rule in cycles at the ports (``doc/interface.rst``, Held scans).
     - Bench cases taking the previous winner word one cycle before and one cycle after the last
       cycle in which the scan is not held; the ``[[fault]]`` of the flag sampled when the dump
       becomes due (release 1.4 sign-off ``faults``)
   * - M2
     - The locked bench expects zeros in bits 39:37 of every winner word, and the ``config``,
       ``backpressure`` and random runs hold ``res_ready`` across a dump, so the bench, gate
       simulation and mutants fail on release 1.4.
     - high
     - ``eco/tb_1_4.patch`` makes the scoreboard predict bit 37 of every winner word by the rule
       and checks bits 39:38 for zero.
     - The bench on release 1.3's RTL (the new cases fail) and on release 1.4's RTL and final
       netlist (release 1.4 sign-off ``bench`` and ``gatesim``)
   * - M3
     - The chains with room (3, 5 and 7) lie 0.3 to 1.2 mm from the usable spare flops, and a leg
       of 0.75 mm on a functional output adds about 0.55 ns at the slow corner, more than the
       setup slack; a local splice breaks the balance of one flop.
     - medium
     - The flops splice into their local chains 0 and 1, and four flops move one chain on between
       chains that meet, so chains 0 to 7 stay within one flop. Every leg is stated in the plan
       with its length, load and shift timing before the run.
     - ``make p14-plan-timing``; ``make p14-check-layout`` and ``make p14-scan-shift`` (chains of
       414 and one of 413); 1.4 sign-off ``slack`` and ``electrical``
   * - M4
     - A pushed-aside allowance per placed cell comes to zero, since the fix places none, while
       its new wires run hundreds of micrometres.
     - medium
     - The allowance is release 1.3's 387 pushed nets per 24.9 mm of new wire, applied to the
       plan's new wire and written into the configuration before the run (``make p14-goals``).
     - 1.4 sign-off ``goals``: 41 nets rerouted against 72

Checked and found sound in the review and kept as stated: two registers are needed and enough;
bit 37 is the sum's bit 5 in offset words; neither register needs a reset, since ``dump_wait`` and
``scan_start`` are reset and each register is written before it is read (the flag is cleared in
every cycle in which no dump waits, so it is written from the first edge after ``rst_n``); a memory
clear while a stream is held gives 1; with ``D = 1``, ``N = 1`` and a ready host the bit stays 0;
the power change is microwatts. The fix needed no spare ``buf_8``: both flops joined clock leaves
with a free load.

133 MHz grade
-------------

The plan for the 133 MHz grade (release 1.4's function at 7.5 ns on the same outline and pins, see
the plan's 133 MHz grade) was read against the requirements, the timing budget and four-slot
schedule, release 1.4's RTL and sign-off figures, and the kit's SRAM and cell Liberty at the slow
and fast corners, before any RTL change. Each path class was worked at 7.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Moving the accumulator add one stage earlier puts it in front of a scan flop with about
       0.33 ns of setup instead of ``A_DIN``'s negative setup of about -0.7 ns, and onto the long
       leg from ``bse_energy``: slice 0's far lane stays about 0.6 ns short with a 0.75 ns advance.
     - high
     - The add stays between E6 and E7 straight into ``A_DIN``. A shortened carry chain was held
       ready for the case that the trial showed the class failing. It did not (+1.275 ns placed,
       +1.139 ns after the tree), so the RTL is release 1.4's.
     - Trial r30 (``sram_din``); grade sign-off ``slack`` (r32); bench ``saturation`` and
       ``workload`` and ``make g133-lockstep`` against release 1.4
   * - G2
     - An SRAM clock advance of 0.75 ns only breaks even on the SRAM read, and a single figure
       held at every corner fails at typical and fast, since the advance scales with the corner.
     - medium
     - The tree is asked for 0.9 ns, and the own clock report fails below 0.85 ns at the slow
       corner, measured from the latest SRAM clock pin to the read registers' mean arrival.
       Typical and fast are reported. Release 1.4's read had +1.097 ns at 8.333 ns, so the read
       was not the class at risk; the advance still costs the SRAM inputs one for one.
     - ``make g133-clock-report``: 0.984, 0.631 and 0.428 ns at slow, typical and fast (r32);
       grade sign-off ``slack``, SRAM read +0.334 ns (r32)
   * - G3
     - A clamp on the 32-bit noise sum costs most of the gain it is for and can never fire, since
       the largest sum is 0xFFFFFF00.
     - medium
     - No clamp. The carry-select sum was held ready and not applied, since the trial showed the
       noise sum at +0.939 ns placed and +0.799 ns after the tree.
     - Trial r30 (``dump_sum``); ``make g133-long-runs`` (every accumulator saturated); grade
       sign-off ``slack`` and ``make g133-lockstep``
   * - G4
     - At 7.5 ns the ``corr_`` inputs have 3.5 ns inside, so ``corr_valid`` keeps about +0.93 ns,
       and counting events from a registered copy of ``corr_valid`` loses an event when an extra
       word is dropped just before a ``corr_som``.
     - medium-low
     - ``bse_input`` stays as it is.
     - Trial r30 (``input_ports``, +1.237 ns placed); ``make g133-lockstep`` with the bench's
       extra and missing cell cases; grade sign-off ``slack`` (r32)

Checked and found sound in the review and kept as stated: the ``res_`` outputs and ``res_ready``;
the ``rst_n`` recovery; the ring crossing against its 7.5 ns bound; hold at the fast corner with
the larger advance; the accumulator write at E7 and every port cycle for cycle; power about 53 mW
before the new cells; IR drop; the outline and pins, with core height free above the columns for
taller channels.
