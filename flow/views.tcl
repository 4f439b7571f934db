# Hand-off timing views, one corner a session, and the abstract LEF. With several corners loaded, a
# view takes another corner's clock-to-output, so each corner gets a session of its own.
set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)

foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $results/6_final.odb
read_sdc $::env(VIEW_SDC)
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# The model would hold the clock's source latency, which the chip's own tree replaces.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name altair_bse_$corner $views/altair_bse_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/altair_bse.lef
}
