# Top pin placement

source $::env(FLOW_DIR)mimetite/geometry.tcl

# Pin pitches of three routing tracks
set vertical_pitch 1.26
set horizontal_pitch 1.44

# Expand a bus into its bits, lowest first
proc bits { port { low 0 } { high -1 } } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { $name eq $port } {
      lappend found [list 0 $name]
    } elseif { [string first "$port\[" $name] == 0 } {
      regexp {\[(\d+)\]$} $name -> index
      if { $index >= $low && ($high < 0 || $index <= $high) } {
        lappend found [list $index $name]
      }
    }
  }
  if { ![llength $found] } {
    utl::error FLW 921 "No port matches $port."
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# Place a row of pins on one edge of the die, centred on a point
proc place_row { pins edge centre pitch layer } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_left [expr { [$die xMin] / double($dbu) }]
  set die_right [expr { [$die xMax] / double($dbu) }]
  set die_bottom [expr { [$die yMin] / double($dbu) }]
  set die_top [expr { [$die yMax] / double($dbu) }]
  set along [expr { $centre - ([llength $pins] - 1) * $pitch / 2.0 }]
  foreach pin $pins {
    switch $edge {
      west { set location [list $die_left $along] }
      east { set location [list $die_right $along] }
      south { set location [list $along $die_bottom] }
      north { set location [list $along $die_top] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set along [expr { $along + $pitch }]
  }
  return [llength $pins]
}
set placed 0

# West: each lane of the carrier bus level with its channel
# Lanes 1 and 2 share a channel, lane 1 in its upper half.
set channel_lanes {}
dict for { lane channel_index } $lane_channels {
  dict lappend channel_lanes $channel_index $lane
}
dict for { channel_index lanes } $channel_lanes {
  set centre [lindex $channel_centres $channel_index]
  set pins {}
  foreach lane [lsort -integer -decreasing $lanes] {
    lappend pins {*}[bits car_data [expr { 24 * $lane }] [expr { 24 * $lane + 23 }]]
  }
  # The valid enters with lane 3, in the middle of the column
  if { 3 in $lanes } {
    lappend pins car_valid
  }
  incr placed [place_row $pins west $centre $vertical_pitch Metal3]
}

# East: each output port with its valid, level with the horizontal channel
set pins {}
foreach port { 0 1 2 3 } {
  lappend pins {*}[bits out_data [expr { 24 * $port }] [expr { 24 * $port + 23 }]]
  lappend pins out_valid\[$port\]
}
incr placed [place_row $pins east $hub_y $vertical_pitch Metal3]

# South: reference streams, under the vertical channel
set pins {}
foreach port { 0 1 2 3 } {
  lappend pins {*}[bits ref_data [expr { 24 * $port }] [expr { 24 * $port + 23 }]]
  lappend pins ref_valid\[$port\]
}
incr placed [place_row $pins south $hub_x $horizontal_pitch Metal2]

# North: clocks over the vertical channel, with ring, scan and resets on either side
set west_side [concat [bits ring_in_data] ring_in_valid [bits scan_in] scan_en rst_n]
set east_side [concat ring_rst_n test_mode [bits scan_out] ring_out_valid [bits ring_out_data]]
set pins [concat $west_side clk ring_clk $east_side]
set centre [expr { $hub_x - ([llength $west_side] - ([llength $pins] - 1) / 2.0) * $horizontal_pitch }]
incr placed [place_row $pins north $centre $horizontal_pitch Metal2]

# Check that no port is left
set ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni { POWER GROUND } } {
    incr ports
  }
}
puts "Pins placed: $placed of $ports ports"
if { $placed != $ports } {
  utl::error FLW 922 "[expr { $ports - $placed }] ports have no place."
}
