Timing and congestion
=====================

This note gives the routed block's timing at each corner, its clock tree, the port budgets it was
closed against, how the hand-off timing models compare with the flat layout, and where routing is
tightest. Timing figures come from the whole sign-off run r13 (commit ``3373002``), which extracts
the layout afresh and times each mode at each corner in a session of its own, with 5% OCV on cells
and nets. The slow corner is timed with maximum RC and the fast corner with minimum RC, with every
capacitance 12% above or below the nominal extraction.

Release 1.1's ECO (run r16) left every figure below as it was, to the last digit given, except
where noted. Its new cones sit among the configuration registers, far from the worst paths. At the
slow corner, without OCV, the ECO script's own first look gave ``u_config_sync.config_taken`` 5.29 ns
of setup slack and 0.72 ns of hold slack. The clock report differs only in the typical corner's
mean insertion (1.099 ns against 1.098 ns), and the flow's IR drop on VSS fell from 0.351% to
0.346%. Release 1.1's timing models lie within 0.054 ns of its flat layout at every port, as release
1.0's did.

Release 1.2's power ECO (run r20) added 156 cells in the slices' channels and the sequencer's area
and rerouted 262 nets. Setup at the slow corner fell to +0.488 ns on the same worst path (below), and
hold to +0.158 ns (slow), +0.103 ns (typical) and +0.059 ns (fast); every other figure in the slack
table moved by under 2 ps. The new ``A_MEN`` paths have +1.852 ns of setup at the slow corner and
+0.345 ns of hold at the fast one, with the macros clocked early as before. The clock report's
insertion ranges moved by at most 3 ps (slow 1.668 to 1.772 ns, mean 1.725 ns, skew 0.103 ns), and
the SRAMs are still 0.392 ns ahead of the mean. Release 1.2's timing models lie within 0.054 ns of
its flat layout at every port. The flow's own vectorless IR drop rose from 0.378% to 0.389% on VDD
with the new cells; sign-off's, at the workload's lower power, fell from 0.062% to 0.060%.

Release 1.3's spare cells (run r23) have tied inputs and open outputs, so they add no timed path.
The router moved the wires of 387 existing nets aside to reach their pins, 19 clock leaf nets among
them. Setup at the slow corner fell to +0.481 ns on the same worst path, the typical and fast
corners' setup and every hold figure moved by under 1 ps, sign-off's clock skew rose from 98.3 to
103.7 ps and the mean insertion by 1 ps.

Release 1.4's fix (run r27) rewired nine spares in metal and rerouted 41 nets: the 40 whose pins
changed and one neighbour. Setup at the slow corner fell to +0.474 ns on the same worst path, in
slice 0, whose launch clock leaf and one gate's load grew by about 1 fF from new wires nearby; every
other slack figure moved by under 2 ps, and shift mode by under 0.1 ps. The new paths are far from
critical: ``res_data[37]`` has 1.7 ns of setup slack at the slow corner and the two new registers
more than 4 ns, from placement estimates before the run. The two spare flops joined clock leaves
``clknet_leaf_55_clk`` and ``clknet_leaf_62_clk``; the clock report counts 3311 registers on ``clk``
with insertion from 1.668 to 1.777 ns at the slow corner and a skew of 0.109 ns, and sign-off's
clock skew reads 103.8 ps (103.7 ps before).

Release 1.5's fix (run r35) rewired two spares and two pins of ``u_ring.update_toggle`` in metal
and rerouted 7 nets. Shift mode's setup, the ring-to-``clk`` crossing, fell by 1.5 ps to +7.313 ns
at the slow corner, since the new wires run beside the ring's registers; every other figure of
sign-off's slack table is release 1.4's to the digit given, sign-off's clock skew reads 103.8 ps,
and sign-off times 18,070 endpoints, the toggle's two reset checks fewer. ``ring_rst_n`` now reaches
the toggle's data pin through the spare ``nand2`` and inverter, a path on ``ring_clk`` with the
port's 20 ns budget and, from the fix plan's placement estimate, 27.0 ns of setup and 0.90 ns of
hold slack at the slow corner; the toggle's recovery and removal checks are gone with its reset.
Release 2.1 made the same change on the 133 MHz grade (below); its shift setup fell by 0.5 ps to
+6.471 ns, and every other figure of the grade's tables stayed as it was.

Every path into or out of an SRAM is timed with the kit's SRAM Liberty models, whose setup, hold
and clock-to-output figures we could not check against silicon or a transistor-level run. Figures
on those paths are estimates.

Slack
-----

