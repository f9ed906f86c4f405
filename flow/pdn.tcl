# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 reach TopMetal1 through via stacks at each crossing. Metal5 carries no core straps, because a strap
# over a rail joins it by a row of vias along its whole length, which closes Metal2 to Metal4 to every upright wire
# that crosses it. The stacks are two cuts wide, since a stack as wide as the 6 um strap took over a quarter of the
# upright tracks on Metal2 to Metal4.
define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supplies are upright Metal4 stripes, and VDD! stops 38.8 um from the pin edge, so Metal5 straps cross the
# whole macro 20 um apart and at least two of each net land on that band in either orientation.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
