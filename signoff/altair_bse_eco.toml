# Release 1.1: the functional ECO on release 1.0's routed database, with the patched sources. Its
# released views are those of its own commit.
include = ["signoff/altair_bse.limits.toml", "signoff/altair_bse.block.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/altair_bse.v"
def = "build/flow/results/ihp-sg13g2/altair_bse/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/altair_bse/eco/6_final.gds"

# ECO
# Release 1.0's routed layout is the start. The ECO replaces the fan-in cones of the two registers whose
# next state the patch changes, and nothing else may change: no port, pin, pin order, outline, placed
# cell or clock-tree cell. The cells that it removes are listed below, as flow/eco_cones.py reports
# them (build/eco/cones.json); fill cells are not counted.
[frozen]
start = "build/flow/results/ihp-sg13g2/altair_bse/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the comparison of the taken configuration with the last one, behind config_taken (26)
  "u_config_sync._205_", "u_config_sync._206_", "u_config_sync._207_", "u_config_sync._208_",
  "u_config_sync._209_", "u_config_sync._210_", "u_config_sync._211_", "u_config_sync._212_",
  "u_config_sync._213_", "u_config_sync._214_", "u_config_sync._215_", "u_config_sync._216_",
  "u_config_sync._217_", "u_config_sync._218_", "u_config_sync._219_", "u_config_sync._220_",
  "u_config_sync._221_", "u_config_sync._222_", "u_config_sync._223_", "u_config_sync._224_",
  "u_config_sync._225_", "u_config_sync._226_", "u_config_sync._227_", "u_config_sync._228_",
  "u_config_sync._229_", "u_config_sync._230_",
  # the load mux of previous[8], which now holds D = 0 as 1 (2)
  "u_config_sync._164_", "u_config_sync._165_",
]
reason = "the ECO removes the old fan-in cones of u_config_sync.config_taken and u_config_sync.previous[8]; the patched cones take their place"

# Targets of the ECO, from the patch's cones before the layout run (flow/eco_cones.py): 35 cells of
# the new cones and one buffer that keeps copied's fanout at 8 added, 28 removed, no cell moved, and
# the 103 nets whose pins change rerouted, with up to 10 more that the router may push aside to reach
# the new pins.
[[goal]]
figure = "cells_added"
max = 36

[[goal]]
figure = "cells_removed"
max = 28

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 113

# RELEASED VIEWS
# Release 1.1's abstract and timing models are those of its own commit, bdcaf7d; views/ holds release
# 1.2's.

# FAULTS
# The patched bench fails on release 1.0's RTL: its cases D = 0 over D = 1 and D = 1 over D = 0 in
# the config run see the clear and restart that release 1.0 made there.
[[fault]]
patch = "eco/faults/release_1_0_rtl.patch"
fails = "bench:run/test=config"
