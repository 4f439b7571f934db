Altair-BSE plan
===============

Altair-BSE finds the data-bit edge and the strongest search cell of a weak GPS L1 C/A signal. A
correlator bank outside the block streams one 1 ms complex correlation for each of up to 256
search cells. For every cell we keep twenty 20 ms coherent partial sums, one for each possible
bit-edge offset, square each window as it closes and add its energy to a 24-bit noncoherent
accumulator. At each dump we scan the accumulators, report the peak cell and the noise floor of
every offset, and name the winning offset and cell.

The method is the maximum-likelihood bit synchronization of *GNSS Receivers for Weak Signals*
(Ziedan), Section 1.8, with the twenty parallel bit-edge accumulations of its Section 3.2.2. The
data-bit sign hypotheses of that section are out of scope. *GNSS Receiver Implementation on a
DSP* (Humphreys et al.), in its section on tracking and calculation of observables, describes
the histogram method of bit synchronization that this engine replaces at weak signal levels.

The block is one flat hard macro in IHP SG13G2, signed off at 120 MHz at the slow corner
(1.08 V, 125 C) with 5% OCV. The top module and the sign-off level are both ``altair_bse``.
Everything seen at the ports is specified in ``doc/interface.rst``. This note covers the
structure, the schedule, the clocks and the physical plan, and derives their sizes and margins.

Units
-----

======================= ===================================================================
Module                  Job
======================= ===================================================================
``altair_bse``          top, wiring only
``bse_input``           input register, cell and millisecond counters, framing, ``corr_ready``
``bse_sequencer``       four-slot schedule, SRAM address and controls, memory clear, dump start
``bse_slice`` (4)       one macro pair: read registers, 5 partial lanes, closing select,
                        5 accumulator lanes, 5 dump lanes
``bse_energy``          joins the closing partial, squares I and Q, drops 4 LSBs
``bse_result``          winner search and the 21-word result stream
``bse_ring``            shift register, shadow configuration, update toggle, ``ring_out``
``bse_config_sync``     configuration crossing into ``clk``
``bse_sram``            one ``RM_IHPSG13_1P_512x64_c2_bm_bist``, BIST inputs tied off
``bse_clock_gate``      ``sg13g2_slgcp_1``, test enable on ``scan_mode``
``bse_sync``            two-stage synchronizer
``bse_reset_sync``      asynchronous assert, synchronous release, bypassed in scan mode
======================= ===================================================================

Widths
------

We keep every value exact and derive each width from the input range.

- A correlation component lies in -32 to 31. A window sums at most 20 of them, so a partial lies
  in -640 to 620 and fits 11 bits two's complement with room to spare.
- The closing energy is at most 2 x 640^2 = 819,200, a 20-bit value. After the 4 LSBs are
  dropped it is at most 51,200, so the energy path is 16 bits wide.
- An accumulator saturates at 2^24 - 1. At full scale this takes 328 windows of one offset, about
  6.6 s of signal at 50 bps.
- The noise sum adds at most 256 accumulators, 256 x (2^24 - 1) = 4,294,967,040, which is below
  2^32. The 32-bit sum therefore has no clamp.

Memory rows
-----------

Eight single-port 512 x 64 macros are read and written together as one 512-bit row. Address bit 8
selects the row kind (0 partial, 1 accumulator) and bits 7 to 0 the cell. Twenty offsets of 24
bits need 480 of the 512 bits.

Macros ``2p`` and ``2p+1`` form slice ``p`` and hold offsets ``5p`` to ``5p+4`` in both row kinds:

============== ================ ================ ======================
Macro          Bits 23:0        Bits 47:24       Bits 63:48
============== ================ ================ ======================
``2p``         offset ``5p``    offset ``5p+1``  offset ``5p+2``, bits 15:0
``2p+1``       offset ``5p+3``  offset ``5p+4``  bits 63:56 hold offset ``5p+2``, bits 23:16;
                                                 bits 55:48 are written as zero
============== ================ ================ ======================

In a partial row a field holds I in bits 10:0 and Q in bits 21:11, and bits 23:22 are zero. In an
accumulator row the field is the unsigned accumulator. Keeping the same fields in both row kinds
puts each offset's adders, accumulator and dump lane beside the one macro pair that stores it. The
two halves of offset ``5p+2`` sit at the same end of both macros' pin edges, so its carry stays
local.

Four-slot schedule
------------------

A cell needs two reads (its partial row and its accumulator row) and two writes. With one port
that is four SRAM cycles, so a cell can start every four cycles at best. A full grid of 256 cells
takes 1,024 cycles, 8.5 us of each 1 ms, and the engine is idle for the rest.

Both reads of a cell fall in its own group and both writes in the next group. Edge ``E0`` is the
first edge of cell ``c``'s group.

====== ================================ =====================================================
Edge   SRAM access                      Cell ``c``
====== ================================ =====================================================
E0     read partial row of ``c``
E1     read accumulator row of ``c``    partial row captured at the macros
E2     write partial row of ``c-1``     accumulator row captured; partials plus correlation
                                        registered, closing offset cleared; closing partial
                                        registered in each slice
