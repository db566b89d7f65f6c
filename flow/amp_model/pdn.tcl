# Partition power grid

# Connect cells and the SRAM to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, horizontal Metal5 straps, vertical TopMetal1 straps
# The TopMetal1 straps are the partition's supply pins, which the top joins from TopMetal2. They run
# to the outline, so that the top's straps can keep clear of their ends.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 6.3 -extend_to_boundary
# The via stacks down to the rails are two cuts wide, as at the top: ten cuts across the whole width of
# the strap closed Metal2 and Metal4 tracks that the array's routes need.
add_pdn_connect -grid core -layers { Metal1 TopMetal1 } -max_columns 2
add_pdn_connect -grid core -layers { Metal5 TopMetal1 }

# SRAM grid: Metal5 straps across the SRAM's upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 18.9 -offset 4.0
add_pdn_connect -grid sram -layers { Metal4 Metal5 }
add_pdn_connect -grid sram -layers { Metal5 TopMetal1 }
