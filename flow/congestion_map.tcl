# Global-route congestion map

read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if { $grid eq "NULL" } {
  utl::error FLW 970 "$::env(CONGESTION_DB) holds no global-route grid."
}
set die [$block getDieArea]
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
       && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] } {
    lappend layers $layer
  }
}

# Write each gcell's usage and overflow over the signal layers, and the hard macros' outlines
set map [open $::env(CONGESTION_MAP) w]
puts $map "# [$block getName] from $::env(CONGESTION_DB)"
puts $map "die,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $map "macro,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
  }
}
set total 0
for { set i 0 } { $i < [llength $grid_x] - 1 } { incr i } {
  for { set j 0 } { $j < [llength $grid_y] - 1 } { incr j } {
    set capacity 0
    set usage 0
    set overflow 0
    foreach layer $layers {
      set layer_capacity [$grid getCapacity $layer $i $j]
      set layer_usage [$grid getUsage $layer $i $j]
      set capacity [expr { $capacity + $layer_capacity }]
      set usage [expr { $usage + $layer_usage }]
      set overflow [expr { $overflow + max(0, $layer_usage - $layer_capacity) }]
    }
    set total [expr { $total + $overflow }]
    puts $map [format "gcell,%d,%d,%d,%d,%.0f,%.0f,%.0f" [lindex $grid_x $i] [lindex $grid_y $j] \
      [lindex $grid_x [expr { $i + 1 }]] [lindex $grid_y [expr { $j + 1 }]] $capacity $usage $overflow]
  }
}
close $map
puts [format "Congestion map written: %s, overflow %.0f tracks" $::env(CONGESTION_MAP) $total]

# Stop before detailed routing on any overflow beyond the limit, where one is given
# Detailed routing starts from a global route with no overflow (specification section Channels and
# hub), so the detailed route stage gives a limit of zero.
if { [info exists ::env(CONGESTION_LIMIT)] && $total > $::env(CONGESTION_LIMIT) } {
  utl::error FLW 971 [format "The global route overflows by %.0f tracks, over the limit of %s; detailed routing starts only from a global route within it." \
    $total $::env(CONGESTION_LIMIT)]
}
