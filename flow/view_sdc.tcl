# A mode's constraints as the routed layout resolves them at one corner, for the chip's own timing.
# The port budgets name the register nearest the mean clock arrival, which differs by corner.
foreach lef $::env(VIEW_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(VIEW_OUT)