E3     write accumulator row of ``c-1`` accumulator row moved to the hold register; closing
                                        partial joined in ``bse_energy``
E4     read partial row of ``c+1``      I squared and Q squared registered
E5     read accumulator row of ``c+1``  energy ``(I*I + Q*Q) >> 4`` registered
E6     write partial row of ``c``       energy registered in each slice
E7     write accumulator row of ``c``   saturating add into the closing field, to ``A_DIN``
====== ================================ =====================================================

The accumulator write of cell ``c`` must fall in slot 3 of the next group, E7, because E8 reads
the partial row of cell ``c+2``. The accumulator write therefore lands exactly 7 cycles after the
partial read. The path from the partial read to that write holds six register stages (E1 to E6)
and the E7 add, and no stage can be added to it. The squares and the add are kept in separate
cycles so that each stage fits the period (see the timing budget below).

Cells of two milliseconds overlap in this pipeline. Each cell therefore carries its own closing
offset, discard bit and write-instead-of-add bit from its E0 to E7. The three are decided when the
sequencer issues the cell into its group, not when the port accepts the correlation. A ``corr_som``
that finds its millisecond short is accepted at once and held in the input register while the
missing cells are zero-filled and any dump runs, and the sequencer issues nothing while a dump
waits. The held cell therefore sees the flags that the scan has set. The slices clear and select
with the copy at E2 and add with the copy at E7.

With a grid of one cell, the next correlation would read the row that the previous one has not yet
written. The sequencer then leaves one group empty, so a one-cell grid runs at eight cycles per
cell.

Memory enables
--------------

Release 1.2 gives each macro its own ``A_MEN``. The partial reads and writes, the memory clear
and the dump scan enable all eight macros as before. An accumulator access needs only the words of
the cell's closing offset, so it enables only the macros that hold them:

=============================== ======================= =======================
Closing offset in slice ``p``   Low macro ``2p``        High macro ``2p+1``
=============================== ======================= =======================
lane 0 or 1                     enabled                 off
lane 2 (split field)            enabled                 enabled
lane 3 or 4                     off                     enabled
other slice, or discarded       off                     off
=============================== ======================= =======================

The accumulator read is at the macros while ``stage[1]`` is set and the write while ``stage[7]`` is
set. In those cycles ``read_offset`` and ``read_discard``, and ``write_offset`` and
``write_discard``, still hold the cell's own descriptor, because the next cell is issued no earlier
than ``stage[3]`` and its descriptor reaches the write copy at the end of that cell's ``stage[3]``.
No register is added. ``A_WEN`` and ``A_REN`` stay shared: with ``A_MEN`` low the macro model
charges 0.35 to 2.1 pJ for them, about 0.3 mW over the eight macros at the workload, which does not
pay for sixteen more enable cones.

A cell that closes in slice ``p`` makes 16 partial accesses and 2 accumulator accesses in each
enabled macro, so 18 accesses per cell for lanes 0, 1, 3 and 4 and 20 for lane 2, against 32
before. Each of the twenty offsets closes equally often, so the mean is 16 + 2 x 1.2 = 18.4 over a
run of whole periods; with the discarded first milliseconds the workload gives 17.92 (the lockstep
check, run r19).

The read registers of a slice capture the accumulator row (while ``lane_load`` is set) and its hold
registers load (with ``hold_load``) only when one of its macros was read. Elsewhere the read
registers keep the partial row and the hold registers their last words. It pays: in run r20's power
report the read and hold registers take 1.6 mW less than in release 1.1 and the adders and dump
lanes behind them about 2.7 mW less, for 16 gate enables that change once a cell.

A read register whose macro was not read holds a stale word. None reaches a written word, a dump
lane or an output:

- Lanes 0 and 1 (low macro read and written). The write to the low macro takes fields 0 and 1 and
  bits 15:0 of field 2, all from ``low_read``. The stale high half is never written.
- Lanes 3 and 4 (high macro). The write to the high macro takes fields 3 and 4 and bits 23:16 of
  field 2, all from ``high_read``.
- Lane 2 (both macros). Both halves are read and both are written.
- A slice with no closing offset, or a discarded window. Neither macro is written, so the stale
  read and hold registers go nowhere. A discarded window added nothing in release 1.1 either, so
  its words stay as they were.
- Dump lanes load only during the dump scan, which reads all eight macros, and the partial lanes
  load from the partial row, which every cell reads from all eight macros. The closing partial and
  the results come from those lanes alone.

Dump
----

Millisecond ``m`` closes offset ``m mod 20``. The first millisecond after a memory clear is
``m = 0``, and every closing with ``m < 20`` is discarded, because those windows began before the
clear. The first dump follows millisecond ``20(D+1) - 1`` and later dumps every ``20D``
milliseconds, so each offset closes exactly ``D`` complete windows in every period.

