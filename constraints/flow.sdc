# Synthesis and layout read the functional constraints with scan_en and scan_mode left free, so that
# repair also sees the shift paths from each scan flop to the next and pads them for hold. The sign-off
# modes func and shift hold both ports by case analysis.
source constraints/func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]

# SCAN CONTROLS
# scan_en and scan_mode are static in every mode and reach registers of both clocks, so they keep a bound
# of one clk period and no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
set_false_path -hold -from [get_ports {scan_en scan_mode}]
