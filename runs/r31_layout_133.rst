r31: layout of the 133 MHz grade
================================

The grade was built from synthesis to GDS with release 1.4's sources at 7.5 ns (``make g133-layout
g133-views``), signed off with the checks that the layout changes between layouts. It took five layouts, each a
few minutes from synthesis to views.

First layout
------------

Synthesis gave 20,717 cells. ``flow/floorplan.py`` derived the channels again: 279.72 um for slices
0 and 2 and 243.36 um for slices 1 and 3 (release 1.4: 272.52 and 236.16). Global routing ended
with no overflow (11.0% of the tracks used). Release 1.3's spare plan, applied to the routed
layout, placed 72 clusters, 2030 cells. A whole sign-off run passed every check but one::

   FAIL  frozen       2 of 4 items passed
         fail pins: 90 changes: clk (was Metal3 0.0 543.8 0.72 544.0, is Metal3 0.0 547.16 0.72 547.36), ...
         fail pin_order: 85 changes: ...
   figures: power_mw=52.097 period_ns=7.5 setup_slack_ns=0.78195 hold_slack_ns=0.092802

The pin placer had placed the pins in release 1.0's regions but at new places for the new
placement. ``flow/pins_frozen.tcl`` now moves every signal pin to the place that release 1.4's
released abstract (``views/altair_bse.lef``) gives it, after the pin placer and before the
placement that sees the pins. A first try as a hook after pin placement changed nothing, since the
flow writes that stage's database before the hook runs.

The own spare check also failed on the first layout::

   check_spares: farthest cell output104 at 101.4 um from its nearest cluster c07_02 (reach 100 um)
   check_spares: reach: FAIL, 1 misses

The plan had every cell within 99.7 um of a planned centre, and placing the clusters into free
sites moved their means by up to 1.7 um. The cell lies at the west edge of bin ``c07_01``, whose
cells sit mostly at its east side. ``flow/spare_plan.py`` takes ``--margin`` (5 um for the grade):
a cell farther than the reach less the margin from every centre pulls its own bin's centre toward
it, and the plan fails if any cell is still beyond. Here ``c07_01`` moves 12.9 um west and every
cell is within 95.0 um of a planned centre. Without the option the plan of release 1.3 comes out
byte for byte as before.

Second and third layouts
------------------------

With the pins frozen, global routing ended one Metal3 track over on one gcell edge::

   Metal3          403822         63364           15.69%             1 /  0 /  1
   violation type: Horizontal congestion ... capacity:17 usage:18
   bbox = (928.8000, 871.2000) - (936.0000, 878.4000)

The edge lies at the mouth of slice 3's channel onto the hub, where column 2 starts at x = 932.16
um and the channel's floor meets the top of macro ``3 low``. The router reported free tracks on it.
The grade's global routing gives Metal3 0.35 of its tracks in place of 0.40
(``flow/grt_setup_133.tcl``), the next step of the trend that set release 1.0's adjustments. The
third layout routed with no overflow, but sign-off's slack check failed on one endpoint::

   fail setup/func/slow_1p08V_125C: -0.13913 ns (at least 0), u_sequencer.corr_i[5]$_DFFE_PN0P_/Q
        to g_slice[3].u_slice.closing_partial[10]$_DFF_PN0_/D; 1 of 7286 endpoints miss

The path is the closing select of slice 3, from the sequencer's correlation register across about
1 mm of buffered wire to the far column, then the partial add. The same layout and path read:

============================================ ==========
Parasitics                                   Slack
============================================ ==========
The flow's own extraction (``6_final.spef``) +0.275 ns
OpenROAD's nominal extraction                +0.267 ns
Sign-off's maximum RC (capacitance x 1.12)   -0.139 ns
============================================ ==========

The flow repairs with nominal estimates, so it never saw the slow corner's 12% more capacitance,
which costs this wire-heavy path 0.41 ns. ``flow/rc_corners_133.tcl`` sets each layer's and wire's
capacitance at 1.12 times the kit's figure for the slow corner and 0.88 times for the fast, as
sign-off does, and the grade's repairs after placement, after the tree and after global routing
read it. On the tree stage's database it moved the slow corner's worst estimate from +0.055 to
-0.056 ns, which the repair then works on.

Fourth layout
-------------

Setup then met (+0.270 ns) and hold (+0.067 ns), but the electrical check failed on slew at the
typical and fast corners::

   fail slew/func/fast_1p32V_m40C: 106 pins over; worst g_slice[0].u_slice.u_high.u_macro/A_BIST_DIN[63]
        0.4827 ns (at most 0.38)

Every tied input of an SRAM shared one tie cell of its value: 142 to 150 pins on the tie-low net
and 65 on the tie-high net, spread along the 784 um pin edge, with the tie cell at one end. Release
1.4's worst such pin had 0.333 ns against 0.38 ns, so the margin was always small.
``flow/ties_split_133.tcl`` splits each of the 16 SRAM tie nets in two at the middle of the pin
edge, by the pins' place on the macro, after the 120 MHz tie grouping, so that each tie cell drives
half the pins and the placer puts it among them.

Fifth layout
------------

Global routing used 11.1% of the tracks with no overflow, and the detailed router and the antenna
checks ended with none. Sign-off's slack, electrical and frozen checks passed: setup +0.199 ns and
hold +0.069 ns. The spare plan moved two clusters, ``c06_01`` by 7.4 um and ``c07_01`` by 4.4 um,
toward cells at the bin edges.