The scan starts once the accumulator write of the last cell of the period's last millisecond has
landed. It reads one accumulator row a cycle, so it takes ``N`` cycles with 20 lanes
(``256 x 20 / LANES`` at the largest grid). Each lane keeps a running peak, the cell of that peak
and a 32-bit sum for its offset. The peak update is a single-cycle loop of a 24-bit compare and
select, and a new peak needs a strictly larger value. Accumulators are not cleared by the scan. A
flag for each offset, set by the scan, makes the next closing of that offset write its energy
instead of adding it.

``bse_result`` then sends the twenty offset words and the winner word. The winner is found by a
running compare as the offset words leave, so it costs one comparator and no extra cycles.

Clocks and modes
----------------

There are two clock domains. ``clk`` runs everything but the configuration ring. ``ring_clk`` runs
the ring and is asynchronous to ``clk``.

====== =========== ============= ========== ============
Mode   ``scan_en`` ``scan_mode`` ``clk``    ``ring_clk``
====== =========== ============= ========== ============
func   0           0             8.333 ns   50 ns
shift  1           1             50 ns      50 ns
====== =========== ============= ========== ============

Setup uncertainty is 250 ps and hold uncertainty 50 ps on both clocks, with 5% derates, early and
late, on cells and nets. The only data crossing is the configuration, from ``ring_clk`` to
``clk``. Its control is the ring's update toggle, which passes a two-stage ``bse_sync``. The shadow
registers hold still between updates and are taken as qualified data once the synchronized toggle
has changed. The crossing and the asynchronous ``rst_n`` input keep a maximum-delay bound of one
``clk`` period. The assertion of ``ring_rst_n`` is asynchronous too, but it stays in the ring's
domain: it clears the shift register at once and reaches the update toggle only through its data
pin (Resets), so no register on ``clk`` reads it.

Clock gating is by ``bse_clock_gate``. We gate the lane registers, the dump lanes outside a dump
and the read registers outside their slots. The SRAMs need no gate, since ``A_MEN`` is low in idle
slots. In scan mode every gate is forced open through its test enable.

Resets
------

Each domain has its own active-low reset, asserted asynchronously. ``rst_n`` is released through
``bse_reset_sync``. After release the sequencer clears all 512 rows, one a cycle, and only then
raises ``corr_ready``. ``ring_rst_n`` is released on ``ring_clk`` by the ring controller outside
the block, so it is timed at the port like ``ring_in`` and reaches the ring registers without a
synchronizer. The ring can therefore take a shift on the first ``ring_clk`` edge after release.

The two domains must agree on the configuration after either reset alone, whatever number of
updates came before. The toggle synchronizer is not reset by ``rst_n``. A bit that ``rst_n`` sets
forces one copy of the shadow registers in the first cycle after release, whatever the toggle holds,
and the engine's reference copy of the toggle follows the synchronized toggle from then on. A flip
that is still passing the synchronizer at the release therefore causes a second copy once it
arrives. A reference that followed the inverse of the synchronized toggle during reset would miss
an update that reaches the second stage on the last edge of the reset. The update toggle has no
asynchronous reset. While ``ring_rst_n`` is low it is cleared on each ``ring_clk`` edge, so a flip
that announces an update stays for at least one ``ring_clk`` period, six ``clk`` periods, and the
synchronizer sees it however soon after the update ``ring_rst_n`` is asserted. A clear from 1 is a
flip of its own: the engine then copies the shadow registers, which hold still in the reset, and
the copy equals the last one taken. On the first ``ring_clk`` edge after release the shadow
registers take their defaults and the toggle flips once, so the engine takes the defaults. The
toggle is unknown after power-up until ``ring_clk`` has had an edge with ``ring_rst_n`` low;
either value serves, since the engine takes the shadow after ``rst_n`` whatever the toggle holds
and then follows it.

Scan
----

Every flip-flop is a scan flop. There are nine chains, chains 0 to 7 on ``clk`` and chain 8 on
``ring_clk``, so no chain mixes clock domains and no lockup latch is needed. Chains are stitched by
location after a first global placement, and no chain ends on a synchronizer's first stage. Shift
runs at 20 MHz on both clocks.

Timing budget
-------------

The SRAM read is the hardest path. The macro's clock-to-output at the slow corner is about
6.45 ns, 6.77 ns with the 5% derate. With 250 ps of uncertainty and about 0.3 ns of setup for a
scan flop, about 1.0 ns is left for the wire from ``A_DOUT`` to its register. Every ``A_DOUT``
bit therefore goes straight into a flip-flop placed at its pin. Clocking the macros slightly ahead
of their read registers adds to this margin.

The SRAM inputs need about 1.05 ns of hold at the slow corner and 0.41 ns at the fast corner, more
than a flip-flop's clock-to-output. The same early clock at the macros helps here too, and we
budget about one delay cell for each of the 584 data and address pins that stay short
(64 ``A_DIN`` and 9 ``A_ADDR`` on each of the eight macros), placed at the pins.

Port budgets count from the mean clock arrival at the registers.

============ ============== ============== ==========================================
Ports        Outside (max)  Inside         Note
============ ============== ============== ==========================================
``corr_``    3.75 ns        4.33 ns        8.333 - 3.75 - 0.25, input register at the west edge
``res_``     3.3 ns         4.78 ns        outputs straight from flip-flops
``ring_``    20 ns          29.75 ns       on ``ring_clk``
others       3.3 ns         4.78 ns        ``rst_n`` and scan ports, per the specification
============ ============== ============== ==========================================