=================== ================== ================== ==================
Check               slow, 1.08 V 125 C typ, 1.20 V 25 C   fast, 1.32 V -40 C
=================== ================== ================== ==================
``func`` setup      +0.499 ns          +2.756 ns          +3.317 ns
``func`` hold       +0.159 ns          +0.104 ns          +0.059 ns
``func`` recovery   +2.849 ns          +3.653 ns          +4.094 ns
``func`` removal    +0.847 ns          +0.487 ns          +0.298 ns
``shift`` setup     +7.317 ns          +7.707 ns          +7.936 ns
``shift`` hold      +0.159 ns          +0.104 ns          +0.059 ns
=================== ================== ================== ==================

The worst path of each check:

============================ ========================================= =========================================
Check, corner                Startpoint                                Endpoint
============================ ========================================= =========================================
``func`` setup, slow         ``g_slice[0].u_slice.read_field[96]``     ``g_slice[0].u_slice.sum[156]``
``func`` setup, typ and fast ``corr_valid`` (port)                     ``u_input.count_extra[5]``
``func`` hold, every corner  ``g_slice[0].u_slice.partial[7]``         SRAM ``g_slice[0].u_slice.u_low.u_macro/A_DIN[7]``
``func`` recovery            ``rst_n`` (port, bounded at 8.333 ns)     ``u_reset_sync.stages[0]``
``func`` removal             ``u_reset_sync.stages[1]``                ``g_slice[0].u_slice.partial[88]``
``shift`` setup              ``u_ring.shadow[14]``                     ``u_config_sync.taken_dump_length[6]``
============================ ========================================= =========================================

- At the slow corner the dump lane's 32-bit add binds: a read register through the adder into
  ``sum``. Read class by class on release 1.4's layout (run r30), the accumulator add into
  ``A_DIN`` and the closing select follow about 0.22 ns behind it, and the SRAM read has about
  1.1 ns. At the faster corners the logic has room and the correlation input ``corr_valid``,
  which has 3.75 ns of its cycle outside, binds.
- Hold is tightest at the SRAMs' data and address pins. The SRAMs are clocked early (below), so
  the registers that feed them launch late against the SRAM's clock, and delay cells sit at those
  pins. The margin rests on the SRAM model's hold figure.
- The ``shift`` setup path is the ring-to-``clk`` crossing, bounded at one ``clk`` period by
  ``set_max_delay``. Shift itself runs at 20 MHz with over 40 ns of slack.

Clock tree
----------

The tree was built on ``clk`` and ``ring_clk`` from their ports. ``make clock-report`` reads the
final layout with each corner's own parasitics and gives the late arrival of the rising edge, with
the 5% derate, at every register and SRAM clock pin (run r13).

=========================================== ================ ================ ================
Figure                                      slow             typ              fast
=========================================== ================ ================ ================
``clk`` insertion, 3,309 registers          1.665-1.769 ns   1.053-1.135 ns   0.718-0.781 ns
``clk`` mean arrival                        1.722 ns         1.098 ns         0.752 ns
``clk`` skew                                0.104 ns         0.082 ns         0.063 ns
``clk`` port registers, largest offset      0.055 ns         0.043 ns         0.032 ns
``clk`` SRAM clock pins, ahead of the mean  0.391 ns         0.247 ns         0.162 ns
``ring_clk`` insertion, 38 registers        0.462-0.467 ns   0.292-0.297 ns   0.198-0.204 ns
``ring_clk`` skew                           0.004 ns         0.006 ns         0.006 ns
=========================================== ================ ================ ================

The SRAMs are clocked about 0.4 ns early at the slow corner on purpose, to give the read path that
margin. It is planned in ``doc/plan.rst``.

Port budgets
------------

Each port's outside delay counts from the mean clock arrival at the registers. The SDC does that
with ``-reference_pin`` on the register nearest the mean, which is why the resolved constraints
differ by corner. Minimum delays are 0 ns. Inputs are driven by ``sg13g2_buf_4`` and outputs load
10 fF.

=============================================== ============== ============== ==============
Ports                                           Clock          ``func``       ``shift``
=============================================== ============== ============== ==============
``corr_valid``, ``corr_som``, ``corr_i``,       ``clk``        3.75 ns        20 ns
``corr_q``, ``corr_ready``
``res_valid``, ``res_data``, ``res_last``,      ``clk``        3.3 ns         20 ns
``res_ready``
``ring_in``, ``ring_out``, ``ring_shift``,      ``ring_clk``   20 ns          20 ns
``ring_update``, ``ring_rst_n``
``scan_in[0:7]``, ``scan_out[0:7]``             ``clk``        3.3 ns         20 ns
``scan_in[8]``, ``scan_out[8]``                 ``ring_clk``   3.3 ns         20 ns
``scan_en``, ``scan_mode``                      ``clk``        held at 0      held at 1
``rst_n``                                       ``clk``        3.3 ns, and    held at 1
                                                               the release
                                                               within
                                                               8.333 ns
=============================================== ============== ============== ==============

Hand-off timing models
----------------------

