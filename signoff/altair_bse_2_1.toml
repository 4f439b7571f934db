# Release 2.1: the 133 MHz grade with release 1.5's fix, the update toggle keeping a flip through the
# assertion of ring_rst_n, built from the grade's spare cells on release 2.0's routed database, in
# metal alone.
include = ["signoff/altair_bse_133.limits.toml", "signoff/altair_bse_133.block.toml", "signoff/ring_reset.crossing.toml"]
design = "grade/design_2_1.json"

[files]
synth = "build/release_2_1/synth/altair_bse.v"
def = "build/grade_133/flow/results/ihp-sg13g2/altair_bse/fix_2_1/6_final.def"
gds = "build/grade_133/flow/results/ihp-sg13g2/altair_bse/fix_2_1/6_final.gds"

# FIX IN METAL
# Release 2.0's routed layout is the start, and its base layers stay: the same cells in the same
# places, fill included. No clock pin changes.
[frozen]
start = "build/grade_133/flow/results/ihp-sg13g2/altair_bse/spares/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "the chip's floorplan and release 2.0's masks below the metal stay; the fix rewires two free spares and two pins of the toggle"

# Targets of the fix, from its plan before the layout run (make g21-goals on build/release_2_1/fix/plan.json):
# no cell added, removed or moved; the 7 nets whose pins change (2 of them spare tie nets that lose
# loads) and, for untouched neighbours whose wires the router may push aside, release 1.3's 387 such
# nets per 24.9 mm of new wire applied to the plan's 0.16 mm.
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
max = 10

# Workload power: release 2.0's figure (run r33, 53.180 mW) with 1% for the wires of the rerouted nets.
# The fix adds no flop, and its two gates switch only at a ring update.
[[goal]]
figure = "power_mw"
max = 53.71

# RELEASED VIEWS
[[rebuilt]]
committed = "views_2_1/altair_bse.lef"
built = "build/release_2_1/views/altair_bse.lef"

[[rebuilt]]
committed = "views_2_1/altair_bse_*.lib"
built = "build/release_2_1/views/altair_bse_*.lib"

[[rebuilt]]
committed = "views_2_1/altair_bse_spares.txt"
built = "build/release_2_1/views/altair_bse_spares.txt"

# FAULTS
# The update toggle cleared at once by ring_rst_n, as in release 2.0, planted in the fix's RTL patch.
[[fault]]
patch = "eco/faults/toggle_async_clear.patch"
build = "make g21-sources"
fails = "bench:run/test=reset_ring"
