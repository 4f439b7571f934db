r07: first routed GDS
=====================

Commit ``06cf620``, with the fixes of r04 to r06, taken from synthesis to GDS and views by
``make route gds views`` (about 2 min 40 s on 8 threads).

Flow figures
------------

========================== ================================ ================================
Stage                      Slow corner (setup / hold)       Fast corner (setup / hold)
========================== ================================ ================================
placement, ideal clocks    +0.758 / -0.568 ns               +3.031 / -0.239 ns
clock tree, after repair   +0.45 / +0.160 ns                +2.17 / +0.100 ns
global route               +0.59 ns, TNS 0, overflow 0
detailed route             0 violations after 5 passes, 0 antenna violations
========================== ================================ ================================

The routed block has 23,323 placed cells (412,972 um2) besides fill, with 3,327 scan flops, 23
ties and 417 delay cells. 338 of the delay cells drive SRAM pins directly, at a median of 8.9 um
from the pin. The die is 2144.16 by 1651.86 um, 46.6% of the core is used, or 49.0% of the core
less the keep-out. The equivalence checker proved both the stitched placed netlist and the final
netlist equal to the RTL, with ``scan_en`` held low and the scan outputs taken off both sides.

The flow's own static IR drop, at the typical corner with default activity (49.3 mW) and the
supply fed only at 594 points where TopMetal2 straps every 151.2 um cross the TopMetal1 pins:

::

   VDD worst drop 3.96 mV, 0.330 % of 1.2 V
   VSS worst drop 3.89 mV, 0.324 % of 1.2 V

Sign-off checks on this layout
------------------------------

``signoff run --only slack,electrical,clocks`` and ``--only placement,macros,grid,routing,antenna``
passed everything but one slack item:

::

   slack FAIL 39/42: recovery/shift -15.585 ns slow: rst_n to RESET_B, 3,287 of 3,325 endpoints

The shift-mode constraints gave ``rst_n`` the 20 ns input budget of every port and also its
8.333 ns bound, which the input delay alone exceeds. The tester holds ``rst_n`` inactive for the
whole shift, so commit ``d7db043`` states that by case analysis in shift mode. The functional mode
keeps the bound, which it meets by 2.55 ns. After the change ``--only slack`` passed 42 of 42:

::

   figures: period_ns=8.333 setup_slack_ns=0.83165 hold_slack_ns=0.034151

The fast-corner hold margin is thin, 34 ps on ``g_slice[3]`` partial bit 51 into ``A_DIN[55]`` of
its lower macro. The flow repairs hold to 0.1 ns on one nominal extraction, and sign-off's
minimum-RC extraction reads less.
