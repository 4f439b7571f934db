# Synthesis and layout read the functional constraints with scan_en and scan_mode left free, so that
# repair also sees the shift paths from each scan flop to the next and pads them for hold. The sign-off
# modes func and shift hold both ports by case analysis.
source constraints/grade_133/func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]

# SCAN CONTROLS
# scan_en and scan_mode are static in every mode and reach registers of both clocks, so they keep a bound
# of one clk period and no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
set_false_path -hold -from [get_ports {scan_en scan_mode}]

# SRAM CLOCK ADVANCE
# The SRAMs are clocked about 0.9 ns ahead of the registers around them, which the clock tree builds
# as skew. Until the tree exists, synthesis and placement time the SRAM clock pins with that advance
# as ideal latency, so that repair sees the read paths' gain and the write paths' loss.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set sram_clock_pins [get_pins -hierarchical */A_CLK]
  set_clock_latency -0.9 $sram_clock_pins
}