Minimum input and output delays are 0 ns, so hold at the ports gets no help from outside. Every
input is driven by ``sg13g2_buf_4`` and every output drives 10 fF.

Floorplan
---------

We count utilization as the synthesized standard-cell area plus the macro area, over the core less
the keep-out, and start at 46%. ``flow/floorplan.py`` derives the outline from the synthesized
netlist. With the figures of run r09 (313,668 um2 of cells and 1,200,819 um2 of macros) the core
needs 1,514,487 / (0.46 x 0.95) = 3.47 mm2, which at 1.3:1 gives about 2123 by 1633 um. On the
row and site grid the core is 2125.92 by 1629.18 um and the die 2146.08 by 1651.86 um. The
sign-off tool's ``utilisation_pct`` counts the whole core, so it reads about 5% lower.

The array is two columns of two facing pairs. In each pair the lower macro is mirrored (MX) so
that both pin edges face a shared horizontal channel, which holds that slice. A channel's height
is its slice's area over the macro's width at 55% local density after the tree and repair:

=================================== ===============
Slice area, synthesized             67,525 um2
Scan flops                          +10,349 um2
Hold cells at 146 SRAM input pins   +2,384 um2
Tree, ties and repair (x 1.25)      100,361 um2
At 55% over 784.48 um               233 um
=================================== ===============

The channels of slices 1 and 3 are about 236 um high and those of slices 0 and 2 about 272 um,
since slice 0's channel also holds ``bse_input`` at its west end. Each SRAM's pin edge lies on a
line of the 7.2 um global-routing grid, so that the grid cell holding its pin wires lies wholly in
the channel (run r09). Two columns of 784.48 um and a west margin of 25 um for vertical routes leave
112.64 um for the hub strip west of the keep-out, less than the 150 um first planned.

Every wire between the two rows of slices crosses the band where the backs of the lower and upper
pairs meet, and the macros leave it only the hub and the west margin. Those two stretches are
routing corridors with no rows. ``bse_result`` is fenced into the hub below the corridor, beside
the ``res_`` pins, and ``bse_energy`` into the hub above it. ``bse_sequencer`` is free to settle
near the channels it drives. The corridor in the hub reaches one grid cell past the macros at
both ends, so that no cell sits where its wires turn into the channels. Each slice is synthesized as a whole, so that its share of the result
select stays in its channel and only its 66 result wires reach the hub (run r06).

::

   north   ring_                                       +----------+
          +--------------------------------------------+ keep-out |
          | ring, configuration sync                   |          |
          +-----------------+-----+-----------------+  +----------+
          | macro 3 (R0)    |     | macro 7 (R0)    |             |
          | slice 1 channel |     | slice 3 channel |             |
          | macro 2 (MX)    | hub | macro 6 (MX)    |             |
          | macro 1 (R0)    |     | macro 5 (R0)    |             |
   west   | slice 0 channel |     | slice 2 channel |             |
   corr_  | macro 0 (MX)    |     | macro 4 (MX)    |             |
          +-----------------+-----+-----------------+-------------+
   south                     res_                    scan_

The keep-out in the northeast corner, one fifth of the width by one quarter of the height, is
reserved for the chip's process and temperature monitor. It holds no cell, wire or strap of ours.
The whole array, hub included, stays west of the keep-out's west edge, so the columns are not
limited by the keep-out's height. The array sits against the south and west edges, where both data
ports are. The macros block Metal1 to Metal4, and Metal5 runs horizontally, so no signal crosses a
macro vertically. Vertical routes use the hub strip, the west margin and the strip east of the
array.

``bse_input`` sits at the west end of slice 0's channel beside the ``corr_`` pins. The ``res_``
pins are on the south edge below the hub and the ``scan_`` pins on the south edge east of the
array. The ``ring_`` pins are on the west half of the north edge, above the band that holds the ring
and its synchronizers. The strip east of the array, below the keep-out, is free for spreading.


Size
----

The dump lane count ``LANES`` sets most of the area. It is 20, the largest accepted value and the
only one that divides into four identical slices. The trial synthesis (run r01) gave 18,803 cells,
and the synthesis of run r09, with each slice kept whole, 19,782, against the specification's
estimate of about 30,000. We neither pad nor cut the function to reach the estimate, so the planned
size of the block is the synthesized count, about 19,800 cells before scan, the clock tree and hold
repair, and about 23,300 placed cells after them.

RTL freeze
----------

The RTL is frozen at commit ``8c5d66c``, after the first whole sign-off run (r08) and the ring
fix that it called for. The outline is fixed from then on and does not grow:

============== ============================ ============================
Outline        Width                        Height
============== ============================ ============================
die            2146.08 um                   1651.86 um
core           2125.92 um                   1629.18 um
============== ============================ ============================

