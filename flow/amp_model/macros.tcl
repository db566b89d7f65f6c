# Partition SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

# Place the SRAM at the outer (north-west) corner, pins facing south
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams $inst
  }
}
if { [llength $srams] != 1 } {
  utl::error FLW 910 "The partition holds [llength $srams] SRAMs, not one."
}
set sram [lindex $srams 0]
set width [expr { [[$sram getMaster] getWidth] / double($dbu) }]
set height [expr { [[$sram getMaster] getHeight] / double($dbu) }]
set left $core_left
set bottom [expr { floor(($core_top - $height) * 200) / 200.0 }]
place_macro -macro_name [$sram getName] -location [list $left $bottom] -orientation R0 -exact
$sram setPlacementStatus LOCKED
puts [format "SRAM %s at (%.2f, %.2f), %.2f x %.2f um" [$sram getName] $left $bottom $width $height]

