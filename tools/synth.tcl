set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out

# LIBRARIES
# The standard cells come first, since the first library sets the units, and the SRAM view last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
flow_source $platform/setRC.tcl
set_thread_count $::env(NUM_CORES)

# Scan flops, delay cells and the spare clock gates stay out of the mapping. Every flop is swapped
# for its scan twin after the floorplan, and hold delay cells are left to layout.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# DESIGN
read_rtl -top altair_bse {*}$::env(RTL_FILES)
set_flatten_separator .

# Logic is optimised across the modules but keeps its module's name, so that the floorplan can size
# each slice's channel from its own cells.
set_keep_hierarchy -all -across

# Each slice keeps the ports of its text and is built where it stands. Optimised across its border,
# the choice of the result word moved into the result stage and took 330 wires from every slice to
# the hub in place of 66, and the hub between the rows of channels overflowed in global routing.
set_keep_hierarchy -in_place bse_slice

set_reset_inputs {rst_n ring_rst_n}

# Registers keep their names, polarity and count, so that sign-off's RTL checks and the
# equivalence check pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A grade of the engine names its own constraints.
set sdc_file [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/flow.sdc"}]
read_sdc -read_dir /opt/signoff $sdc_file

# The channels' wires cost layout more than the estimate sees, so synthesis aims 0.75 ns early on clk.
set_clock_uncertainty -setup 1.0 [get_clocks clk]

# Each SRAM wrapper keeps its tied pins (bit mask, test port, delay select) to itself, so that every
# macro gets one tie cell of each value and no buffer tree grows behind a shared one.
set_dont_touch [get_cells -hierarchical -filter "ref_name == bse_sram"]

# The wrapped clock gates stay, also those that an enable holds open.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# BUILD
synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# OUTPUTS
write_netlist -flat -paths $out/altair_bse.v
write_register_record -flat $out/registers.tsv
write_reference $out/reference.v
file copy -force $sdc_file $out/altair_bse.sdc
