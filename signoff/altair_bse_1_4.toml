# Release 1.4: winner word bit 37 reports a scan that waited, built from release 1.3's spare cells on
# release 1.3's routed database, in metal alone.
include = ["signoff/altair_bse.limits.toml", "signoff/altair_bse.block.toml"]
design = "eco/design_1_4.json"

[files]
synth = "build/eco_1_4/synth/altair_bse.v"
def = "build/flow/results/ihp-sg13g2/altair_bse/eco_1_4/6_final.def"
gds = "build/flow/results/ihp-sg13g2/altair_bse/eco_1_4/6_final.gds"

# FIX IN METAL
# Release 1.3's routed layout is the start, and its base layers stay: the same cells in the same
# places, fill included. The two spare flops that the fix uses join clock leaves of the tree, which
# the clock-tree comparison counts as new sinks; no clock cell changes and no sink moves.
[frozen]
start = "build/flow/results/ihp-sg13g2/altair_bse/eco_1_3/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
except = ["spare_c01_03_dff_0", "spare_c03_03_dff_0"]
reason = "the fix's two registers are spare flops of release 1.3 whose clock pins move from their tie cells onto clock leaves with a free load"

# Targets of the fix, from its plan before the layout run (make p14-goals on build/eco_1_4/fix/plan.json):
# no cell added, removed or moved; the 40 nets whose pins change (7 of them tie nets that lose loads)
# and, for untouched neighbours whose wires the router may push aside, release 1.3's 387 such nets per
# 24.9 mm of new wire applied to the plan's 2.07 mm.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 72

# Workload power: release 1.3's figure (run r25) and the clock power of the two used flops from the
# kit's typical Liberty (9.2 uW at 120 MHz, pin and leaf extension included), with 1% for the wires of
# the rerouted nets. The fix's gates switch at most twice a dump.
[[goal]]
figure = "power_mw"
max = 48.38

# RELEASED VIEWS
[[rebuilt]]
committed = "views/altair_bse.lef"
built = "build/eco_1_4/views/altair_bse.lef"

[[rebuilt]]
committed = "views/altair_bse_*.lib"
built = "build/eco_1_4/views/altair_bse_*.lib"

[[rebuilt]]
committed = "views/altair_bse_spares.txt"
built = "build/eco_1_4/views/altair_bse_spares.txt"

# FAULTS
# The flag sampled when the dump becomes due (review finding M1), planted in release 1.4's RTL patch,
# and release 1.2's two faults, which release 1.4's sources carry too.
[[fault]]
patch = "eco/faults/waited_at_due.patch"
build = "make p14-sources"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "eco/faults/lane2_low_only.patch"
build = "make p14-sources"
fails = "bench:run/test=saturation"

[[fault]]
patch = "eco/faults/write_enable_next_cell.patch"
build = "make p14-sources"
fails = "bench:run/test=workload"
