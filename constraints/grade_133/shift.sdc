# MODE
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: scan_mode holds every clock gate open and lets rst_n reach the registers directly.
set_case_analysis 1 [get_ports scan_mode]

# CLOCKS
# The tester drives both clock pins at 20 MHz.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM views give A_DOUT a capacitance limit of 6.4e-14 pF, which reads as 64 fF written in farads.
# These pins are held to 64 fF here instead.
set_max_capacitance 0.064 [get_pins */A_DOUT*]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# CHAINS ON CLK
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max 20.0 $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 20.0 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out

# CHAIN ON RING_CLK
set_input_delay {*}$ring_outside -max 20.0 [get_ports scan_in[8]]
set_input_delay {*}$ring_outside -min 0.0 [get_ports scan_in[8]]
set_output_delay {*}$ring_outside -max 20.0 [get_ports scan_out[8]]
set_output_delay {*}$ring_outside -min 0.0 [get_ports scan_out[8]]

# OTHER PORTS
# Functional ports keep the same 20 ns budget, so that nothing outside the chains is left untimed.
set clk_inputs [get_ports {corr_valid corr_som corr_i[*] corr_q[*] res_ready scan_en scan_mode}]
set clk_outputs [get_ports {corr_ready res_valid res_data[*] res_last}]
set_input_delay {*}$clk_outside -max 20.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 20.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_update}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out]

# RESETS
# The tester holds rst_n inactive for the whole shift. In scan mode it would reach the registers
# directly, so without this every chain's reset pins would be timed against a 20 ns input budget.
set_case_analysis 1 [get_ports rst_n]

# CROSSINGS
# The chains never mix clocks, and the ring's crossing into clk keeps the functional bound.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
