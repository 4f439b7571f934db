r24: timing models with derated output arcs
============================================

Release 1.2's models read ``ring_out`` hold 47 ps optimistic at the slow corner against the flat
layout, and the outputs on ``clk`` up to 54 ps pessimistic (``make p12-compare-views``). A hand-off
model must not read a check better than the flat layout by more than a few picoseconds.

Cause
-----

The slow corner's ``ring_out`` hold, timed flat and on the model in its wrapper::

   flat     0.4221 ^ u_ring.shift[0]/CLK (early)   1.5683 v ring_out
            required: u_ring.shadow[13]/CLK early 0.4199 + 0.05 = 0.4699    slack 1.0984
   wrapper  0.0686 ring_clk (in)                   1.5906 u_block/ring_out (model arc)
            required: output delay -min, 1.05 x mean arrival 0.4641 + 0.05  slack 1.1451

Two errors met here. The model writer derates the setup and hold checks by the constraints' 5% OCV
but writes the clock-to-output and clock-tree arcs at nominal delay: the slow model written with
and without ``set_timing_derate`` differed in every check table and in none of its 154
clock-to-output groups. That made every output 5% of its arc optimistic. The comparison's wrapper,
for its part, took the reference register's late arrival for output hold and its early one for
output setup, where the flat timer does the reverse, which made every output about 10% of the mean
insertion pessimistic. On ``clk`` (arcs about 2.28 ns, insertion 1.64 ns) the second error won; on
``ring_out`` (arc 1.59 ns, insertion 0.44 ns) the first one did. A third, smaller error came from
the clock pin: the chip drives it into the model's lumped capacitance, which includes the block's
own 0.046 pF of wire to the first buffer on ``ring_clk``, and then times that wire again through the
arcs (8 to 11 ps on ``ring_in`` and ``ring_update`` setup).

Fix
---

``flow/views.tcl`` now scales the clock-to-output and clock-tree arcs after writing the model, by
0.95 in the early groups and 1.05 in the late ones, read from the constraints' design-wide
``set_timing_derate``, and stops on any other derate. It shortens the early clock-to-output arcs
and lengthens the setup checks by the clock pin wire's delay, measured in the same session, and
writes both corrections into the file. The wrapper in ``scripts/compare_views.tcl`` takes the
reference register's late arrival for setup and its early one for hold, and derates the drivers
around the block but not the model. ``scripts/compare_views.py`` now fails where a model reads a
check more than 5 ps better than the flat layout, or more than 0.1 ns off either way, or where the
flat and model port lists differ. On release 1.2's old models the new comparison fails with 33
misses, and the old wrapper with the new bound alone with 13, ``ring_out`` among them.

Model minus flat on release 1.2's layout, before and after, in ns:

=================== ====== ================= ================= =================
Port                Check  slow              typ               fast
=================== ====== ================= ================= =================
``corr_valid``      setup  +0.005 / -0.002   +0.003 / -0.002   +0.003 / -0.002
``corr_valid``      hold   +0.001 / -0.002   0.000 / -0.002    0.000 / -0.002
``ring_in``         setup  +0.009 / -0.005   +0.007 / -0.004   +0.006 / -0.003
``ring_update``     setup  +0.011 / 0.000    +0.009 / -0.001   +0.007 / -0.001
``corr_ready``      hold   -0.046 / +0.001   -0.030 / 0.000    -0.021 / -0.001
``res_data[0]``     setup  -0.052 / -0.005   -0.035 / -0.004   -0.025 / -0.003
``res_data[0]``     hold   -0.045 / 0.000    -0.030 / -0.001   -0.021 / -0.002
``ring_out``        setup  +0.034 / -0.010   +0.017 / -0.008   +0.008 / -0.006
``ring_out``        hold   +0.047 / 0.000    +0.028 / -0.001   +0.018 / -0.001
=================== ====== ================= ================= =================

On release 1.3's layout (``make p13-compare-views``, run r23) all 66 comparisons pass, from +0.001
ns (``corr_ready`` hold, slow) to -0.010 ns (``ring_out`` setup, slow). The .lib files are
byte-identical from one build to the next.

Not checked: the clock pin margin is a bound argued from the wire's own delay; with the wrapper's
``sg13g2_buf_4`` driver the error it covers was 5.4 ps against 8.2 ps of margin, and a chip driver
of another strength sees another error. The derated clock-tree arcs are not exercised by the
wrapper. Release 1.2's committed models stay at its commit; rebuilt today they would carry the new
arcs.
