# Top floorplan geometry

# The partitions form a 2 by 2 block in the east, mirrored about two 80 um channels that cross at the hub.
# The nine top SRAMs stand in one column in the west, in lane order from north to south, with each
# fading table between the two lanes that it serves. Macros face each other in pairs across a channel
# of logic, the upper one in R0 with its pins down and the lower one in MX.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_right [expr { [$die xMax] / double($dbu) }]
set die_bottom [expr { [$die yMin] / double($dbu) }]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

# Round a coordinate down to a grid, in microns
proc snap { value grid } {
  expr { floor($value / $grid + 1e-6) * $grid }
}

# Channels and strips
set channel $::env(PARTITION_CHANNEL)
set strip $::env(TOP_STRIP)

# Find the partitions and the SRAMs
set partitions {}
set delay_lines {}
set fading_tables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [$master getName] eq $::env(PARTITION) } {
    regexp {u_amp(\d+)} $name -> index
    dict set partitions $index $inst
  } elseif { [regexp {u_lane(\d+)} $name -> index] } {
    dict set delay_lines $index $inst
  } elseif { [regexp {u_table(\d+)} $name -> index] } {
    dict set fading_tables $index $inst
  }
}
if { [dict size $partitions] != 4 || [dict size $delay_lines] != 6 || [dict size $fading_tables] != 3 } {
  utl::error FLW 920 "Found [dict size $partitions] partitions, [dict size $delay_lines] delay lines\
    and [dict size $fading_tables] fading tables, not 4, 6 and 3."
}
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [expr { [$partition_master getWidth] / double($dbu) }]
set partition_height [expr { [$partition_master getHeight] / double($dbu) }]

# Place the partition block against the east and south strips
# Corners lie on the routing grid (0.48 by 0.42 um), so each partition's pins land on the top's tracks.
# The channels therefore come out a little under their nominal width, at 79.68 and 79.8 um.
set west_column_x [snap [expr { $die_right - $strip - 2 * $partition_width - $channel }] 0.48]
set east_column_x [snap [expr { $west_column_x + $partition_width + $channel }] 0.48]
set south_row_y [snap [expr { $die_bottom + $strip }] 0.42]
set north_row_y [snap [expr { $south_row_y + $partition_height + $channel }] 0.42]
set partition_places [dict create \
  0 [list $west_column_x $north_row_y R0] \
  2 [list $east_column_x $north_row_y MY] \
  1 [list $west_column_x $south_row_y MX] \
  3 [list $east_column_x $south_row_y R180]]

# Channel centres
set hub_x [expr { ($west_column_x + $partition_width + $east_column_x) / 2.0 }]
set hub_y [expr { ($south_row_y + $partition_height + $north_row_y) / 2.0 }]

# Stack the SRAM column from north to south, each macro with its orientation
set column [list \
  [list [dict get $delay_lines 0] R0] \
  [list [dict get $fading_tables 0] MX] \
  [list [dict get $delay_lines 1] R0] \
  [list [dict get $delay_lines 2] MX] \
  [list [dict get $fading_tables 1] R0] \
  [list [dict get $delay_lines 3] MX] \
  [list [dict get $delay_lines 4] R0] \
  [list [dict get $fading_tables 2] MX] \
  [list [dict get $delay_lines 5] R0]]

# Share the column height between pin channels and back-to-back gaps
# Five channels face pins (four between pairs and one under the last macro); four gaps lie between
# the backs of two macros and need only the halo.
set column_x [snap [expr { $core_left + $::env(SRAM_COLUMN_INSET) }] 0.48]
set back_gap $::env(SRAM_HALO)
set macro_height 0.0
foreach entry $column {
  set macro_height [expr { $macro_height + [[[lindex $entry 0] getMaster] getHeight] / double($dbu) }]
}
set lane_channel [expr { ($core_top - $core_bottom - $macro_height - 4 * $back_gap) / 5.0 }]

set sram_places {}
set channel_centres {}
set y $core_top
set position 0
foreach entry $column {
  lassign $entry inst orientation
  set height [expr { [[$inst getMaster] getHeight] / double($dbu) }]
  set y [expr { $y - $height }]
  lappend sram_places [list $inst $column_x [snap $y 0.005] $orientation]
  if { $orientation eq "R0" } {
    lappend channel_centres [expr { $y - $lane_channel / 2.0 }]
    set y [expr { $y - $lane_channel }]
  } elseif { $position < [llength $column] - 1 } {
    set y [expr { $y - $back_gap }]
  }
  incr position
}

# Pin channel of each lane, numbered from north to south
set lane_channels [dict create 0 0 1 1 2 1 3 2 4 3 5 4]
