# Floorplan and scan check

# Targets
set target_utilization 56.0
set target_halo 20.0
set target_channel 80.0
set signal_layers { Metal2 Metal3 Metal4 Metal5 }

# Utilization tolerance
# The partition outline puts the first synthesis' netlist, scan flops included, at 56% of the core.
# Placement then adds port, tie and repair buffers, some 2 to 4 points, and the RTL moves the figure
# by a point or two as it changes. Beyond 2 points under or 5 points over, the outline must be redone.
set utilization_below 2.0
set utilization_above 5.0

# Partition pins count as near the south-east corner within about a sixth of an edge
set corner_reach 150.0

set level $::env(LEVEL)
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

# Read the flow settings of the level
# Only plain assignments are read, which is all that this check needs.
foreach file [list flow/common.mk flow/$level/config.mk] {
  set source [open $file]
  foreach line [split [read $source] \n] {
    if { [regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value] } {
      set settings($name) $value
    }
  }
  close $source
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns { value } {
  expr { $value / double($::dbu) }
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking $level in $::env(CHECK_DB)"

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] } {
    lappend cells $inst
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]

puts "Placement"
set unplaced 0
foreach inst [concat $macros $cells] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
check [expr { $unplaced == 0 }] "every instance is placed ($unplaced are not)"

# Check legality: rows, sites and overlaps of cells and macros
set illegal [catch { check_placement -verbose } result]
check [expr { !$illegal }] "check_placement finds no illegal or overlapping instance"

puts "Routing layers"
# The partition's signals stay on Metal2 to Metal5, below its TopMetal1 supply pins. The top also
# routes on TopMetal1 between its straps, outside the partitions.
set top_layer [expr { $level eq "amp_model" ? "Metal5" : "TopMetal1" }]
check [expr { $settings(MIN_ROUTING_LAYER) eq "Metal2" && $settings(MAX_ROUTING_LAYER) eq $top_layer }] \
  "signals are routed on Metal2 to $top_layer ($settings(MIN_ROUTING_LAYER) to $settings(MAX_ROUTING_LAYER))"
set pin_layers {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [$bterm getSigType] in { POWER GROUND } } {
        dict set supply_layers $layer 1
      } else {
        dict set pin_layers $layer 1
      }
    }
  }
}
set stray {}
foreach layer [dict keys $pin_layers] {
  if { $layer ni $signal_layers } {
    lappend stray $layer
  }
}
check [expr { [llength $stray] == 0 }] "signal pins lie on Metal2 to Metal5 ([join [dict keys $pin_layers] {, }])"
set supply_pin_layer [dict get { amp_model TopMetal1 mimetite TopMetal2 } $level]
check [expr { [dict keys $supply_layers] eq [list $supply_pin_layer] }] \
  "supply pins lie on $supply_pin_layer ([join [dict keys $supply_layers] {, }])"

puts "Power grid"
foreach net { VDD VSS } {
  set connected [expr { ![catch { check_power_grid -net $net } result] && $result == 1 }]
  check $connected "every shape and cell of $net reaches the grid"
}

puts "Keep-outs"
check [expr { $settings(SRAM_HALO) >= $target_halo }] "the SRAM halo is at least $target_halo um ($settings(SRAM_HALO))"
if { $level eq "amp_model" } {
  check [expr { $settings(SRAM_PIN_KEEP_OUT) > $settings(SRAM_HALO) }] \
    "the SRAM keep-out is wider on its pin side ($settings(SRAM_PIN_KEEP_OUT) um)"
}
foreach macro $macros {
  set master_name [[$macro getMaster] getName]
  if { ![string match RM_IHPSG13_* $master_name] } {
    continue
  }
  # Pins sit on the south edge in R0 and on the north edge in MX
  set box [$macro getBBox]
  set halo [expr { round($settings(SRAM_HALO) * $dbu) }]
  set pin_side [expr { round($settings(SRAM_PIN_KEEP_OUT) * $dbu) }]
  set orientation [$macro getOrient]
  set left [expr { [$box xMin] - $halo }]
  set right [expr { [$box xMax] + $halo }]
  set bottom [expr { [$box yMin] - ($orientation eq "R0" ? $pin_side : $halo) }]
  set top [expr { [$box yMax] + ($orientation eq "MX" ? $pin_side : $halo) }]
  set intruders 0
  foreach inst $cells {
    set cell [$inst getBBox]
    if { [$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top } {
      incr intruders
    }
  }
  check [expr { $intruders == 0 }] "no cell lies in the keep-out of [$macro getName] ($intruders do)"
}

puts "Scan"
set plain_flops 0
set spare_flops 0
set scan_flops 0
set scan_cells {}
set gates 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if { [string match spare_* [$inst getName]] } {
    incr spare_flops [string match sg13g2_df* $master_name]
  } elseif { [string match sg13g2_sdf* $master_name] } {
    incr scan_flops
    lappend scan_cells $inst
  } elseif { [string match sg13g2_df* $master_name] } {
    incr plain_flops
  } elseif { $master_name eq "sg13g2_slgcp_1" } {
    incr gates
  }
}
check [expr { $scan_flops > 0 && $plain_flops == 0 }] \
  "every flop but the spares is a scan flop ($scan_flops scan, $plain_flops plain, $spare_flops spare)"
