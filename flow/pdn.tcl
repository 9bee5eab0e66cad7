# Power grid: Metal1 rails, Metal5 straps over the whole core, TopMetal1 straps as the block's supply pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The Metal5 pitch is below the 18.9 um of the shortest SRAM supply pin (VDDARRAY! of the
# 64x64), so straps of both nets cross every Metal4 pin of every SRAM. Metal1 and Metal5 both run
# across, so the rails join the TopMetal1 straps directly.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The Metal5 straps sit between two rails (every 3.78 um) so the rails' via stacks pass beside them.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 15.12 -offset 1.89 -spacing 5.56
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 20.0 -spacing 32.8 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs join the Metal5 straps through their Metal4 supply pins
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
