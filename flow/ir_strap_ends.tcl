# IR estimate fed at the strap ends

# Feed each supply net at both ends of every strap that runs from the west edge to the east edge
# The chip's supply ring joins the straps there. The flow's own estimate feeds them along their whole
# length, since they are the level's pins, and so leaves out the drop along them. Each point lies 2 um
# inside the die.
set block [ord::get_db_block]
set die [$block getDieArea]
set inset [ord::microns_to_dbu 2.0]
set layer $::env(IR_FEED_LAYER)
foreach {net_name voltage} [concat $::env(PWR_NETS_VOLTAGES) $::env(GND_NETS_VOLTAGES)] {
  set sources $::env(OBJECTS_DIR)/${net_name}_strap_ends.vsrc
  set channel [open $sources w]
  set points 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne $layer } {
        continue
      }
      if { [$box xMin] > [$die xMin] || [$box xMax] < [$die xMax] } {
        continue
      }
      set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      foreach x [list [expr { [$die xMin] + $inset }] [expr { [$die xMax] - $inset }]] {
        puts $channel "[ord::dbu_to_microns $x], $y, 4, $voltage"
        incr points
      }
    }
  }
  close $channel
  if { $points == 0 } {
    error "no $layer strap of $net_name runs from the west edge to the east edge"
  }

  # Analyze the net from those points alone
  puts "IR estimate of $net_name fed at $points points on $layer"
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  analyze_power_grid -net $net_name -vsrc $sources \
    -error_file $::env(REPORTS_DIR)/${net_name}_strap_ends.rpt
}