The core starts 10.08 um from the west and east die edges and 11.34 um from the south and north
edges. ``flow/floorplan.py`` holds the core size as frozen, and the starting utilization on it is
45.96% by our definition. A later RTL change needs a reason from a report, a review or a failing
test.

Two changes came after the freeze, each as an ECO on the routed database with a patch in
``eco/``. Release 1.1 takes a dump length of zero as one when it compares configurations, after
the second review of the plan. Release 1.2 gives each macro its own enable (see Memory enables)
because run r17's power report gave the eight macros 59.5 of the block's 76.7 mW at the workload,
nearly all of it in the clock edges of accesses that read or write words no one uses.

Power grid
----------

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps. The Metal5
straps are 1.6 um wide at a pitch of 37.8 um (ten rows) and lie halfway between two rails, so that
they never cover the stacked vias from the rails to TopMetal1. The TopMetal1 straps come in VDD and
VSS pairs 12.5 um apart at a pitch of 75.6 um. Over the SRAMs a macro grid of Metal5 straps
crosses the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). Nothing of the grid
enters the keep-out.

The block's supply pins are its TopMetal1 straps, which the chip feeds from TopMetal2. Signals stay
on Metal1 to Metal5, and TopMetal2 belongs to the chip. Static IR drop must stay within 3% of the
supply on each rail. We measure it with the supply fed only where TopMetal2 straps, every 151.2 um
for each net, cross the TopMetal1 pins. The chip's own grid adds its share on top, so the block
keeps well inside the limit.

Spare cells
-----------

Releases 1.1 and 1.2 each placed new cells, so each needed a new base-layer mask set. Release 1.3
places clusters of spare gates and flip-flops in the empty sites of release 1.2's layout, so that
the next fix can change metal and vias only. Function, ports, timing and power stay release 1.2's.

The mix comes from the changes made so far. Release 1.1's cone (run r16) holds 13 ``xor2`` and 5
``xnor2`` cells among 36, for the configuration compare. Release 1.2's cones (run r20) hold no XOR
but many inverters, ``nor2``, ``a21oi``, ``o21ai``, ``nand2`` and buffers of drive 2 and 8. Mapped
onto the spare masters alone (``make spare-adequacy``), release 1.1's cone becomes 9 ``xor2``,
9 ``xnor2``, 11 ``nand2``, 14 ``nor2`` and 4 others, and slice 0's cone of release 1.2 becomes 7
``nor2``, 5 each of ``nand2``, ``inv_1``, ``a21oi`` and ``o21ai``. The template is therefore a copy
of the two-input gates, repeated by the size of the logic around the cluster, and one set of the
rarer cells:

========================== =========================================== =========
Part                       Cells                                       Count
========================== =========================================== =========
copy (0 to 3 a cluster)    ``xor2_1``, ``xnor2_1``, ``nand2_1``,       2 each
                           ``nor2_1``
