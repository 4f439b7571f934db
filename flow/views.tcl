# Timing model of one corner, from that corner's parasitics. With several corners loaded, a model takes
# another corner's clock-to-output, so each corner gets a session of its own.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The model would hold the clock's source latency, which the chip's own tree replaces.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
