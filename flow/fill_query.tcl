# Fill keep-out query

# The fill stage works on the GDS, which has no nets. This session lists from the final database
# what the GDS can't tell: the outline, the blocks and the layers that their abstracts take, the
# block's pins and the wires of every clock net. Coordinates are in database units.
read_db $::env(FILL_DB)
set block [ord::get_db_block]
set plan [open $::env(FILL_PLAN) w]
puts $plan "units [$block getDbUnitsPerMicron]"

# Write the outline
set die [$block getDieArea]
puts $plan "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write each macro and partition with the layers of its pins and obstructions
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set layers {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
      lappend layers [$layer getName]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
          lappend layers [$layer getName]
        }
      }
    }
  }
  set box [$inst getBBox]
  puts $plan "macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lsort -unique $layers]"
  incr macros
}
puts "fill query: $macros macros and partitions"

# Write the block's pins
set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $plan "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr pins
    }
  }
}
puts "fill query: $pins pin shapes"

# Write the wires and vias of the clock nets
# A via is written on both of its metal layers, as its bounding box.
set clock_nets 0
set clock_shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  incr clock_nets
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  $iterator begin $wire
  while { [$iterator next $shape] } {
    set box "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      puts $plan "clock [$net getName] $layer $box"
      incr clock_shapes
    }
  }
}
close $plan
puts "fill query: $clock_shapes shapes of $clock_nets clock nets"
if { $clock_nets == 0 || $clock_shapes == 0 } {
  error "no clock wiring found in $::env(FILL_DB)"
}