check [expr { $gates > 0 }] "clock gates with a test enable are in place ($gates)"

# Trace each scan enable back through buffers and inverter pairs to the scan_en port
set scan_enable [[$block findBTerm scan_en] getNet]
set unreached 0
foreach inst $scan_cells {
  set net [[$inst findITerm SCE] getNet]
  set inversions 0
  while { $net ne "NULL" && $net ne $scan_enable } {
    set driver [$net getFirstOutput]
    set driver_name [expr { $driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName] }]
    if { [string match sg13g2_buf_* $driver_name] || [string match sg13g2_inv_* $driver_name] } {
      incr inversions [string match sg13g2_inv_* $driver_name]
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      set net NULL
    }
  }
  if { $net eq "NULL" || $inversions % 2 } {
    incr unreached
  }
}
check [expr { $unreached == 0 }] "every scan enable comes from scan_en ($unreached do not)"

# Find the edge that a pin lies on, and how far along it from the south-east corner
proc pin_place { name } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { [$box yMin] == [$die yMin] } {
    return [list south [microns [expr { [$die xMax] - $x }]] $x $y]
  } elseif { [$box yMax] == [$die yMax] } {
    return [list north [microns [expr { [$die xMax] - $x }]] $x $y]
  } elseif { [$box xMax] == [$die xMax] } {
    return [list east [microns [expr { $y - [$die yMin] }]] $x $y]
  } elseif { [$box xMin] == [$die xMin] } {
    return [list west [microns [expr { $y - [$die yMin] }]] $x $y]
  }
  return [list inside 0 $x $y]
}

# Check that the pins matching a pattern lie on one edge
proc pins_on_edge { pattern edge { reach 0 } } {
  set wrong {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { ![string match $pattern $name] || [$bterm getSigType] in { POWER GROUND } } {
      continue
    }
    incr count
    lassign [pin_place $name] side distance
    if { $side ne $edge || ($reach > 0 && $distance > $reach) } {
      lappend wrong $name
    }
  }
  set where [expr { $reach > 0 ? "within $reach um of the south-east corner" : "" }]
  check [expr { $count > 0 && [llength $wrong] == 0 }] \
    "$pattern: $count pins on the $edge edge $where[expr { [llength $wrong] ? " ([llength $wrong] not, such as [lindex $wrong 0])" : "" }]"
}

