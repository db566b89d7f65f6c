# Global placement hooks

# Release the cells that the floorplan held in place through global placement
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE" } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Held cells released for legalization: $released"

# Stitch the scan chains, unless stitching is switched off
if { [info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne "" } {
  source $::env(SCAN_STITCH_TCL)
}

# Place the spare cells
source $::env(SPARE_CELLS_TCL)
