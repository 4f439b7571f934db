r09: global-route overflow after the ring fix
=============================================

The ring and configuration-crossing fix (``bb6040a``, ``8c5d66c``) added about 40 flip-flops and a
comparator. Rebuilt on the same settings as r07, global routing ended with overflow and the flow
stopped:

::

   Metal2          307622         37943           12.33%             0 /  1 /  2
   Total          1882718        222114           11.80%             0 /  1 /  2

The router's congestion report named two grid cells:

::

   Vertical congestion  capacity:3 usage:4   bbox = (1022.4000, 856.8000) - (1029.6000, 864.0000)
   Vertical congestion  capacity:10 usage:10 bbox = (928.8000, 460.8000) - (936.0000, 468.0000)

The first lies across the pin edge of slice 3's lower SRAM at y = 860.4 um, so the macro covered
half of the cell that holds the wires to its pins, and only 3 tracks were left. The second lies at
the mouth of the hub's corridor, where the corridor's wires turn into slice 2's channel beside the
result stage's cells. Lower adjustments on Metal2 alone (0.40) and Metal4 alone (0.10) moved the
overflow to neighbouring cells of the same two kinds and did not remove it.

Fixes in ``flow/floorplan.py`` and ``flow/grt_setup.tcl``:

- every SRAM pin edge is moved up onto a line of the 7.2 um global-routing grid, unless it lies at
  most 1.5 um past one on the macro's side, so the pin wires' grid cell lies wholly in the channel;
- the hub's corridor reaches one grid cell further at both ends, and the result and energy fences
  stop there, so no cell sits where the corridor's wires turn;
- Metal2 and Metal3 hold back 0.40 of their tracks instead of 0.45, since detailed routing of r07
  cleared its 278 first-pass markers in five passes and uses far fewer tracks than the estimate.

============================== =================== ===================
Figure                         before              after
============================== =================== ===================
die                            2144.16 x 1651.86   2146.08 x 1651.86
global-route overflow          2                   0
router violations              not reached         0
============================== =================== ===================

``scripts/check_overflow.py`` now holds the first global route and every incremental one to zero
overflow. It was seen to fail on a copy of the log whose congestion table ended with an overflow
of 5, and on a missing log.
