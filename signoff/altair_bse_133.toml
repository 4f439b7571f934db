# The 133 MHz grade: release 1.4's function, closed at 7.5 ns as a layout of its own on release 1.4's
# outline and pins, with release 1.3's spare plan applied to it.
include = ["signoff/altair_bse_133.limits.toml", "signoff/altair_bse_133.block.toml"]
design = "grade/design_133.json"

[files]
synth = "build/grade_133/flow/synth/altair_bse.v"
def = "build/grade_133/flow/results/ihp-sg13g2/altair_bse/spares/6_final.def"
gds = "build/grade_133/flow/results/ihp-sg13g2/altair_bse/spares/6_final.gds"

# The chip's floorplan does not change: the grade keeps release 1.4's outline, ports and pin places.
[frozen]
start = "build/flow/results/ihp-sg13g2/altair_bse/eco_1_4/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a drop-in replacement for release 1.4 in the chip's floorplan"

# Workload power from an estimate before the layout's power was read: release 1.4's 47.90 mW at 7.5 ns
# (53.23 mW, every part of it dynamic), 0.60 mW for the 4.2% more cells that synthesis gives at 7.5 ns
# (833 on release 1.4's 12.93 mW outside the macros), 0.30 mW for hold cells, and 2% margin.
[[goal]]
figure = "power_mw"
max = 55.2

# RELEASED VIEWS
[[rebuilt]]
committed = "views_133/altair_bse.lef"
built = "build/grade_133/views/altair_bse.lef"

[[rebuilt]]
committed = "views_133/altair_bse_*.lib"
built = "build/grade_133/views/altair_bse_*.lib"

[[rebuilt]]
committed = "views_133/altair_bse_spares.txt"
built = "build/grade_133/views/altair_bse_spares.txt"
