# Partition pin placement

# Every pin sits near the south-east corner
# In all four mirrored placements the pins then face the hub where the top's channels cross.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr { [$die xMax] / double($dbu) }]
set die_bottom [expr { [$die yMin] / double($dbu) }]

# Distance of the first pin from the corner, and pin pitches
# Pitches are three routing tracks, so the top can reach each pin from outside.
set corner_gap 20.16
set south_pitch 1.44
set east_pitch 1.26

# Expand a bus into its bits, lowest first
proc bits { port } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { $name eq $port } {
      lappend found [list 0 $name]
    } elseif { [string first "$port\[" $name] == 0 } {
      regexp {\[(\d+)\]$} $name -> index
      lappend found [list $index $name]
    }
  }
  if { ![llength $found] } {
    utl::error FLW 911 "No port matches $port."
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# South edge, westward from the corner: outputs nearest the hub, then inputs
set south {}
foreach port { out_valid out_data in_valid in_data } {
  lappend south {*}[bits $port]
}
set x [expr { $die_right - $corner_gap }]
foreach pin $south {
  place_pin -pin_name $pin -layer Metal2 -location [list $x $die_bottom] -force_to_die_boundary
  set x [expr { $x - $south_pitch }]
}

# East edge, northward from the corner: clocks nearest the hub, then reference, resets, scan and ring
set east {}
foreach port { clk ring_clk ref_valid ref_data rst_n ring_rst_n test_mode scan_en scan_in scan_out
               ring_in_valid ring_in_data ring_out_valid ring_out_data } {
  lappend east {*}[bits $port]
}
set y [expr { $die_bottom + $corner_gap }]
foreach pin $east {
  place_pin -pin_name $pin -layer Metal3 -location [list $die_right $y] -force_to_die_boundary
  set y [expr { $y + $east_pitch }]
}

# Check that no port is left
set placed [llength [concat $south $east]]
set ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni { POWER GROUND } } {
    incr ports
  }
}
puts "Pins placed: $placed of $ports ports (south [llength $south], east [llength $east])"
if { $placed != $ports } {
  utl::error FLW 912 "[expr { $ports - $placed }] ports have no place."
}
