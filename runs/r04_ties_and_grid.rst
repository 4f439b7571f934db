r04: SRAM ties and the Metal5 straps
====================================

Two faults of the first placement, both found before the clock tree.

Ties
----

The SRAM wrappers' constants (``A_BM`` high, BIST inputs low, ``A_DLY`` high) were folded across
the hierarchy into one shared tie cell. The floorplan's tie repair then made 72 ties, and
placement repair buffered the large tie nets:

::

   RSZ-9912 Tie cells held too many pins or too much wire: added 1632 ... buffers

Synthesis now keeps each ``bse_sram`` whole, so every macro gets one tie of each value, and
``flow/ties.tcl`` regroups the ties after buffer removal and keeps repair off their nets. A constant
net has no slew, capacitance or fanout limit in the timer. The placed design went from 72 ties and
1,632 tie buffers to 23 ties and none.

Power grid
----------

Metal5 straps across the rows (2.2 um wide, 30 um pitch) stopped the grid generator:

::

   PDN-0178 Remaining channel ... on Metal1
   PDN-0179 Unable to repair all channels

The Metal5 straps run parallel to the Metal1 rails, so a rail reaches the grid only through a
stacked via up to TopMetal1. At a 30 um pitch, which is not a multiple of the 3.78 um row, a
strap drifted over some rails and blocked their vias. A second fault showed once that was fixed:
the 22.6 um strip of rows west of the SRAMs was crossed by one TopMetal1 net only, and the
generator removed its rows (PDN-0253).

``flow/pdn.tcl`` now puts 1.6 um Metal5 straps at a 37.8 um pitch (ten rows), halfway between two
rails, and TopMetal1 straps in pairs 12.5 um apart at a 75.6 um pitch. The macro grid keeps its
Metal5 straps across the SRAMs' Metal4 supply pins. ``check_power_grid`` is clean on both nets,
and nothing of ours lies in the keep-out or on TopMetal2.