Each Liberty view is written from its own corner's parasitics, in a session with only that corner
loaded. The writer derates the checks by the constraints' 5% OCV but leaves the clock-to-output
and clock-tree arcs at nominal delay, so ``flow/views.tcl`` scales those arcs afterwards, by 0.95
for the early and 1.05 for the late ones. The chip also drives a clock pin into the model's lumped
pin capacitance, which holds the block's own wire from the pin to its first buffer, and then times
that wire again through the arcs. The early clock-to-output arcs are therefore shortened, and the
setup checks lengthened, by that wire's delay (slow corner: 3.0 ps on ``clk``, 8.2 ps on
``ring_clk``), which each file states on its second line.

To compare them with sign-off, ``make compare-views`` times a few ports twice at each corner: on
the flat routed layout with the hand-off SDC and SPEF of that corner, and on the model alone in a
wrapper, clocked through its pin with the same budgets. The wrapper takes the reference register's
late arrival for setup and its early one for hold, as the flat timer does, and derates its own
drivers but not the model. The flat figures equal sign-off's wherever sign-off's per-endpoint
listing shows the port. The check fails where a model reads a check more than 5 ps better than the
flat layout or more than 0.1 ns off either way. Release 1.3's models (run r23):

========== ================ ====== ============= ============= ===========
Corner     Port             Check  Flat          Model         Model - flat
========== ================ ====== ============= ============= ===========
slow       ``corr_valid``   setup  +1.766 ns     +1.764 ns     -0.002 ns
slow       ``corr_valid``   hold   +0.363 ns     +0.361 ns     -0.002 ns
slow       ``res_ready``    setup  +1.693 ns     +1.690 ns     -0.003 ns
slow       ``res_data[0]``  setup  +4.039 ns     +4.034 ns     -0.005 ns
slow       ``res_data[0]``  hold   +0.593 ns     +0.593 ns     0.000 ns
slow       ``ring_out``     setup  +28.374 ns    +28.364 ns    -0.010 ns
slow       ``ring_out``     hold   +1.099 ns     +1.099 ns     0.000 ns
typ        ``corr_valid``   setup  +2.755 ns     +2.754 ns     -0.002 ns
typ        ``res_data[0]``  setup  +4.333 ns     +4.329 ns     -0.004 ns
fast       ``corr_valid``   hold   +0.117 ns     +0.115 ns     -0.002 ns
fast       ``res_data[0]``  hold   +0.198 ns     +0.196 ns     -0.002 ns
fast       ``ring_out``     hold   +0.366 ns     +0.365 ns     -0.001 ns
========== ================ ====== ============= ============= ===========

