# Antenna diodes at the partitions' edges

# The partition's abstract carries no antenna values, so the router cannot see the gates behind its
# inputs, nor the gates that its outputs drive across its edge. Each such net that is long gets a
# diode: one beside the partition pin for an input, and one beside every gate that a partition output
# drives. A net between a partition pin and the pin buffer held beside it (boundary_registers.tcl) is
# a stub of about 14 um, joined at its lowest metal to the output of its driver, whose diffusion
# drains it: it gets none. Diodes on those stubs had filled the rows at the partitions' pins, where
# the routes along the vertical channel pass.
set block [ord::get_db_block]
if { [[ord::get_db] findMaster sg13g2_antennanp] eq "NULL" } {
  utl::error FLW 940 "The library has no sg13g2_antennanp."
}

# Add one diode on a net, near a point in database units
# The flow sources this hook inside a procedure, so the count is kept in the global namespace.
set ::partition_diodes 0
proc add_diode { net x y } {
  set name "partition_diode_[incr ::partition_diodes]"
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create [ord::get_db_block] $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set input_diodes 0
set load_diodes 0
set buffered_inputs 0
set buffered_loads 0
foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] ne $::env(PARTITION) } {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } {
      continue
    }

    # Place a diode at the pin of each input that no pin buffer drives; legalization moves it into
    # the channel
    if { [$iterm isInputSignal] } {
      set driver [$net getFirstOutput]
      if { $driver ne "NULL" && [string match pin_buffer_* [[$driver getInst] getName]] } {
        incr buffered_inputs
        continue
      }
      set pin [$iterm getBBox]
      add_diode $net [expr { ([$pin xMin] + [$pin xMax]) / 2 }] [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
      incr input_diodes
      continue
    }

    # Place a diode at each gate of the top that an output drives
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { $inst eq $partition || ![$load isInputSignal] || [[$inst getMaster] isBlock] } {
        continue
      }
      if { [string match pin_buffer_* [$inst getName]] } {
        incr buffered_loads
        continue
      }
      set box [$inst getBBox]
      add_diode $net [$box xMin] [$box yMin]
      incr load_diodes
    }
  }
}
puts "Antenna diodes: $input_diodes at partition inputs, $load_diodes at gates that partitions drive;\
  none on $buffered_inputs input and $buffered_loads output stubs to pin buffers"

# Connect the diodes to the supplies and legalize them
global_connect
detailed_placement
check_placement -verbose
