r06: global-route overflow
==========================

The first global route of the clock-tree database overflowed by 11,990 (Metal2 9,030, Metal4
2,496), all of it vertical, in the hub and in the west strip between the two rows of channels
(y = 450 to 850 um). 588 nets crossed that band.

Causes and fixes
----------------

- Synthesis had optimized across ``bse_slice``'s boundary and moved each slice's result-word
  select into ``bse_result``, so 330 nets left each slice for the hub instead of 66. Each slice is
  now kept whole, at a cost of about 1,400 cells and 8,800 um2.
- ``bse_result`` spread over both rows of the hub and filled the band where the two rows of
  channels meet. That band and the west strip beside it are now routing corridors without rows,
  ``bse_result`` is fenced into the hub below the corridor beside the ``res_`` pins, and
  ``bse_energy`` into the hub above it.
- Region adjustments over the corridors cut the capacity of their edge cells to about a fifth,
  so only per-layer adjustments remain (Metal2 and Metal3 0.45, Metal4 and Metal5 0.15).

===================================================== ==========
Step                                                  Overflow
===================================================== ==========
first global route                                    11,990
corridor blockage                                     10,669
fences, slices still optimized across                 17,881
slices kept whole                                     1,531
region adjustments over the corridors                 224 to 373
no region adjustments, Metal2 at 0.65                 3
Metal2 and Metal3 at 0.45, Metal4 and Metal5 at 0.15  0
===================================================== ==========

The incremental global routes after repair also report no overflow.
