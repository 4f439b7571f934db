# SRAM CLOCK
# At 7.5 ns the SRAM read needs the macros' clock pins at least 0.85 ns ahead of the read registers at
# the slow corner, counted from the latest SRAM pin. The tree is asked for 0.9 ns, which it builds as
# skew. The SRAM inputs pay for it, and the write data's add is shortened for that.
set sram_cells [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
set sram_clock_pins [get_pins -of_objects $sram_cells -filter "name == A_CLK"]
set_clock_latency -0.9 $sram_clock_pins
puts "cts_plan_133.tcl: [llength $sram_clock_pins] SRAM clock pins planned 0.9 ns early"
