# Release 1.2: the power ECO on release 1.1's routed database, with the patched sources. Its released
# views are those of its own commit.
include = ["signoff/altair_bse.limits.toml", "signoff/altair_bse.block.toml"]
design = "eco/design_1_2.json"

[files]
synth = "build/eco_1_2/synth/altair_bse.v"
def = "build/flow/results/ihp-sg13g2/altair_bse/eco_1_2/6_final.def"
gds = "build/flow/results/ihp-sg13g2/altair_bse/eco_1_2/6_final.gds"

# ECO
# Release 1.1's routed layout is the start. The ECO gives each macro its own enable and gates the read
# and hold registers of the slices that an accumulator access leaves out, and nothing else may change:
# no port, pin, pin order, outline, placed cell or clock-tree cell. The cells that it removes are listed
# below, as flow/eco_cones.py reports them (build/eco_1_2/cones.json); fill cells are not counted.
[frozen]
start = "build/flow/results/ihp-sg13g2/altair_bse/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # buffers of sram_enable whose only loads were the A_MEN pins of slice 2's low macro and slice 1's
  # high macro (2)
  "load_slew420", "load_slew5232",
  # the inverter of sram_enable toward slice 1's high macro, whose only load was load_slew5232 (1)
  "rebuffer5348",
]
reason = "the ECO drives each macro's A_MEN from its own enable logic; the sram_enable buffers that drove only those pins are left without loads and removed"

# Targets of the ECO, from the cones before the layout run (flow/eco_cones.py, build/eco_1_2/cones.txt):
# 125 cells of the copied cones, 25 buffers that bring signals to the copies and 6 that the pin
# distances of the start places ask for on long new nets; 3 removed, none moved; 211 nets whose pins
# change or that are new, and up to 116 untouched nets beside the 154 new cells that the placer puts
# among existing cells, whose wires the router may move to reach the new pins (release 1.1 moved 6
# beside its 8 such cells).
[[goal]]
figure = "cells_added"
max = 156

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 327

# Workload power, estimated before the layout run by scripts/power_estimate.py from release 1.1's
# per-instance power at the power check's corner (run r17): each macro's clock-pin power scaled from an
# A_MEN duty of 0.9972 to 0.5649 (the patched RTL's workload run enables each macro at 58,880 of 104,227
# edges), its data pins, switching and leakage kept, the charges of A_WEN and A_REN on macros left off
# and the new cells added. 76.65 mW becomes 52.11 mW; the goal allows 2% over that for the new cells'
# activity, which the estimate takes from like cells of release 1.1.
[[goal]]
figure = "power_mw"
max = 53.2

# FAULTS
# Each patch plants its fault in the ECO's own RTL patch; make then rebuilds the patched sources.
[[fault]]
patch = "eco/faults/lane2_low_only.patch"
build = "make p12-sources"
fails = "bench:run/test=saturation"

[[fault]]
patch = "eco/faults/write_enable_next_cell.patch"
build = "make p12-sources"
fails = "bench:run/test=workload"