set (1 a cluster)          ``inv_1``, ``a21oi_1``, ``o21ai_1``,        1 each
                           ``buf_2``, ``mux2_1``, ``sdfrbpq_1``
                           (the scan master), ``buf_8`` (the clock
                           tree's buffer master)
ties                       ``tielo``, ``tiehi``, 8 inputs each         as needed
========================== =========================================== =========

A cluster gets no copy for fewer than 25 cells in its bin, one for 25 to 149, two for 150 to 449
and three above. Release 1.1's cone sets the XOR share. Its 18 XOR and XNOR cells lie within
about 90 x 40 um, and two clusters lie within 150 um of it (326 and 512 cells, five copies, 20 XOR
and XNOR cells). A first template with one ``nand2`` and one ``nor2`` a copy left two of the
cone's ``nor2`` cells 154 and 159 um from their connections, so the copy now holds two of each.

Clusters sit on a 140 um grid from the core's lower-left corner. Every bin that holds standard
cells of release 1.2 gets one, at the centroid of those cells, so the ``bse_result``,
``bse_energy`` and ``bse_input`` fences, the ring and configuration crossing, the sequencer and the
port buffers by the ``scan_`` pins get theirs too. That gives 72 clusters, more than the 50 of a
plain count, because the four channels straddle the grid lines. Every standard cell lies within
95.8 um of a cluster centre. The spare stage (``flow/spares.tcl``) puts each cluster's cells,
widest first, into the free sites nearest its centre, on the row's grid and in the row's
orientation, never in a corridor, over a macro or in the keep-out, and inside a fence only for a
cluster whose centre lies in it.

The plan holds 1552 spares and 478 ties, 2030 cells or 8.8% of the 23,083 placed cells. That is
above the 2 to 5% first expected, for two reasons. Release 1.1's cone needs 47 mapped cells within
150 um, and a tie serves at most 8 inputs, so ties are a quarter of the count. The spares take
only sites that fill held (7180 fill cells gave way in run r23), and their leakage is 0.33 uW.

Every spare input is tied to a tie cell of its own cluster, and every spare output is left open. A
spare flop has its data, scan input, scan enable and clock tied low and its reset tied high.
Nothing of the spares hangs on the clock or reset trees: 303 of the 454 clock leaves, and the reset
buffers, already drive the kit's fanout limit of 8, so one more load would break the electrical
check and change the tree. A fix that uses a spare flop moves one sink of a full leaf onto the
cluster's spare ``buf_8``, whose input joins the leaf's output net, and drives that sink and the
spare flop from the buffer. The cluster's ``buf_2`` serves a reset net the same way.

Spare flops join no scan chain, and the scan checks leave them out by their prefix and count them.
A fix that puts one into use must also give it a place in a chain on its own clock. Its scan
enable joins the ``scan_en`` net, and its scan input and output are spliced between two flops of
the chain, a change of two nets in metal. The test patterns must then be generated again. Chains 3,
5 and 7 hold 413 flops and the others 414, so the first three flops on ``clk`` go to chains 3, 5
and 7, and later ones to the shortest chain in turn, which keeps chains 0 to 7 within one flop of
each other. A flop on ``ring_clk`` joins chain 8.

Spares and their ties are named ``spare_<cluster>_<role>_<k>`` (for example
``spare_c01_06_xor2_3``), the tie nets ``spare_<cluster>_lo_<k>`` and ``spare_<cluster>_hi_<k>``,
and the fill that the stage adds starts with ``P13_FILL_``. The layout writes the list of spares
with master, cluster, role and place, which ``views/altair_bse_spares.txt`` holds for the next
fix. The spares stand in the netlist that sign-off reads, and the equivalence checks pass with
them, so they need no declaration.

The analysis binds each mapped cell to the nearest free spare of its master and measures the
distance from the spare to the mean of its connections. On release 1.3's layout release 1.1's cone
binds within 124.1 um, in four clusters. Slice 0's cone of release 1.2 binds within 86.5 um in
nine clusters, except for two inverters 214 and 199 um from the mean of their connections. Each
joins the hub to slice 0's channel, so that mean lies over the SRAMs, 191 and 180 um from the
nearest row, and release 1.2's own cells measure up to 251.9 um by the same rule. Where the mean
lies over a macro or a corridor, the 150 um limit therefore applies to the distance beyond the
nearest row (23 and 19 um for the two inverters).


Metal-only fix
--------------

Release 1.4 sets bit 37 of the winner word when the dump's scan waited for the previous winner word
(``doc/interface.rst``, Held scans). It is built from release 1.3's spares on release 1.3's routed
database, so the base layers stay as they are and only metal and vias change.

The patched RTL adds two registers without reset. ``u_sequencer.scan_held`` is set in any cycle in
which a dump waits with the pipeline empty and the result stream busy, and cleared in any cycle in
which no dump waits. ``u_result.waited`` copies it at ``scan_start``, and the output register
takes the copy into bit 37 with the winner word. ``dump_wait`` is reset, so ``scan_held`` is written
from the first edge after ``rst_n`` and holds 0 whenever a dump begins to wait. ``waited`` is
written at every scan start, before the winner word that reads it. Sampling the flag when the
dump becomes due would report waits that never happen, since the scan can only begin once the
pipeline has drained.

The cone is the logic between release 1.3's nets and these two registers (``eco/fix_1_4.v``). Its
inputs are nets that release 1.3 already has: ``u_sequencer._120_`` is the OR of the eight stage
bits (found by simulating every net of the netlist against the function), ``_356_`` is the result
stream's busy signal on its way to the sequencer, ``u_result._0537_`` is the load of the winner word
(``load && winner_next``), and ``u_result._0516_`` is release 1.3's next state of ``res_data[37]``.
That next state is 0 whenever the winner word loads, so the new one is its OR with
``winner_load && waited``. The points where the cone meets the design are listed in
``eco/fix_1_4.json``. Synthesis maps the cone onto the spare masters alone (2 ``a21oi``, 3 ``inv``,
1 ``mux2``, 1 ``nor2``), and the mapping is proved equal to the cone (``make p14-cone``). A copy
with two inputs swapped fails the proof (``make p14-cone-fault``).

``flow/fix_plan.py`` binds each register to one of the six free spare flops nearest the nets it
reads and feeds, binds the gates with the adequacy analysis's binding, and keeps the pair of flops
whose binding adds the least wire. Distance is from the spare's centre to the mean of its
connections:

====================== ============ ========================= ==========
Cell                   Master       Spare                     Distance
====================== ============ ========================= ==========
``scan_held``          ``sdfrbpq``  ``spare_c01_03_dff_0``    (203, 444)
``waited``             ``sdfrbpq``  ``spare_c03_03_dff_0``    (511, 452)
not ``dump_wait``      ``inv_1``    ``spare_c01_03_inv_0``    16.8 um
pipeline empty         ``inv_1``    ``spare_c01_02_inv_0``    75.4 um
set or hold            ``a21oi_1``  ``spare_c01_03_a21oi_0``  33.4 um
``scan_held`` next     ``nor2_1``   ``spare_c01_03_nor2_3``   6.8 um
``waited`` next        ``mux2_1``   ``spare_c02_03_mux2_0``   5.8 um
bit 37 term            ``a21oi_1``  ``spare_c05_03_a21oi_0``  20.3 um
bit 37 next            ``inv_1``    ``spare_c05_03_inv_0``    50.2 um
====================== ============ ========================= ==========

The flops are given by place in um. The sequencer lies near x = 240 um and the output register
at x = 841 um, so the new wire is mostly the ``waited`` net across slice 0's channel. Its length is
1418 um of logic wire as half-perimeters, plus 136 um from the two flops to their clock leaves and
scan enables.

Clock. Each flop joins the nearest ``clk`` leaf with a free load: ``spare_c01_03_dff_0`` goes onto
``clknet_leaf_55_clk`` (7 loads, 57.9 um away) and ``spare_c03_03_dff_0`` onto
``clknet_leaf_62_clk`` (4 loads, 24.9 um). No leaf goes above the fanout limit of 8, so the
cluster's spare ``buf_8`` stays free and no sink moves.

Scan. Each flop is spliced between two neighbouring flops of a chain, and its scan enable joins the
nearest scan-enable net with a free load (``net2008`` and ``net2102``, both at 8 loads after). The
chains with room (3, 5 and 7) lie 0.3 to 1.2 mm from the flops, and a splice there would hang a
leg of that length on a functional output. The flops therefore go into the local chains 0 and 1,
and four flops move one chain on, each between chains that meet, so that chains 0 to 7 end at 414
flops but for chain 7 at 413:

============================================ ======== ======== ============
Change                                       From     To       Added wire
============================================ ======== ======== ============
``spare_c01_03_dff_0`` spliced               --       0        0.4 um
``spare_c03_03_dff_0`` spliced               --       1        1.6 um
``g_slice[0].u_slice.peak[104]`` moved       0        1        3.9 um
``g_slice[0].u_slice.peak[118]`` moved       1        3        -0.4 um
``u_result.res_valid`` moved                 1        4        -1.9 um
``g_slice[2].u_slice.hold[103]`` moved       4        5        -1.4 um
============================================ ======== ======== ============

The longest new leg is 143.7 um, from ``u_sequencer.corr_q[0]`` to ``spare_c01_03_dff_0``, and it
runs from the buffered copy (``net251``) that already fed the next flop, so no functional output
carries it. Every other leg is under 80 um. The heaviest net that a leg joins carries 0.14 pF
(``net440``, a buffer's output). From placement estimates on release 1.3's database
(``make p14-plan-timing``), the connected pins have at least 1.705 ns of setup and 0.467 ns of hold
slack in functional mode at the slow corner, 26.6 ns of setup in shift mode, and 0.147 ns of hold
in shift mode at the fast corner.

The edits (``make p14-plan``) disconnect 37 pins from their tie nets or old scan nets, create 9 nets
and make 46 connections. Forty nets change pins, 7 of them tie nets that lose loads. The layout
stage (``flow/spare_fix.tcl``) applies them on release 1.3's final database, removes the wires of
the touched nets, routes them incrementally, checks antennas and stops on any violation, since a
diode would be a new cell. It checks that no cell was added, removed, moved or resized.

The goals, written before the layout run (``make p14-goals``): no cell added, removed or moved;
at most 72 nets rerouted (the 40 whose pins change and 32 pushed aside, release 1.3's 387 such nets
per 24.9 mm of new wire applied to the plan's 2.07 mm, scan legs included); and at most 48.38 mW
of workload power (release 1.3's 47.888 mW, 9.2 uW for the clocks of the two flops from the kit's
typical Liberty, and 1%).

133 MHz grade
-------------

The 133 MHz grade is release 1.4's engine closed at 7.5 ns as a layout of its own: the same
function at every port in every cycle, the same outline, keep-out, pins, layers and power grid,
and every other target unchanged. Its sources are release 1.4's patched sources, and its flow is
the Makefile's own, run in ``build/grade_133`` with the constraints in ``constraints/grade_133``
(``clk`` at 7.5 ns, the reset and ring bounds at 7.5 ns, port budgets unchanged in ns) and the
settings in ``flow/config_133.mk``. At 7.5 ns the inside budget of the ``corr_`` inputs is
3.5 ns and that of the other ``clk`` ports 3.95 ns.

Path classes
~~~~~~~~~~~~

We first read release 1.4's routed layout at the slow corner with its sign-off parasitics
(``scripts/path_classes.tcl``) and took 0.833 ns off every class that follows the period. Three
classes would fail at 7.5 ns on that layout. The same classes were then read on a trial of release
1.4's sources synthesized and placed at 7.5 ns with the SRAM clock advance below, scan flops,
clock gates, OCV and uncertainty in (``make t133-place``, run r30).

==================== ========== ======== =========== =====================================================
Class                1.4 at     Needed   Trial at    Worst path of the trial
                     8.333 ns   at 7.5   7.5 ns
==================== ========== ======== =========== =====================================================
SRAM read            +1.097     0        +0.838      ``A_DOUT[21]`` to ``read_field[21]``, slice 0
SRAM write data      +0.696     0.137    +1.275      ``slice_energy[0]`` to ``A_DIN[61]``, slice 2
SRAM address         +4.564     0        +3.459      ``sram_address[4]`` to ``A_ADDR[4]``
SRAM enables         +1.838     0        +1.147      ``stage[7]`` to ``A_MEN``
Noise sum            +0.474     0.359    +0.939      ``read_field[24]`` to ``sum[62]``, slice 0
Input ports          +1.626     0        +1.237      ``corr_valid`` to ``count_extra[5]``
Output ports         +2.800     0        +1.453      ``read_field[108]`` to ``scan_out[3]``
Peak loop            +1.239     0        +1.229      ``read_field[49]`` to ``peak[50]``
Squares              +2.122     0        +1.883      ``quadrature_square[3]`` to ``energy[14]``
Closing select       +0.699     0.134    +1.024      ``corr_q[1]`` to ``closing_partial[21]``
Ring crossing        +7.314     0        +5.733      ``shadow[5]`` to ``taken_grid_last[5]``
``rst_n`` bound      +2.845     0        +3.326      ``rst_n`` to the synchronizer
Reset recovery       +5.521     0        +4.554      synchronizer to ``read_field[65]``
Other                +0.850     0        +1.075      ``result_lane[2]`` to ``winner_slice[1]``
==================== ========== ======== =========== =====================================================

The trial's figures come from placement with ideal clocks and the advance as ideal latency, so
they carry no clock skew and no routing. The tree took 0.06 ns off the worst class in the trial
(run r30), and release 1.0 lost 0.36 ns between placement and the tree, most of it to the tree's
insertion and skew. We therefore judged the trial against a margin of about 5% of the period
(0.375 ns). Every class clears it, the closest being the SRAM read at +0.838 ns, so the grade
carries no RTL change. The noise sum, the write data and the closing select fail only on release
1.4's own layout, whose synthesis aimed at 8.333 ns. Synthesized at 7.5 ns they come out faster
(20,717 cells against 19,884, 4.2% more). ``bse_input`` stays as it is, and so do the peak loop,
the squares and the closing select.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The macros' clock pins are planned 0.9 ns ahead of the registers (``flow/cts_plan_133.tcl``),
which the tree builds as skew. The target is at least 0.85 ns at the slow corner, counted from the
latest SRAM clock pin to the mean arrival at the 480 read registers, and the own clock report
(``make g133-clock-report``) fails below it. The advance shrinks with the corner, since it is
built of buffer delay. Before the tree the constraints (``constraints/grade_133/flow.sdc``) give
the SRAM clock pins the same advance as ideal latency, so that synthesis and placement repair see
the read paths' gain and the SRAM inputs' loss.

Release 1.4's read has +1.097 ns at 8.333 ns, so at 7.5 ns it would keep +0.264 ns with release
1.4's 0.375 ns advance. The larger advance therefore buys margin rather than closing a failing
path, and the SRAM inputs pay for it one for one. The write data keeps +1.275 ns in the trial,
and hold into the SRAM inputs gets easier.

Floorplan and layout
~~~~~~~~~~~~~~~~~~~~

The floorplan is the 120 MHz one, with the channel heights derived again from the slices that
synthesis gives at 7.5 ns (69,130 to 69,310 um2 against 67,430 to 67,657 um2): 279.72 um for the
channels of slices 0 and 2 and 243.36 um for those of slices 1 and 3, 7.2 um more than release
1.4's, taken from the core's free height above the columns. Scan chains, the tree's settings and
the hold margin are as at 120 MHz. The grade's layout differs from release 1.0's flow in four
settings, each from a failure of an earlier layout (run r31):

- Every signal pin is moved to the place that release 1.4's released abstract gives it, after the
  pin placer and before the placement that sees the pins (``flow/pins_frozen.tcl``).
- The repairs after placement, after the tree and after global routing estimate the slow corner
  with 1.12 times the kit's wire capacitance and the fast corner with 0.88 times, as sign-off
  extracts them (``flow/rc_corners_133.tcl``). The nominal estimate read one path 0.41 ns better.
- Each SRAM's tied pins share two tie cells of each value, one for each half of the pin edge
  (``flow/ties_split_133.tcl``), since one tie cell for 150 pins gave 0.48 ns of slew against the
  SRAM's 0.38 ns at the fast corner.
- Global routing gives Metal3 0.35 of its tracks in place of 0.40 (``flow/grt_setup_133.tcl``),
  which cleared one track of overflow at the mouth of slice 3's channel.

Release 1.3's spare plan (template, 140 um pitch, 100 um reach, ties and names) is applied to the
routed layout as a stage of its own (``make g133-layout``), so that a metal-only fix stays possible
on the grade. The plan keeps 5 um of the reach for the shift of a cluster's mean when it is placed,
and moves a bin's centre toward any cell beyond the rest.

The workload power is estimated at 55.2 mW: release 1.4's 47.90 mW at 7.5 ns is 53.23 mW, since
all of it is dynamic, the 4.2% more cells add 0.60 mW of the 12.93 mW outside the macros, hold
cells 0.30 mW, and the estimate carries 2% margin. It stands as the grade's goal in
``signoff/altair_bse_133.toml``.
