# Release 1.3: spare cells on release 1.2's routed database, with release 1.2's sources and function.
include = ["signoff/altair_bse.limits.toml", "signoff/altair_bse.block.toml"]
design = "eco/design_1_2.json"

[files]
synth = "build/eco_1_2/synth/altair_bse.v"
def = "build/flow/results/ihp-sg13g2/altair_bse/eco_1_3/6_final.def"
gds = "build/flow/results/ihp-sg13g2/altair_bse/eco_1_3/6_final.gds"

# ECO
# Release 1.2's routed layout is the start. Spare gates, flops and their tie cells go into empty sites,
# and nothing else may change: no port, pin, pin order, outline, placed cell or clock-tree cell. The
# spare flops are new registers, which the clock-tree comparison counts although their clocks are tied
# low and no tree reaches them.
[frozen]
start = "build/flow/results/ihp-sg13g2/altair_bse/eco_1_2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_c*_dff_*"]
reason = "spare flops are added with their clock pins tied low, outside the clock tree"

# Targets of the ECO, from the spare plan before the layout run (scripts/spare_goals.py on
# build/eco_1_3/spare_plan.json): every planned spare and tie cell added, none removed or moved; the
# tie nets and, for the untouched neighbours whose wires the router may move to reach the new pins,
# release 1.2's ratio of 51 such nets to 154 cells placed among existing cells.
[[goal]]
figure = "cells_added"
max = 2030

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1151

# Workload power: release 1.2's figure (run r21) and the spares' leakage from the kit's typical Liberty
# (0.33 uW), with 1% for the wires of the rerouted neighbour nets. The spares' inputs are tied, so they
# neither switch nor draw clock power.
[[goal]]
figure = "power_mw"
max = 48.36

# FAULTS
# Release 1.2's faults, planted in its RTL patch; release 1.3 shares its sources.
[[fault]]
patch = "eco/faults/lane2_low_only.patch"
build = "make p12-sources"
fails = "bench:run/test=saturation"

[[fault]]
patch = "eco/faults/write_enable_next_cell.patch"
build = "make p12-sources"
fails = "bench:run/test=workload"
