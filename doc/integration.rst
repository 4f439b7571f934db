Integration notes
=================

Altair-BSE is delivered as one flat hard macro, ``altair_bse``, in IHP SG13G2. These notes list
what the chip must provide and what it receives. The ports and their behaviour are specified in
``doc/interface.rst``, and the plan with its derivations is ``doc/plan.rst``.

Releases 1.5 and 2.1: the ring reset fix
----------------------------------------

Release 1.5 replaces release 1.4 (120 MHz) and release 2.1 replaces release 2.0 (the 133 MHz grade).
In both, a ``ring_update`` edge followed at once by an assertion of ``ring_rst_n`` is taken, as
``doc/interface.rst`` has always said; in releases 1.4 and 2.0 it was lost when the number of
updates since the ring's release was odd and no ``clk`` edge came between the two. Each was made in
metal and vias alone on the release it replaces:

- The ports, pins, pin order, outline, keep-out, supply straps, clock tree and every cell, fill
  included, are those of release 1.4 or 2.0; sign-off's frozen check holds the base layers to that
  final layout. The abstracts differ in their first line only; the timing models were written
  afresh (``views_1_5/``, ``views_2_1/``).
- The ring's update toggle, ``u_ring.update_toggle``, has its reset pin on a tie-high net, and a
  spare ``nand2`` and inverter of cluster ``c00_06`` gate its data pin with ``ring_rst_n``
  (``doc/fix_1_5.png``, ``doc/fix_2_1.png``). The free-spare lists lose those two cells.
- ``ring_rst_n`` now reaches the toggle's data pin as well as the reset pins of the shift register
  and release flag. Its port budget (20 ns on ``ring_clk``) is unchanged; the fix plan's estimate
  gave the path 27.0 ns of setup slack at the slow corner.
- The scan chains keep their order and length; the toggle stays on chain 8. Since ``ring_rst_n`` no
  longer clears the toggle, test patterns that use the ring reset must be generated again from the
  released netlist.
- Timing, power and IR drop are those of the release replaced, to the digit that sign-off gives,
  but for the ring-to-``clk`` crossing in shift mode, 1.5 ps (release 1.5) and 0.5 ps (release 2.1)
  less (run r35).

Release 2.0: the 133 MHz grade
------------------------------

Release 2.0 adds a faster grade of the same engine, ``altair_bse`` closed at 133.3 MHz (7.5 ns) as a
layout of its own. It drops into release 1.4's place in the chip's floorplan. Releases 1.0 to 1.4
stay as they are.

What stays the same:

- The abstract: the same outline (2146.08 x 1651.86 um), keep-out, pin names, layers, places and
  order as release 1.4 (sign-off's frozen check against release 1.4's final layout), and the same
  TopMetal1 supply straps and feed points.
- The function: release 1.4's, at every port in every cycle. The grade is built from release 1.4's
  sources, and the lockstep check runs release 1.4's RTL beside the grade's RTL and final netlist
  with nothing left out. ``doc/interface.rst`` applies unchanged.
- The port budgets in ns (``corr_`` 3.75 ns, ``res_`` and the others 3.3 ns, ``ring_`` 20 ns), the
  shift mode at 20 MHz, and the scan architecture: nine chains, chains 0 to 7 on ``clk`` within
  one flop of each other and chain 8 on ``ring_clk``. The chains' contents differ, so the test
  patterns are generated from the grade's own netlist.

What changes:

- The timing models (``views_133/altair_bse_*.lib``) and their clock: ``clk`` at 7.5 ns. The
  chip's constraints for the grade take ``clk`` at 7.5 ns and bound the ring crossing and the
  release of ``rst_n`` at 7.5 ns.
- The SRAMs are clocked about 0.98 ns ahead of the registers at the slow corner (0.63 ns typical,
  0.43 ns fast) in place of about 0.38 ns. The tree builds this by delaying the register branches,
  so the block's clock insertion is about 0.7 ns longer at the slow corner (2.41 ns mean against
  1.73 ns), which the models' clock-tree arcs carry to the chip.
- Workload power, 53.18 mW against release 1.4's 47.90 mW (sign-off's power check at the typical
  corner, run r32), and the spare list
  (``views_133/altair_bse_spares.txt``), which holds the grade's own 2030 spare and tie cells at
  their places.

Release 1.4
-----------

Release 1.4 reports in bit 37 of each winner word whether the dump's scan waited for the previous
dump's winner word (``doc/interface.rst``, Held scans). Releases up to 1.3 read 0 there, so software
that masks bits 39:37 keeps working; software that wants the flag reads bit 37 of the word with
``res_last`` high. It was made from release 1.3's spare cells on release 1.3's routed layout, in
metal and vias alone:

