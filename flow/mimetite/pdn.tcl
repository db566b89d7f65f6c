# Top power grid

# Connect cells, SRAMs and partitions to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: TopMetal2 straps over the whole die, fed at both ends
# Outside the partitions, Metal1 rails, Metal5 straps and TopMetal1 straps carry the supply down.
# The partitions block Metal1 to TopMetal1, so those layers stop at their edges.
# The straps' offsets keep every strap clear of the partitions' edges, where it would be cut short,
# and the TopMetal1 pitch puts both supplies into the 40 um strip east of the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45
# Each TopMetal1 strap takes a via stack down to every Metal1 rail, which closes the vertical tracks
# of Metal2 and Metal4 beneath it. At a pitch of 25.2 um those stacks took a third of the vertical
# tracks in the channels and the strip east of the SRAMs, and global routing overflowed there.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 50.4 -offset 21.86 -extend_to_boundary
# The via stacks down to the rails are two cuts wide. With ten cuts across the whole 4 um width of the
# strap, each stack closed about nine Metal2 and nine Metal4 tracks at every rail, and the vertical
# channel, with three straps, overflowed beside the partitions' pins. Two cuts a level carry the
# rails' current many times over (tests/check_current_density.py).
add_pdn_connect -grid core -layers { Metal1 TopMetal1 } -max_columns 2
add_pdn_connect -grid core -layers { Metal5 TopMetal1 }
add_pdn_connect -grid core -layers { TopMetal1 TopMetal2 }

# SRAM grids: Metal5 straps across the SRAMs' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 18.9 -offset 4.0
add_pdn_connect -grid sram -layers { Metal4 Metal5 }
add_pdn_connect -grid sram -layers { Metal5 TopMetal1 }

# Partition grids: the TopMetal2 straps land on each partition's TopMetal1 supply pins
define_pdn_grid -name partition -macro -cells [list $::env(PARTITION)] -grid_over_boundary
add_pdn_connect -grid partition -layers { TopMetal1 TopMetal2 }
