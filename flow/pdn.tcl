# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, which are the block's supply
# pins. TopMetal2 is left to the chip, and the keep-out's obstructions keep every strap out of it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The Metal5 straps run parallel to the rails, so the rails reach the grid only through stacked vias
# up to TopMetal1. A strap that lies over a rail blocks those vias over several rows, and the rails
# there were left unconnected (PDN-0179). The straps therefore sit halfway between two rails: with
# rows of 3.78 um, an offset of 1.89 um and a pitch of ten rows keep every strap in the middle of a row.
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 37.8 -offset 1.89

# The TopMetal1 straps come in pairs 12.5 um apart, so that the 22.6 um strip of rows west of the
# SRAMs is crossed by both nets. With the pair spread over half the pitch, those rows had one net only.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -spacing 10.3 -offset 5.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs' supplies (VDD!, VDDARRAY!, VSS!) stand upright on Metal4 across the whole macro.
# Horizontal Metal5 straps cross them and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 30.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