- The ports, pins, pin order, outline, keep-out, supply straps, clock tree and every cell, fill
  included, are those of release 1.3; sign-off's frozen check holds the base layers to release
  1.3's final layout. No cell was added, removed or moved.
- Nine spares are in use: two flops and seven gates in clusters ``c01_02``, ``c01_03``, ``c02_03``,
  ``c03_03`` and ``c05_03``, between the sequencer and the output register (``doc/plan.rst``,
  Metal-only fix; ``doc/fix_1_4.png``). ``views/altair_bse_spares.txt`` now lists the 2021 spare
  and tie cells that are still free. The two flops joined clock leaves with a free load, so the
  spare clock buffers are all still free.
- The scan chains changed, so the test patterns must be generated again from the released
  netlist. Chains 0 to 6 now hold 414 flops, chain 7 holds 413 and chain 8 holds 38. The changes,
  counted from ``scan_in[k]``:

  ===== ====== ====== ============================================================
  Chain Before After  Change
  ===== ====== ====== ============================================================
  0     414    414    ``spare_c01_03_dff_0`` (``u_sequencer.scan_held``) at 397,
                      after ``u_sequencer.corr_q[0]``; ``g_slice[0].u_slice.peak[104]``
                      leaves for chain 1
  1     414    414    ``g_slice[0].u_slice.peak[104]`` at 238 and
                      ``spare_c03_03_dff_0`` (``u_result.waited``) at 244;
                      ``g_slice[0].u_slice.peak[118]`` leaves for chain 3 and
                      ``u_result.res_valid`` for chain 4
  3     413    414    ``g_slice[0].u_slice.peak[118]`` at 9
  4     414    414    ``u_result.res_valid`` at 292; ``g_slice[2].u_slice.hold[103]``
                      leaves for chain 5
  5     413    414    ``g_slice[2].u_slice.hold[103]`` at 119
  ===== ====== ====== ============================================================

- 41 nets were rerouted: the 40 whose pins changed (9 new nets, the spares' tie nets that lost
  loads, the existing nets that the spares read or drive, two clock leaves, two scan-enable nets and
  the scan nets of the splices and moves) and one neighbour (run r27).
- Setup slack at the slow corner is +0.474 ns (+0.481 ns before, on the same path), hold slack
  +0.059 ns, workload power 47.90 mW, IR drop 0.060%, DRC 0 with the main rules, LVS clean. The
  abstract differs from release 1.3's in its first line only; the timing models were written afresh
  and their port figures moved by a few picoseconds.

Release 1.3
-----------

Release 1.3 adds spare cells, so that the next fix can change metal and vias only. It was made as
an ECO on release 1.2's routed layout, with release 1.2's sources, and nothing at the ports or in
the interface specification changes:

- The ports, pins, pin order, outline, keep-out, supply straps, clock tree and every placed cell
  are those of release 1.2; sign-off's frozen check holds them to release 1.2's final layout.
- 72 clusters of spare gates and flops, 1552 spares and 478 tie cells, went into sites that fill
  held (``doc/plan.rst``, Spare cells; ``doc/spares_1_3.png``). Their inputs are tied and their
  outputs open, and no spare hangs on a clock or reset tree. 865 nets were rerouted: the 478 tie
  nets and 387 existing nets moved aside, 19 of them clock leaf nets (run r23).
- ``views/altair_bse_spares.txt`` lists every spare and tie cell with its master, cluster, role
  and place, for the fix that uses them.
- Setup slack at the slow corner is +0.481 ns (+0.488 ns before, on the same path), hold slack
  +0.059 ns, workload power 47.89 mW, IR drop 0.060%.
- The timing models now carry sign-off's 5% OCV in their clock-to-output and clock-tree arcs too,
  with a small margin for the clock pin's own wire, so every port check reads within 1 ps
  optimistic of the flat layout (``doc/timing.rst``).

Release 1.2
-----------

