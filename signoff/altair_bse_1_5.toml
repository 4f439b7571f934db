# Release 1.5: the update toggle keeps a flip through the assertion of ring_rst_n, built from release
# 1.3's spare cells on release 1.4's routed database, in metal alone.
include = ["signoff/altair_bse.limits.toml", "signoff/altair_bse.block.toml", "signoff/ring_reset.crossing.toml"]
design = "eco/design_1_5.json"

[files]
synth = "build/eco_1_5/synth/altair_bse.v"
def = "build/flow/results/ihp-sg13g2/altair_bse/eco_1_5/6_final.def"
gds = "build/flow/results/ihp-sg13g2/altair_bse/eco_1_5/6_final.gds"

# FIX IN METAL
# Release 1.4's routed layout is the start, and its base layers stay: the same cells in the same
# places, fill included. No clock pin changes.
[frozen]
start = "build/flow/results/ihp-sg13g2/altair_bse/eco_1_4/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "the chip's floorplan and release 1.4's masks below the metal stay; the fix rewires two free spares and two pins of the toggle"

# Targets of the fix, from its plan before the layout run (make p15-goals on build/eco_1_5/fix/plan.json):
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

# Workload power: release 1.4's figure (run r28, 47.904 mW) with 1% for the wires of the rerouted nets.
# The fix adds no flop, and its two gates switch only at a ring update.
[[goal]]
figure = "power_mw"
max = 48.38

# RELEASED VIEWS
[[rebuilt]]
committed = "views_1_5/altair_bse.lef"
built = "build/eco_1_5/views/altair_bse.lef"

[[rebuilt]]
committed = "views_1_5/altair_bse_*.lib"
built = "build/eco_1_5/views/altair_bse_*.lib"

[[rebuilt]]
committed = "views_1_5/altair_bse_spares.txt"
built = "build/eco_1_5/views/altair_bse_spares.txt"

# FAULTS
# The update toggle cleared at once by ring_rst_n, as in release 1.4, planted in release 1.5's RTL
# patch, and release 1.4's three faults, which release 1.5's sources carry too.
[[fault]]
patch = "eco/faults/toggle_async_clear.patch"
build = "make p15-sources"
fails = "bench:run/test=reset_ring"

[[fault]]
patch = "eco/faults/waited_at_due.patch"
build = "make p15-sources"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "eco/faults/lane2_low_only.patch"
build = "make p15-sources"
fails = "bench:run/test=saturation"

[[fault]]
patch = "eco/faults/write_enable_next_cell.patch"
build = "make p15-sources"
fails = "bench:run/test=workload"