if { $level eq "amp_model" } {
  puts "Utilization"
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
  check [expr { $utilization >= $target_utilization - $utilization_below && \
                $utilization <= $target_utilization + $utilization_above }] \
    [format "utilization %.1f%% lies within %.0f%% -%.0f/+%.0f (cells %.0f um2, SRAM %.0f um2, core %.0f um2)" \
      $utilization $target_utilization $utilization_below $utilization_above $cell_area $macro_area $core_area]

  puts "SRAM"
  check [expr { [llength $macros] == 1 }] "the partition holds one SRAM ([llength $macros])"
  set sram [lindex $macros 0]
  set box [$sram getBBox]
  check [expr { [$sram getOrient] eq "R0" }] "the SRAM is in R0, its pins facing south ([$sram getOrient])"
  check [expr { [$box yMax] == [$core yMax] && [$box xMin] == [$core xMin] }] \
    "the SRAM is flush with the north core edge, at the west end"

  puts "Pins"
  foreach pattern { in_* out_* } {
    pins_on_edge $pattern south $corner_reach
  }
  foreach pattern { ref_* ring_* scan_* *rst_n clk test_mode } {
    pins_on_edge $pattern east $corner_reach
  }
} else {
  puts "Partitions"
  set places { u_amp0 {R0 west north} u_amp1 {MX west south} u_amp2 {MY east north} u_amp3 {R180 east south} }
  set boxes {}
  foreach macro $macros {
    if { [dict exists $places [$macro getName]] } {
      dict set boxes [$macro getName] [$macro getBBox]
      lassign [dict get $places [$macro getName]] orientation
      check [expr { [$macro getOrient] eq $orientation }] "[$macro getName] is in $orientation ([$macro getOrient])"
    }
  }
  check [expr { [dict size $boxes] == 4 }] "four partitions are placed ([dict size $boxes])"
  set vertical [microns [expr { [[dict get $boxes u_amp2] xMin] - [[dict get $boxes u_amp0] xMax] }]]
  set horizontal [microns [expr { [[dict get $boxes u_amp0] yMin] - [[dict get $boxes u_amp1] yMax] }]]
  check [expr { $vertical <= $target_channel && $horizontal <= $target_channel && \
                $vertical > $target_channel - 1 && $horizontal > $target_channel - 1 }] \
    "the channels between partitions are at most $target_channel um wide ($vertical and $horizontal)"
  check [expr { [[dict get $boxes u_amp0] xMin] == [[dict get $boxes u_amp1] xMin] && \
                [[dict get $boxes u_amp2] yMin] == [[dict get $boxes u_amp0] yMin] && \
                [[dict get $boxes u_amp3] xMin] == [[dict get $boxes u_amp2] xMin] }] \
    "the partitions form a 2 by 2 block: u_amp0 north-west, u_amp2 north-east, u_amp1 south-west, u_amp3 south-east"

  set off_grid 0
  foreach box [dict values $boxes] {
    if { [$box xMin] % round(0.48 * $dbu) || [$box yMin] % round(0.42 * $dbu) } {
      incr off_grid
    }
  }
  check [expr { $off_grid == 0 }] "partition corners lie on the 0.48 by 0.42 um routing grid ($off_grid do not)"

  # Count the routing blockages that cover each partition
  foreach name [dict keys $boxes] {
    set box [dict get $boxes $name]
    set covered {}
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      set margin [expr { round(3.0 * $dbu) }]
      if { [$shape xMin] <= [$box xMin] + $margin && [$shape xMax] >= [$box xMax] - $margin && \
           [$shape yMin] <= [$box yMin] + $margin && [$shape yMax] >= [$box yMax] - $margin } {
        lappend covered [[$shape getTechLayer] getName]
      }
    }
    check [expr { [llength [lsort -unique $covered]] == 5 }] \
      "routing blockages cover $name on Metal1 to Metal5 ([join [lsort -unique $covered] {, }])"
  }

  puts "SRAM column"
  set column {}
  foreach macro $macros {
    if { [regexp {u_(lane|table)(\d+)} [$macro getName] -> kind index] } {
      lappend column [list [[$macro getBBox] yMax] $kind$index [$macro getOrient] $macro]
    }
  }
  set column [lsort -real -decreasing -index 0 $column]
  set order [lmap entry $column { lindex $entry 1 }]
  set expected { lane0 table0 lane1 lane2 table1 lane3 lane4 table2 lane5 }
  check [expr { [join $order] eq [join $expected] }] "the SRAMs stand in lane order, north to south ([join $order { }])"
  set orientations [lmap entry $column { lindex $entry 2 }]
  check [expr { [join $orientations] eq "R0 MX R0 MX R0 MX R0 MX R0" }] \
    "facing pairs: R0 with pins down over MX with pins up ([join $orientations { }])"

  # Find the pin channel of each delay line: below it in R0, above it in MX
  set channels {}
  for { set position 0 } { $position < [llength $column] } { incr position } {
    lassign [lindex $column $position] - name orientation macro
    if { ![string match lane* $name] } {
      continue
    }
    set box [$macro getBBox]
    if { $orientation eq "R0" } {
      set floor [expr { $position + 1 < [llength $column] ? [lindex $column $position+1 0] : [$core yMin] }]
      dict set channels [string range $name 4 end] [list $floor [$box yMin]]
    } else {
      set above [lindex $column $position-1 3]
      dict set channels [string range $name 4 end] [list [$box yMax] [[$above getBBox] yMin]]
    }
  }

  puts "Pins"
  set astray 0
  for { set lane 0 } { $lane < 6 } { incr lane } {
    lassign [dict get $channels $lane] low high
    for { set bit [expr { 24 * $lane }] } { $bit < 24 * $lane + 24 } { incr bit } {
      lassign [pin_place "car_data\[$bit\]"] side - x y
      if { $side ne "west" || $y < $low || $y > $high } {
        incr astray
      }
    }
  }
  check [expr { $astray == 0 }] "each car_data lane enters on the west edge, level with its channel ($astray bits not)"
  pins_on_edge car_valid west
  pins_on_edge out_* east
  pins_on_edge ref_* south
  foreach pattern { ring_* scan_* *rst_n clk ring_clk test_mode } {
    pins_on_edge $pattern north
  }
}

puts "$checks checks, $failures failed"
puts "[expr { $checks - $failures }] passed, $failures failed"
exit [expr { $failures > 0 }]
