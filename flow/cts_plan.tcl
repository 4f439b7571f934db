# SRAM CLOCK
# The SRAMs are clocked 0.35 ns ahead of the registers around them. The read path from A_DOUT to its
# register is the longest in the block and gains that much, the write paths into A_DIN had about 0.8 ns
# to spare at placement, and the SRAM inputs' hold of about 1.05 ns at the slow corner needs that much
# less padding. The tree builds the latency as skew and then removes it from the constraints.
set sram_cells [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
set sram_clock_pins [get_pins -of_objects $sram_cells -filter "name == A_CLK"]
set_clock_latency -0.35 $sram_clock_pins
puts "cts_plan.tcl: [llength $sram_clock_pins] SRAM clock pins planned 0.35 ns early"
