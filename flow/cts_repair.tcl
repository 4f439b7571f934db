# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the mean clock arrival at the registers, which the constraints find only once
# the tree is built, so they are read again here.
set ::clock_tree_built 1
read_sdc $::env(BSE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup and hold at the slow and fast corners, with the hold margin that the SRAM inputs need.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE AND TIMING AFTER REPAIR
set timing $::env(REPORTS_DIR)/4_cts_timing.rpt
set channel [open $timing w]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $channel [format "%s %s worst slack %.3f ns, total negative slack %.3f ns" $corner $side \
      [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
  }
}
close $channel
report_clock_skew -corner slow >> $timing
report_clock_skew -corner fast >> $timing
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $timing
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} >> $timing
report_checks -path_delay min -corner slow -group_path_count 20 -format end >> $timing
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $timing
