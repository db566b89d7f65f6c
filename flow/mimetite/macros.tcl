# Top macro placement

source $::env(FLOW_DIR)mimetite/geometry.tcl

# Place the partitions about the hub
foreach index [lsort -integer [dict keys $partitions]] {
  set inst [dict get $partitions $index]
  lassign [dict get $partition_places $index] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  puts [format "Partition %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orientation]
}

# Keep top signals off the partitions
# The blockages stop short of the partition edges, where the pins are reached from the channels.
set pin_reach 2.0
foreach inst [dict values $partitions] {
  set box [$inst getBBox]
  set reach [expr { round($pin_reach * $dbu) }]
  foreach layer { Metal1 Metal2 Metal3 Metal4 Metal5 } {
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
      [expr { [$box xMin] + $reach }] [expr { [$box yMin] + $reach }] \
      [expr { [$box xMax] - $reach }] [expr { [$box yMax] - $reach }]
  }
}

# Place the SRAM column
foreach place $sram_places {
  lassign $place inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  puts [format "SRAM %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orientation]
}
puts [format "Lane channels: %.1f um high" $lane_channel]

# Keep cells out of each SRAM's halo, and farther from its pin side
set halo $::env(SRAM_HALO)
set pin_keep_out $::env(SRAM_PIN_KEEP_OUT)
foreach place $sram_places {
  lassign $place inst x y orientation
  set box [$inst getBBox]
  set left [expr { [$box xMin] / double($dbu) - $halo }]
  set right [expr { [$box xMax] / double($dbu) + $halo }]
  set bottom [expr { [$box yMin] / double($dbu) - ($orientation eq "R0" ? $pin_keep_out : $halo) }]
  set top [expr { [$box yMax] / double($dbu) + ($orientation eq "MX" ? $pin_keep_out : $halo) }]
  odb::dbBlockage_create $block \
    [expr { round(max($left, $core_left) * $dbu) }] [expr { round(max($bottom, $core_bottom) * $dbu) }] \
    [expr { round($right * $dbu) }] [expr { round(min($top, $core_top) * $dbu) }]
}
puts [format "SRAM keep-out: %.1f um halo, %.1f um on the pin side" $halo $pin_keep_out]

# Place the boundary registers and pin buffers
source $::env(FLOW_DIR)mimetite/boundary_registers.tcl

# Hold each lane's multipliers in its lane channel
source $::env(FLOW_DIR)mimetite/lane_multipliers.tcl
