# Top layout check

# Outline ratio and its tolerance
# The die follows from the partition block and the edge strips, snapped to the routing grid, so it
# is not exactly 3:2. One percent of the ratio is about 30 um of width or 20 um of height, under
# half an edge strip, so grid snapping passes and a strip or a channel of another size fails.
set target_ratio 1.5
set ratio_tolerance 0.01

# Partition pin reach
# The routing blockages stop 2 um inside each partition edge, where the top reaches the partition
# pins. A top signal shape over a partition must lie within that reach of a pin of its own net.
set pin_reach 2.0

# Supply layers allowed over a partition
set strap_layer TopMetal2
set strap_via_layers { TopMetal1 TopVia2 TopMetal2 }
set partition_supply_layer TopMetal1

set failures 0
set checks 0

# Report one check
proc check { passed message } {
  incr ::checks
  if { $passed } {
    puts "  pass  $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

# Read the routed top, as a database or as a DEF over its LEFs
foreach name { CHECK_LAYOUT PARTITION } {
  if { ![info exists ::env($name)] } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set layout $::env(CHECK_LAYOUT)
if { ![file exists $layout] } {
  puts "FAIL: $layout does not exist"
  exit 1
}
if { [string match *.def $layout] } {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns { value } {
  expr { $value / double($::dbu) }
}
puts "Checking the top layout in $layout"

puts "Outline"
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set ratio [expr { $width / $height }]
check [expr { abs($ratio / $target_ratio - 1.0) <= $ratio_tolerance }] \
  [format "the die is %.2f by %.2f um, ratio %.4f, within %.0f%% of 3:2" $width $height $ratio \
    [expr { 100 * $ratio_tolerance }]]

# Collect the partitions and their pin shapes
# Signal pins are grown by the pin reach; supply pins are taken as they are, because the straps
# join them by vias that sit on the pin.
set partition_master $::env(PARTITION)
set partitions {}
set reach [expr { round($pin_reach * $dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $partition_master } {
    continue
  }
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set grow [expr { [$iterm getSigType] in { POWER GROUND } ? 0 : $reach }]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      dict lappend pins [$net getName] [list [$layer getName] \
        [expr { [$rect xMin] - $grow }] [expr { [$rect yMin] - $grow }] \
        [expr { [$rect xMax] + $grow }] [expr { [$rect yMax] + $grow }]]
    }
  }
  lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins]
}
puts "Partitions"
check [expr { [llength $partitions] == 4 }] "four instances of $partition_master are placed ([llength $partitions])"
if { [llength $partitions] == 0 } {
  puts "FAIL: no partition to check the routing against"
  exit 1
}

# Find the partition that a box overlaps by a positive area
proc partition_under { x0 y0 x1 y1 } {
  set found {}
  foreach partition $::partitions {
    lassign $partition name px0 py0 px1 py1
    if { $x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0 } {
      lappend found $partition
    }
  }
  return $found
}

# Test whether a box lies inside one of a list of layer rectangles
proc inside_any { rects layer x0 y0 x1 y1 { same_layer 0 } } {
  foreach rect $rects {
    lassign $rect rect_layer rx0 ry0 rx1 ry1
    if { $same_layer && $rect_layer ne $layer } {
      continue
    }
    if { $x0 >= $rx0 && $y0 >= $ry0 && $x1 <= $rx1 && $y1 <= $ry1 } {
      return 1
    }
  }
  return 0
}

# List the layer boxes of a via placed at a point
proc via_boxes { via x y } {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] \
      [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] \
      [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
  }
  return $boxes
}

# Judge one shape of a top net against the partitions
# A signal shape over a partition must lie within the pin reach of a pin of its own net there.
# A supply shape over a partition must be a strap on TopMetal2 or a strap via whose TopMetal1
# part sits on a supply pin of its own net there.
set over_counts {}
set deepest 0
set violations {}
proc judge { net_name supply kind boxes } {
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    foreach partition [partition_under $x0 $y0 $x1 $y1] {
      lassign $partition name px0 py0 px1 py1 pins

      # Judge only the part over the partition
      set cx0 [expr { max($x0, $px0) }]
      set cy0 [expr { max($y0, $py0) }]
      set cx1 [expr { min($x1, $px1) }]
      set cy1 [expr { min($y1, $py1) }]
      set own [expr { [dict exists $pins $net_name] ? [dict get $pins $net_name] : {} }]
      if { !$supply } {
        set allowed [inside_any $own $layer $cx0 $cy0 $cx1 $cy1]
      } elseif { $kind eq "wire" } {
        set allowed [expr { $layer eq $::strap_layer }]
      } elseif { $layer eq $::partition_supply_layer } {
        set allowed [inside_any $own $layer $cx0 $cy0 $cx1 $cy1 1]
      } else {
        set allowed [expr { $layer in $::strap_via_layers }]
      }
      if { !$allowed } {
        dict incr ::over_counts "$name astray"
        lappend ::violations [format "%s %s %s on %s at (%.3f %.3f) (%.3f %.3f) over %s" \
          [expr { $supply ? "supply" : "signal" }] $kind $net_name $layer \
          [microns $x0] [microns $y0] [microns $x1] [microns $y1] $name]
      } elseif { $supply } {
        dict incr ::over_counts "$name supply"
      } else {
        dict incr ::over_counts "$name signal"
        set depth [expr { min($cx1 - $px0, $px1 - $cx0, $cy1 - $py0, $py1 - $cy0) }]
        set ::deepest [expr { max($::deepest, $depth) }]
      }
    }
  }
}

# Walk every wire and via of every net
puts "Routing over the partitions"
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set shapes 0
set routed_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  set supply [expr { [$net getSigType] in { POWER GROUND } }]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    incr routed_nets
    $iterator begin $wire
    while { [$iterator next $shape] } {
      incr shapes
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        judge $name $supply via [via_boxes $via $x $y]
      } else {
        judge $name $supply wire [list [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      incr shapes
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        judge $name $supply via [via_boxes $via $x $y]
      } else {
        judge $name $supply wire [list [list [[$sbox getTechLayer] getName] \
          [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
    }
  }
}
puts "  read $shapes wires and vias of $routed_nets routed nets"
check [expr { $routed_nets > 0 && $shapes > 0 }] "the top is routed"

# Report each partition
foreach partition $partitions {
  set name [lindex $partition 0]
  set counts {}
  foreach kind { signal supply astray } {
    lappend counts [expr { [dict exists $over_counts "$name $kind"] ? [dict get $over_counts "$name $kind"] : 0 }]
  }
  lassign $counts signal supply astray
  check [expr { $astray == 0 }] \
    "no top shape over $name but at its pins and on the straps ($signal at pins, $supply of the grid, $astray astray)"
}
puts [format "  signal shapes reach at most %.2f um inside a partition edge" [microns $deepest]]
foreach violation [lrange $violations 0 19] {
  puts "        $violation"
}
if { [llength $violations] > 20 } {
  puts "        and [expr { [llength $violations] - 20 }] more"
}

puts "$checks checks, $failures failed"
if { $failures > 0 } {
  puts "FAIL: top layout, $failures of $checks checks failed"
  exit 1
}
puts "PASS: top layout, $checks checks"
exit 0
