r30: trial of release 1.4's sources at 7.5 ns
=============================================

Before any RTL change for the 133 MHz grade, release 1.4's patched sources were synthesized and
placed at 7.5 ns with the grade's constraints (``constraints/grade_133``), the SRAM clock pins
0.9 ns early as ideal latency, scan flops, clock gates, OCV and uncertainty in
(``make t133-place``, flow of commit ``a981714``). The tree was then built on it as well
(``make t133-cts``) to see what the tree takes. Each path class was read with
``scripts/path_classes.tcl`` at the slow corner.

Release 1.4 at 7.5 ns
---------------------

On release 1.4's own routed layout with its sign-off parasitics, at 8.333 ns less 0.833 ns::

   path_class name=dump_sum       slack=+0.474 -> -0.359   10 of 640 endpoints fail
   path_class name=sram_din       slack=+0.696 -> -0.137    7 of 480
   path_class name=closing_select slack=+0.699 -> -0.134    2 of 550
   path_class name=sram_read      slack=+1.097 -> +0.264

Release 1.4's worst path, +0.474 ns, is the noise sum of slice 0, not the SRAM read, whose slack has
stood near +1.10 ns since release 1.0.

Trial
-----

Synthesis at 7.5 ns gave 20,717 cells and 3,349 registers (release 1.4: 19,884). Placed, with ideal
clocks, and after the tree::

   class            placed    tree
   sram_read        +0.838   +0.776   A_DOUT[21] -> read_field[21], slice 0
   dump_sum         +0.939   +0.799   read_field[24] -> sum[62], slice 0
   closing_select   +1.024   +0.815   corr_q[1] -> closing_partial[21], slice 1
   other            +1.075   +0.916   result_lane[2] -> winner_slice[1]
   sram_control     +1.147   +1.026   stage[7] -> A_MEN
   peak_loop        +1.229   +1.043   read_field[49] -> peak[50]
   input_ports      +1.237   +1.056   corr_valid -> count_extra[5]
   sram_din         +1.275   +1.139   slice_energy[0] -> A_DIN[61], slice 2
   output_ports     +1.453   +1.409   read_field[108] -> scan_out[3]
   squares          +1.883   +1.762   quadrature_square[3] -> energy[14]
   sram_addr        +3.459   +3.336   sram_address[4] -> A_ADDR[4]
   reset_recovery   +4.554   +4.448
   ring_crossing    +5.733   +5.712

No class fails, and the worst has more than 5% of the period in hand. The noise sum, the write data
and the closing select fail only on release 1.4's layout, whose synthesis aimed at 8.333 ns. So the
grade takes no RTL change: the shortened accumulator add and the carry-select noise sum that the
plan held ready were not applied, and ``bse_input`` stays as it is.

The flow's own report after the tree read -0.861 ns in its ``path delay`` group. These are the
flow's bound of one period from ``scan_en`` and ``scan_mode`` to the scan enables and clock gates,
and ``rst_n`` through the synchronizer's scan bypass. Sign-off holds both ports by case analysis in
``func`` and gives them 20 ns in ``shift``, so this bound only sizes the scan enable tree. The
routed grade closes it (run r31).
