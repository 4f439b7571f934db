# Release 1.0, built from the frozen sources. Its released views are those of its own commit.
include = ["signoff/altair_bse.limits.toml", "signoff/altair_bse.block.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/altair_bse/base/1_synth.v"
def = "build/flow/results/ihp-sg13g2/altair_bse/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/altair_bse/base/6_final.gds"
