# Port slacks of the flat routed layout against those of its timing model, at one corner. The model's
# session clocks the ports at the flat layout's mean register arrival, where the port budgets count from.
set ports {
    corr_i[0] clk input 3.75   corr_valid clk input 3.75   corr_som clk input 3.75   res_ready clk input 3.3
    ring_in ring_clk input 20.0   ring_update ring_clk input 20.0
    corr_ready clk output 3.75   res_valid clk output 3.3   res_data[0] clk output 3.3   res_data[63] clk output 3.3
    ring_out ring_clk output 20.0
}
set out [open $::env(COMPARE_OUT) w]

proc worst {port direction side} {
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $key [get_ports $port] -path_delay $side]
    if {![llength $paths]} { error "no $side path $key $port" }
    return [get_property [lindex $paths 0] slack]
}

# FLAT
if {$::env(COMPARE_PART) eq "flat"} {
    foreach lef $::env(COMPARE_LEFS) { read_lef $lef }
    foreach lib $::env(COMPARE_LIBS) { read_liberty $lib }
    read_def $::env(COMPARE_DEF)
    read_spef $::env(COMPARE_SPEF)
    read_sdc $::env(COMPARE_SDC)
    source /opt/signoff/sdc.tcl
    foreach clock {clk ring_clk} { puts $out "latency\t$clock\t[mean_clock_arrival $clock]" }
    foreach {port clock direction budget} $ports {
        puts $out "flat\t$port\t[worst $port $direction max]\t[worst $port $direction min]"
    }
    close $out
    exit
}

# MODEL
foreach lib $::env(COMPARE_LIBS) { read_liberty $lib }
read_liberty $::env(COMPARE_VIEW_LIB)
read_verilog $::env(COMPARE_WRAPPER)
link_design wrapper

# A grade of the engine gives its own clk period.
set clk_period [expr {[info exists ::env(COMPARE_PERIOD)] ? $::env(COMPARE_PERIOD) : 8.333}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_propagated_clock [all_clocks]

# The block's arcs already hold the 5% OCV, so only the drivers around it are derated.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 1.0 [get_cells u_block]
set_timing_derate -late 1.0 [get_cells u_block]

# The flat timer takes the reference register's late arrival for setup and its early one for hold, at
# inputs and outputs alike.
set latency [dict create {*}$::env(COMPARE_LATENCY)]
foreach {port clock direction budget} $ports {
    set late [expr {1.05 * [dict get $latency $clock]}]
    set early [expr {0.95 * [dict get $latency $clock]}]
    if {$direction eq "input"} {
        set_input_delay -clock $clock -max [expr {$budget + $late}] [get_ports $port]
        set_input_delay -clock $clock -min $early [get_ports $port]
    } else {
        set_output_delay -clock $clock -max [expr {$budget - $late}] [get_ports $port]
        set_output_delay -clock $clock -min [expr {-$early}] [get_ports $port]
    }
}
foreach {port clock direction budget} $ports {
    puts $out "model\t$port\t[worst $port $direction max]\t[worst $port $direction min]"
}
close $out
