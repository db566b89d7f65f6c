# Boundary registers and pin buffers

# Each partition output gets a buffer beside its pin, so that the pin drives a short stub and the
# buffer the wire across the channel, each data, ring, reset and test input a buffer that drives it
# through a short stub, and a register that drives an output port is placed beside that
# pin. All are held there through global placement, which then places their logic around them, and
# the global placement hook releases them for legalization. The hub registers that drive the
# partition inputs are left to the placer: held at the pins, their gated clocks arrived early, and
# their data reached the partitions before the partitions' mean clock arrival, which the port budgets
# do not allow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Distance from a partition edge or a die edge to a held cell, in microns
# At 14 um from the partition edge the buffers leave the pins' own tracks to the routes that pass
# along the channel.
set partition_offset 14.0
set port_offset 16.0
set pin_buffer sg13g2_buf_4

# Find the centre of an instance terminal or a port, in database units
proc iterm_centre { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
proc bterm_centre { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Find the register that drives a net, if the net has no other cell
proc driving_register { net } {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isBlock] && $inst ni $cells } {
      lappend cells $inst
    }
  }
  if { [llength $cells] != 1 } {
    return ""
  }
  set inst [lindex $cells 0]
  set driver [$net getFirstOutput]
  if { ![[$inst getMaster] isSequential] || $driver eq "NULL" || [$driver getInst] ne $inst } {
    return ""
  }
  return $inst
}

# Move a point off a box's nearest edge by an offset, into the space beside it
proc beside { x y box offset } {
  set distances [dict create \
    left [expr { abs($x - [$box xMin]) }] right [expr { abs($x - [$box xMax]) }] \
    bottom [expr { abs($y - [$box yMin]) }] top [expr { abs($y - [$box yMax]) }]]
  set edge [lindex [lsort -stride 2 -index 1 -real $distances] 0]
  switch $edge {
    left { set x [expr { [$box xMin] - $offset }] }
    right { set x [expr { [$box xMax] + $offset }] }
    bottom { set y [expr { [$box yMin] - $offset }] }
    top { set y [expr { [$box yMax] + $offset }] }
  }
  return [list $x $y]
}

# Centre an instance on a point inside the core, and hold it
proc hold_at { inst x y } {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set left [expr { round($x - [$master getWidth] / 2.0) }]
  set bottom [expr { round($y - [$master getHeight] / 2.0) }]
  set left [expr { min(max($left, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set bottom [expr { min(max($bottom, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
}

# Buffer the partition outputs at their pins
set buffers 0
set buffer_master [[ord::get_db] findMaster $pin_buffer]
set pin_buffers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(PARTITION) } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal] } {
      continue
    }
    lassign [beside {*}[iterm_centre $iterm] $box [expr { round($partition_offset * $dbu) }]] x y
    set name "[$inst getName]_[[$iterm getMTerm] getName]"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $buffer_master pin_buffer_$name]
    set stub [odb::dbNet_create $block pin_stub_$name]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
    hold_at $buffer $x $y
    lappend pin_buffers [$buffer getName]
    incr buffers
  }
}

# Buffer the partition data, ring, reset and test mode inputs at their pins
# The partition is laid out with the load and transition that the top gives each input pin (section
# Partition port budgets of the specification). Driven straight from the hub's registers or from
# high-fanout nets, those followed every move of the top's placement; from a buffer beside the pin
# they are those of one short stub. The clock pins have the trunk, the scan inputs stay on the
# chains that the scan stitch follows through the partitions, and scan_en on the tree that it builds.
set input_buffers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(PARTITION) } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]
         || $pin in { clk ring_clk scan_en } || [string match scan_in* $pin] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [beside {*}[iterm_centre $iterm] $box [expr { round($partition_offset * $dbu) }]] x y
    set name "[$inst getName]_$pin"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $buffer_master pin_buffer_$name]
    set stub [odb::dbNet_create $block pin_stub_$name]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $stub
    hold_at $buffer $x $y
    lappend pin_buffers [$buffer getName]
    incr input_buffers
  }
}

# Keep the pin buffers through timing repair, which would take out those that timing does not need
set_dont_touch [get_cells $pin_buffers]

# Hold the registers that drive output ports beside their pins
set port_registers 0
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set register [driving_register $net]
  if { $register eq "" } {
    continue
  }
  hold_at $register {*}[beside {*}[bterm_centre $bterm] $die [expr { -round($port_offset * $dbu) }]]
  incr port_registers
}
puts "Held beside their pins: $buffers buffers at partition outputs, $input_buffers at partition inputs,\
  $port_registers registers at output ports"
if { $buffers == 0 || $input_buffers == 0 || $port_registers == 0 } {
  utl::error FLW 965 "Found no partition output, no partition input or no register at the output ports."
}
