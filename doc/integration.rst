Integration notes
=================

Altair-BSE is delivered as one flat hard macro, ``altair_bse``, in IHP SG13G2. These notes list
what the chip must provide and what it receives. The ports and their behaviour are specified in
``doc/interface.rst``, and the plan with its derivations is ``doc/plan.rst``.

Views
-----

``make views`` builds every hand-off view from the committed sources into ``build/flow/views/``.

================================ ==========================================================
View                             Contents
================================ ==========================================================
``altair_bse.gds``               layout, merged with the kit's cells and SRAMs
``altair_bse.lef``               abstract: outline, pins, obstructions on Metal1 to Metal5
``altair_bse_slow.lib``          timing model at 1.08 V, 125 C
``altair_bse_typ.lib``           timing model at 1.20 V, 25 C
``altair_bse_fast.lib``          timing model at 1.32 V, -40 C
``altair_bse.def``               final layout, for the chip's own extraction
``altair_bse.v``                 final netlist with scan chains
``altair_bse.spef``              parasitics of the final layout, nominal extraction
``altair_bse.sdc``               functional-mode constraints as the flow last read them
================================ ==========================================================

Each Liberty view is written in a session of its own, with only its corner loaded, from an SDC
without the driving-cell lines. The SRAM timing inside the views comes from the kit's SRAM Liberty
models, so figures that rest on them are estimates of the memories' timing.

Placement at the chip
---------------------

- The pins assume that ``corr_`` faces the correlator bank on the west and ``res_`` faces the
  receiver processor on the south.
- The northeast corner of the outline, one fifth of the width by one quarter of the height, is
  left empty on every layer for the chip's process and temperature monitor.
- Signals use Metal1 to Metal5 only. The block's grid uses Metal5 and TopMetal1. TopMetal2 is free
  over the whole block for the chip's own supply and routing.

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

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps. The chip feeds them
from TopMetal2 straps that cross them. The static IR-drop figure in ``README.md`` assumes the
feed-point pitch named in its run record, and counts only the drop inside the block. The drop of
the chip's own grid comes on top, so the chip must keep its share within the 3% budget.

Clocks and resets
-----------------

- ``clk`` is the 120 MHz compute clock. ``ring_clk`` runs the configuration ring at 20 MHz and is
  asynchronous to ``clk``.
- ``rst_n`` may be asserted and released at any time. The block synchronizes its release.
- ``ring_rst_n`` must be released on a rising ``ring_clk`` edge, since it is timed like
  ``ring_in`` and has no release synchronizer inside the block.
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
whole test.

Timing and congestion
---------------------

The figures below come from the whole sign-off run r10 on extracted parasitics, with the SRAMs
timed by the kit's SRAM Liberty models, so their share is an estimate.

============================== ================== ================== ==================
Check                          slow, 1.08 V 125 C typ, 1.20 V 25 C   fast, 1.32 V -40 C
============================== ================== ================== ==================
``func`` setup slack           +0.499 ns          +2.756 ns          +3.317 ns
``func`` hold slack            +0.159 ns          +0.104 ns          +0.059 ns
``shift`` setup slack          +7.317 ns          +7.707 ns          +7.936 ns
``shift`` hold slack           +0.159 ns          +0.104 ns          +0.059 ns
============================== ================== ================== ==================

- The worst setup path is a dump lane's 32-bit sum, from a read register through the adder into
  ``sum``. The SRAM read into its read register and the accumulator add into ``A_DIN`` follow
  closely. The SRAM clock pins are planned about 0.37 ns ahead of the registers' mean arrival at
  the slow corner, which gives the read path that margin.
- Hold is tightest at the SRAMs' ``A_DIN`` and ``A_ADDR`` pins at the fast corner. 338 delay cells
  sit at those pins, most within 10 um.
- ``clk`` reaches its registers 1.58 to 1.67 ns after the port at the slow corner, with 87 ps of
  skew, and the port registers lie within 47 ps of the mean. ``ring_clk`` reaches its 38
  registers after 0.43 ns with 3 ps of skew.
- Global routing uses 11% of the tracks overall, at most 15% on Metal3, with no overflow. The
  tightest places are the mouths of the hub's corridor, where the wires between the two rows of
  slices turn into the channels, and the SRAM pin edges. Nothing of the chip should be routed over
  the block below TopMetal2.
