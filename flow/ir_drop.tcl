# Static IR drop of each rail, fed only at the feed points of flow/feed_points.py, at the typical corner.
set results $::env(RESULTS_DIR)
set out $::env(IR_DIR)
foreach lib $::env(IR_LIBS) { read_liberty $lib }
read_db $results/6_final.odb
read_sdc $::env(IR_SDC)
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

set report [open $out/ir_drop.txt w]
foreach {net volts} {VDD 1.2 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt

  # Worst drop from the node voltages, as a share of the supply.
  set channel [open $out/$net.voltage.csv]
  gets $channel
  set worst 0.0
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VSS" ? $voltage : 1.2 - $voltage}]
    if {$drop > $worst} { set worst $drop }
  }
  close $channel
  puts $report [format "%s worst drop %.2f mV, %.3f %% of 1.2 V" $net [expr {$worst * 1000}] [expr {$worst / 1.2 * 100}]]
}
close $report