Over the 66 comparisons the models read at most 1 ps better than the flat layout (``corr_ready``
hold at slow) and at most 10 ps worse (``ring_out`` setup at slow). Before the arcs were derated
(release 1.2's models, run r24), ``ring_out`` hold read 47 ps optimistic at slow and the outputs on
``clk`` up to 54 ps pessimistic: the arcs lacked the derate, and the wrapper took the reference
register's late arrival for hold, two errors that partly cancelled. The models hold the block's
clock insertion as clock-tree arcs, which count only where the chip times the block's clocks as
propagated.

Routing
-------

The final global route (run r13's layout, unchanged since r10) uses these shares of the tracks,
with no overflow on any layer. Metal1 carries only the cells' own pins.

=========== ================ ============ ========== ==================
Layer       Resource (gcell  Demand       Usage      Routed wire
            edges x tracks)                          (sign-off, r13)
=========== ================ ============ ========== ==================
Metal2      344,718          36,732       10.7%      330,271 um
Metal3      403,823          61,421       15.2%      494,037 um
Metal4      498,560          50,180       10.1%      324,803 um
Metal5      751,880          65,722       8.7%       415,309 um
Total       1,998,981        214,055      10.7%      1,564,419 um
=========== ================ ============ ========== ==================

The signal nets hold 183,794 vias. No signal wire lies on Metal1, TopMetal1 or TopMetal2.

The tightest window, (921.6, 676.8) to (950.4, 705.6) um, is filled to 87% of what detailed routing
can use. It lies at the east mouth of the hub's corridor, where the wires between the hub and the
slices of column 2 and 3 turn into the gap between those slices' SRAMs. The SRAM pin edges, which
face the channels, come next. The detailed router finished with no violation.

133 MHz grade
-------------

The 133 MHz grade is a layout of its own, closed at 7.5 ns (``doc/plan.rst``, 133 MHz grade). Its
figures come from the whole sign-off run r32 on the grade's final layout, spares included, with the
same corners, extraction and 5% OCV as above.

=================== ================== ================== ==================
Check               slow, 1.08 V 125 C typ, 1.20 V 25 C   fast, 1.32 V -40 C
=================== ================== ================== ==================
``func`` setup      +0.199 ns          +1.883 ns          +2.444 ns
``func`` hold       +0.246 ns          +0.134 ns          +0.069 ns
``func`` recovery   +0.969 ns          +2.136 ns          +2.786 ns
``func`` removal    +1.088 ns          +0.683 ns          +0.465 ns
``shift`` setup     +6.472 ns          +6.868 ns          +7.099 ns
``shift`` hold      +0.246 ns          +0.134 ns          +0.069 ns
=================== ================== ================== ==================

============================ ========================================= =========================================
Check, corner                Startpoint                                Endpoint
============================ ========================================= =========================================
``func`` setup, slow         ``u_sequencer.corr_i[2]``                 ``g_slice[3].u_slice.closing_partial[9]``
``func`` setup, typ and fast ``corr_valid`` (port)                     ``u_input.corr_ready``
``func`` hold, slow          ``corr_valid`` (port)                     ``u_input.som_waiting``
``func`` hold, typ and fast  ``scan_in[1]`` (port)                     ``g_slice[0].u_slice.sum[26]``, scan input
``func`` recovery            ``rst_n`` (port, bounded at 7.5 ns)       ``u_reset_sync.stages[1]``
``func`` removal             ``u_reset_sync.stages[1]``                ``g_slice[0].u_slice.peak[37]``
``shift`` setup              ``u_ring.shadow[1]``                      ``u_config_sync.taken_grid_last[1]``
============================ ========================================= =========================================

The path classes at the slow corner (``scripts/path_classes.tcl`` with sign-off's parasitics), worst
first. The closing select and the noise sum, which would have failed on release 1.4's layout at
7.5 ns, and the SRAM read are the three nearest the limit:

==================== =========== =====================================================================
Class                Slack       Worst path
==================== =========== =====================================================================
Closing select       +0.199 ns   ``u_sequencer.corr_i[2]`` to ``closing_partial[9]``, slice 3
Noise sum            +0.331 ns   ``read_field[96]`` to ``sum[159]``, slice 0
SRAM read            +0.334 ns   ``A_DOUT[22]`` to ``read_field[94]``, slice 0
SRAM enables         +0.442 ns   ``stage[7]`` to ``A_MEN``, slice 1
Other                +0.644 ns   ``result_lane[1]`` to ``winner_cell[6]``
Peak loop            +0.697 ns   ``read_field[48]`` to ``peak[51]``, slice 1
SRAM write data      +0.835 ns   ``slice_energy[2]`` to ``A_DIN[48]``, slice 2
Input ports          +0.890 ns   ``corr_valid`` to ``corr_ready``
``rst_n`` bound      +0.969 ns   ``rst_n`` to the synchronizer
Reset removal        +1.088 ns   synchronizer to ``peak[37]``, slice 0
Squares              +1.972 ns   ``in_phase_square[1]`` to ``energy[15]``
Output ports         +2.071 ns   ``peak_cell[4]`` to ``scan_out[2]``
SRAM address         +2.909 ns   ``sram_address[5]`` to ``A_ADDR[5]``
Reset recovery       +4.941 ns   synchronizer to ``hold[73]``, slice 0
Ring crossing        +6.472 ns   ``shadow[1]`` to ``taken_grid_last[1]``
==================== =========== =====================================================================

The grade's clock tree (``make g133-clock-report`` on the final layout, run r32). The SRAMs' 0.9 ns
advance is built by delaying the register branches, so the insertion at the registers is about
0.7 ns longer than release 1.4's at the slow corner, and the tree takes 4.12 mW against 3.48 mW.

=========================================== ================ ================ ================
Figure                                      slow             typ              fast
=========================================== ================ ================ ================
``clk`` insertion, 3,311 registers          2.350-2.501 ns   1.509-1.590 ns   1.020-1.098 ns
``clk`` mean arrival                        2.410 ns         1.549 ns         1.066 ns
``clk`` skew                                0.151 ns         0.081 ns         0.078 ns
``clk`` port registers, largest offset      0.091 ns         0.041 ns         0.038 ns
SRAM clock advance (latest SRAM pin to the  0.984 ns         0.631 ns         0.428 ns
mean of the 480 read registers)
``ring_clk`` insertion, 38 registers        0.382-0.387 ns   0.256-0.262 ns   0.189-0.196 ns
=========================================== ================ ================ ================

The grade's final global route used 11.1% of the tracks (Metal2 10.8%, Metal3 14.5%, Metal4 10.5%,
Metal5 9.6%) with no overflow. The tightest window, (792.0, 878.4) to (820.8, 907.2) um, is filled
to 90% of what detailed routing can use, at the west side of the hub where the energy stage's fence
begins. The models compare with the flat layout in 58 port checks, from 11 ps worse to equal.
