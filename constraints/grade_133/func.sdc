# MODE
# Functional mode: shift is off, and the clock gates and the reset synchronizer work as in operation.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: scan_mode low lets the clock gates follow their enables and keeps the reset synchronizer in the path.
set_case_analysis 0 [get_ports scan_mode]

# CLOCKS
create_clock -name clk -period 7.5 [get_ports clk]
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

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# CORRELATION INPUT
set corr_inputs [get_ports {corr_valid corr_som corr_i[*] corr_q[*]}]
set_input_delay {*}$clk_outside -max 3.75 $corr_inputs
set_input_delay {*}$clk_outside -min 0.0 $corr_inputs
set_output_delay {*}$clk_outside -max 3.75 [get_ports corr_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports corr_ready]

# RESULT OUTPUT
set res_outputs [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$clk_outside -max 3.3 $res_outputs
set_output_delay {*}$clk_outside -min 0.0 $res_outputs
set_input_delay {*}$clk_outside -max 3.3 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports res_ready]

# CONFIGURATION RING
# ring_rst_n is released on ring_clk by the ring controller, so it is timed like ring_in.
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_update}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out]

# COMPUTE RESET
set_input_delay {*}$clk_outside -max 3.3 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through its synchronizer, so it keeps a bound and no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN
set_input_delay {*}$clk_outside -max 3.3 [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_en scan_mode}]
# Chains 0 to 7 shift on clk and chain 8 on ring_clk.
set_input_delay {*}$clk_outside -max 3.3 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$clk_outside -max 3.3 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring_outside -max 3.3 [get_ports scan_in[8]]
set_input_delay {*}$ring_outside -min 0.0 [get_ports scan_in[8]]
set_output_delay {*}$ring_outside -max 3.3 [get_ports scan_out[8]]
set_output_delay {*}$ring_outside -min 0.0 [get_ports scan_out[8]]

# CROSSINGS
# The ring's update toggle goes through a two-stage synchronizer, and the shadow configuration is taken only
# after the synchronized toggle has changed. Both keep a bound of one clk period and no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
