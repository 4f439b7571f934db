# SECOND SETUP REPAIR
# Legalisation can move a rebuilt cell far from its loads, so setup is repaired once more on the
# legal placement, and the few new cells are legalised again.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# PLACED TIMING
set timing $::env(REPORTS_DIR)/3_place_timing.rpt
set channel [open $timing w]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $channel [format "%s %s worst slack %.3f ns, total negative slack %.3f ns" $corner $side \
      [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
  }
}
close $channel
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $timing
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} >> $timing
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $timing

# PLACED DESIGN CHECKS
# The flow stops on an unconstrained endpoint or unclocked register, an illegal cell or macro, or a
# supply that is not joined to its grid.
set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set channel [open $report]
set gaps [string trim [read $channel]]
close $channel
if {$gaps ne ""} {
  error "place_checks.tcl: the constraints leave gaps, see $report"
}

check_power_grid -net VDD
check_power_grid -net VSS