Release 1.2 enables each SRAM only for the accesses that need it, which cuts the block's power at
the workload from 76.65 mW to 47.88 mW (typical corner, sign-off's power check, runs r16 and r20).
It was made as a power ECO on release 1.1's routed layout. For the chip nothing at the ports
changes, and neither does the interface specification:

- The ports, pins, pin order, outline, keep-out, supply straps and clock tree are those of release
  1.1; sign-off's frozen check holds them and every placed cell to release 1.1's final layout.
- 3 cells were removed and 156 added, in the four slices' channels beside the macros' pin edges
  and in the sequencer's area (``runs/r20_eco_release_1_2.rst``). 262 nets were rerouted.
- The supply current falls with the power, so the static IR drop falls from 0.062% to 0.060% of
  the supply (0.724 mV) with the same feed points. The chip's grid may count on the lower current
  but needs no change.
- Setup slack at the slow corner is +0.488 ns (+0.499 ns before, on the same path), hold slack
  +0.059 ns. The clock insertion at the registers moved by at most 3 ps.
- The abstract differs from release 1.1's in its first line only. The three timing models were
  written afresh from the ECO's layout; their port constraints and delays moved by a few
  picoseconds (``doc/timing.rst``).

Release 1.1
-----------

Release 1.1 changes one rule of the configuration: a taken dump length of zero compares equal to
one, so writing ``D = 0`` over ``D = 1``, or the reverse, no longer restarts the integration
(``doc/interface.rst``). It was made as a functional ECO on release 1.0's routed layout. For the
chip nothing else changes:

- The ports, pins, pin order, outline, keep-out, supply straps and clock tree are those of release
  1.0; sign-off's frozen check holds them and every placed cell to release 1.0's final layout.
- 28 cells were removed and 36 added, all among the configuration registers, from x = 71 to 162 um
  and y = 873 to 915 um near the block's west edge (``runs/r16_eco_release_1_1.rst``). 109 nets
  were rerouted, 103 of them because their pins changed.
- The abstract differs from release 1.0's in its first line only. Of the three timing models, one
  arc value at the slow corner moved by 0.08 ps; the typical and fast models differ in their first
  line only.
- Setup, hold, IR drop, DRC and LVS are as in release 1.0 (``doc/timing.rst``).

Release 1.0's views stay at its commit, ``cdec811``, release 1.1's at ``bdcaf7d``, release 1.2's
at ``8b4429d`` and release 1.3's at ``19e5b5d``. ``make views``, ``make eco-views``,
``make p12-views`` and ``make p13-views`` still rebuild them, with the view scripts of the day.

Views
-----

``make p14-views`` builds every hand-off view of release 1.4 into ``build/eco_1_4/views/``, from the
fix's layout; ``make p13-views``, ``make p12-views``, ``make eco-views`` and ``make views`` build
those of releases 1.3 to 1.0. Release 1.4's abstract, three timing models and list of free spares
are committed under ``views/``, and every sign-off run of release 1.4 holds them equal to the ones
just built. The table names the run that built the released set.

=================================== ============================================ ========== =======
View                                Contents                                     Mode       Run
=================================== ============================================ ========== =======
``altair_bse.gds``                  layout, merged with the kit's cells and      all        r27
                                    SRAMs
``altair_bse.lef``                  abstract: outline, pins, obstructions on     all        r27
                                    Metal1 to TopMetal1 except the keep-out
``altair_bse_slow_1p08V_125C.lib``  timing model, 1.08 V 125 C, maximum RC       both       r27
``altair_bse_typ_1p20V_25C.lib``    timing model, 1.20 V 25 C, nominal RC        both       r27
``altair_bse_fast_1p32V_m40C.lib``  timing model, 1.32 V -40 C, minimum RC       both       r27
``altair_bse.v``                    final netlist with the nine scan chains      all        r27
``altair_bse.def``                  final layout                                 all        r27
``altair_bse_spares.txt``           free spare and tie cells: master, cluster,   all        r27
                                    role, place and orientation
``altair_bse_rcmax.spef``           parasitics, maximum RC (slow corner)         all        r27
``altair_bse_rcnom.spef``           parasitics, nominal RC (typical corner)      all        r27
``altair_bse_rcmin.spef``           parasitics, minimum RC (fast corner)         all        r27
``altair_bse_func_CORNER.sdc``      functional constraints resolved at CORNER    ``func``   r27
``altair_bse_shift_CORNER.sdc``     shift constraints resolved at CORNER         ``shift``  r27
=================================== ============================================ ========== =======

- The SPEF files come from one extraction with the kit's rules, with every capacitance scaled by
  1.12 (maximum) or 0.88 (minimum) and resistance left nominal, as sign-off does.
- Each SDC file is the mode's committed constraints as read on the routed layout at one corner,
  written back with every value resolved, in ns and pF. The port budgets name the register nearest
  the mean clock arrival at that corner, so the three files of a mode differ in that name only.
  They hold exactly the lines that sign-off read at that corner and mode.
- Each timing model is written from its own corner's SPEF in a session with only that corner
  loaded. It models both modes, with ``scan_en`` and ``scan_mode`` left free. Its checks,
  clock-to-output arcs and clock-tree arcs already hold sign-off's 5% OCV (0.95 early, 1.05 late),
  so the chip should not derate the block's arcs again. The early clock-to-output arcs are a few
  picoseconds shorter, and the setup checks as much longer, by the clock pin's own wire inside the
  block (3.0 ps on ``clk`` and 8.2 ps on ``ring_clk`` at the slow corner, stated in each file),
  because the chip times that wire once more through the pin's capacitance. Its clock insertion
  counts only when the chip times ``clk`` and ``ring_clk`` as propagated clocks.
- SRAM timing inside the models comes from the kit's SRAM Liberty models, so the figures that rest
  on it are estimates. ``doc/timing.rst`` compares the models with the flat layout.

Placement at the chip
---------------------

- The pins assume that ``corr_`` faces the correlator bank on the west and ``res_`` faces the
  receiver processor on the south.
- Signals use Metal1 to Metal5 only. The block's grid uses Metal5 and TopMetal1. Nothing of the
  block is drawn on TopVia2 or TopMetal2, which are free over the whole block for the chip's supply
  and routing. The abstract obstructs Metal1 to TopMetal1 everywhere else.

Keep-out
--------

The northeast corner, from (1716.865, 1238.895) um to the block's corner (2146.08, 1651.86) um, is
reserved for the chip's process and temperature monitor. It is one fifth of the width by one quarter
of the height. The block draws nothing there on any layer, and its abstract has no obstruction or
pin there, so the chip may place the monitor and route to it on every layer. ``make check-layout``
checks both the abstract and the final GDS.

The block's own shapes run up to the keep-out's west and south edges. The nearest are the N-well of
fill cells 0.145 um west of it, SRAM edge cells (Metal1 0.285 um away) and Metal5 and via shapes of
the grid about 2.5 um away. The chip must therefore keep the kit's spacing rules from those edges,
as from any block edge, for example with a placement halo of 1 um around the monitor.

Pins
----

============ ============================= ==========================================
Ports        Edge                          Note
============ ============================= ==========================================
``corr_``    west, beside slice 0          with ``clk`` and ``rst_n``
``res_``     south, below the hub strip
``scan_``    south, east of the array
``ring_``    north, west half
============ ============================= ==========================================

Supply
------

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps, 2.2 um wide, in
pairs of one VDD and one VSS strap 12.5 um apart, every 75.6 um. East of the keep-out's west edge they stop 1.6 um below
it. The chip feeds them from horizontal TopMetal2 straps with a via array at each crossing.

The static IR-drop figure in ``README.md`` (0.060% in release 1.2, at 47.88 mW) assumes that the chip's TopMetal2 straps cross the block
every 151.2 um for each net, with VDD and VSS straps interleaved 75.6 um apart, and that each
crossing is an ideal source. It counts only the drop inside the block. The chip's own grid adds its
drop on top, so the chip must keep its share within the 3% budget and place its straps no wider
apart than that.

Clocks and resets
-----------------

- ``clk`` is the 120 MHz compute clock. ``ring_clk`` runs the configuration ring at 20 MHz and is
  asynchronous to ``clk``.
- Both clocks enter on their ports and are buffered inside. Drive each from one clean source; the
  block's insertion delay is in the timing models and in ``doc/timing.rst``.
- ``rst_n`` may be asserted and released at any time, without a clock. The block synchronizes its
  release to ``clk``, and the registers leave reset two ``clk`` edges later.
- ``ring_rst_n`` must be released on a rising ``ring_clk`` edge, since it is timed like
  ``ring_in`` and has no release synchronizer inside the block. It may be asserted at any time,
  also just after an update, whose configuration the engine still takes.
- The ring's update toggle is cleared on ``ring_clk`` edges while ``ring_rst_n`` is low, not by the
  assertion itself. Give ``ring_clk`` at least one rising edge in the ring reset after power-up: the
  block works without it, but a four-state simulation shows the toggle, and the configuration that
  the engine takes after the ring's release, as unknown until that edge.
- In scan mode (``scan_mode`` high) ``rst_n`` reaches the registers directly and every clock gate
  is open. Both clocks then come from the tester at 20 MHz.

Port timing
-----------

Port budgets count from the mean clock arrival at the registers, and both directions assume the
outside delay below, with minimum delays of 0 ns.

============ ======================== =============================================
Ports        Outside delay (max)      Load and drive
============ ======================== =============================================
``corr_``    3.75 ns                  inputs driven by ``sg13g2_buf_4``
``res_``     3.3 ns                   outputs drive 10 fF
``ring_``    20 ns on ``ring_clk``
others       3.3 ns
============ ======================== =============================================

Scan
----

There are nine chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 are clocked by ``clk``
and chain 8 by ``ring_clk``. ``scan_en`` selects shift, and ``scan_mode`` must be held high for the
whole test. Of the 72 spare flops of release 1.3, the two that release 1.4 uses are on chains 0
and 1 and the other 70 are on no chain; a fix that puts one into use also splices it into a chain
(``doc/plan.rst``, Spare cells and Metal-only fix), and the test patterns change. Release 1.4's
chains hold 414 flops each but chain 7 with 413, and chain 8 holds 38.

Timing and congestion
---------------------

``doc/timing.rst`` gives the slack of each mode at each corner with its worst paths, the clock
insertion and skew, the port budgets and the routing usage.
