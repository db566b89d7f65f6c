# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Refuse a database that holds spares already
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    utl::error FLW 980 "The spare cells are placed already ([$inst getName])."
  }
}

# Cells of one cluster, each with its kind
# The flops are plain and stay on no scan chain, since their clock is tied and they could not shift.
set cluster_cells {
  flop sg13g2_dfrbp_1
  flop sg13g2_dfrbp_1
  mux sg13g2_mux2_2
  gate sg13g2_nand2_2
  gate sg13g2_nor2_2
  gate sg13g2_a21oi_2
  gate sg13g2_o21ai_1
  gate sg13g2_xor2_1
  inverter sg13g2_inv_4
  buffer sg13g2_buf_4
}
set cluster_size [expr { [llength $cluster_cells] / 2 }]
foreach { kind master_name } $cluster_cells {
  if { [$db findMaster $master_name] eq "NULL" } {
    utl::error FLW 981 "The kit has no cell $master_name."
  }
}
set tie_master [$db findMaster sg13g2_tielo]

# Count the level's placed cells, fill, taps and blocks aside
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] in { CORE_WELLTAP CORE_SPACER } } {
    continue
  }
  incr placed_cells
}
set spare_share 0.015
set target [expr { int(ceil($spare_share * $placed_cells)) }]
set cluster_count [expr { ($target + $cluster_size - 1) / $cluster_size }]

# Centre of an instance
proc spare_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Standard cells whose names match one of the patterns
proc spare_members_by_name { block patterns } {
  set members {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

# Standard cells whose centres lie in a box
proc spare_members_in_box { block box } {
  lassign $box left bottom right top
  set members {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] } {
      continue
    }
    lassign [spare_centre $inst] x y
    if { $x >= $left && $x <= $right && $y >= $bottom && $y <= $top } {
      lappend members $inst
    }
  }
  return $members
}

# Pick cluster sites among a region's cells
# The middle 90% of the cells is cut into a grid of about one bin per cluster, and the fullest bins
# each get a cluster at the cell nearest their centroid. The grid is refined until enough bins hold
# cells, so that the clusters spread over the region rather than bunch where it is densest.
proc spare_sites { members count } {
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [spare_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set total [llength $members]
  set sorted_xs [lsort -integer $xs]
  set sorted_ys [lsort -integer $ys]
  set low [expr { $total / 20 }]
  set high [expr { $total - 1 - $total / 20 }]
  set left [lindex $sorted_xs $low]
  set right [lindex $sorted_xs $high]
  set bottom [lindex $sorted_ys $low]
  set top [lindex $sorted_ys $high]
  set width [expr { max($right - $left, 1) }]
  set height [expr { max($top - $bottom, 1) }]

  for { set bins $count } { $bins <= 64 * $count } { set bins [expr { 2 * $bins }] } {
    set columns [expr { max(1, int(round(sqrt($bins * double($width) / $height)))) }]
    set rows [expr { max(1, int(ceil($bins / double($columns)))) }]
    set contents {}
    foreach inst $members x $xs y $ys {
      set column [expr { min($columns - 1, max(0, int(($x - $left) * $columns / double($width)))) }]
      set row [expr { min($rows - 1, max(0, int(($y - $bottom) * $rows / double($height)))) }]
      dict lappend contents "$column $row" [list $inst $x $y]
    }
    if { [dict size $contents] >= $count } {
      break
    }
  }
  if { [dict size $contents] < $count } {
    return {}
  }

  set ranked {}
  dict for { bin cells } $contents {
    lappend ranked [list [llength $cells] $bin]
  }
  set sites {}
  foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 [expr { $count - 1 }]] {
    set cells [dict get $contents [lindex $entry 1]]
    set centre_x 0.0
    set centre_y 0.0
    foreach cell $cells {
      set centre_x [expr { $centre_x + [lindex $cell 1] / double([llength $cells]) }]
      set centre_y [expr { $centre_y + [lindex $cell 2] / double([llength $cells]) }]
    }
    set nearest ""
    set nearest_distance ""
    foreach cell $cells {
      set distance [expr { abs([lindex $cell 1] - $centre_x) + abs([lindex $cell 2] - $centre_y) }]
      if { $nearest eq "" || $distance < $nearest_distance } {
        set nearest $cell
        set nearest_distance $distance
      }
    }
    lappend sites [lrange $nearest 1 2]
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $sites]]
}

# Find the blocks that bound the regions
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { [string match RM_IHPSG13_* [$master getName]] } {
    lappend srams $inst
  } else {
    lappend partitions $inst
  }
}
set core [$block getCoreArea]

# Define the regions of the level, each with its share of the clusters
# Partition: the multiply-accumulate array, the LMS updater and the tap line, by their registers.
# Top: the strip between the SRAM column and the partitions, the crossing of the channels widened by
# one channel width on every side, and the groups of port registers.
set design $::env(DESIGN_NAME)
if { $design eq "amp_model" } {
  set regions [list \
    [list array 2 [spare_members_by_name $block { u_mac_array.* }]] \
    [list updater 1 [spare_members_by_name $block { u_lms_updater.* }]] \
    [list tap_line 1 [spare_members_by_name $block { u_tap_line.* }]]]
} elseif { $design eq "mimetite" } {
  if { [llength $partitions] != 4 || [llength $srams] != 9 } {
    utl::error FLW 982 "Found [llength $partitions] partitions and [llength $srams] SRAMs, not 4 and 9."
  }
  set column_east [$core xMin]
  foreach inst $srams {
    set column_east [expr { max($column_east, [[$inst getBBox] xMax]) }]
  }
  set column_east [expr { $column_east + round($::env(SRAM_HALO) * $dbu) }]
  set partition_xs {}
  set partition_ys {}
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend partition_xs [$box xMin] [$box xMax]
    lappend partition_ys [$box yMin] [$box yMax]
  }
  set partition_xs [lsort -integer $partition_xs]
  set partition_ys [lsort -integer $partition_ys]
  set partitions_west [lindex $partition_xs 0]
  set strip_box [list $column_east [$core yMin] $partitions_west [$core yMax]]

  # The crossing lies between the inner edges of the four partitions
  set channel [expr { round($::env(PARTITION_CHANNEL) * $dbu) }]
  set crossing_left [lindex $partition_xs 3]
  set crossing_right [lindex $partition_xs 4]
  set crossing_bottom [lindex $partition_ys 3]
  set crossing_top [lindex $partition_ys 4]
  # The hub's spares stand in the horizontal channel on either side of the crossing, since the vertical
  # channel next to it holds the partitions' pins and the reference streams that pass them.
  set hub_box [list [expr { $crossing_left - 2 * $channel }] $crossing_bottom \
    [expr { $crossing_right + 2 * $channel }] $crossing_top]

  set regions [list \
    [list column_strip 3 [spare_members_in_box $block $strip_box]] \
    [list hub 2 [spare_members_in_box $block $hub_box]] \
    [list output_registers 1 [spare_members_by_name $block { u_outputs.* }]] \
    [list reference_registers 1 [spare_members_by_name $block { u_references.* }]] \
    [list ring_registers 1 [spare_members_by_name $block { u_ring_head.* u_ring_tail.* }]]]
} else {
  utl::error FLW 983 "No spare regions are defined for $design."
}

# Share the clusters out by weight, largest remainder first
set weight_total 0
foreach region $regions {
  incr weight_total [lindex $region 1]
}
set shares {}
set given 0
set remainders {}
foreach region $regions {
  set exact [expr { $cluster_count * [lindex $region 1] / double($weight_total) }]
  lappend shares [expr { int($exact) }]
  incr given [expr { int($exact) }]
  lappend remainders [list [expr { $exact - int($exact) }] [llength $remainders]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $remainders] 0 [expr { $cluster_count - $given - 1 }]] {
  set index [lindex $entry 1]
  lset shares $index [expr { [lindex $shares $index] + 1 }]
}

# Find each region's cluster sites
# A region needs five cells per cluster at least, or the query did not find the region it names.
set region_sites {}
foreach region $regions share $shares {
  lassign $region name weight members
  if { [llength $members] < 5 * $share } {
    utl::error FLW 984 "Spare region $name holds [llength $members] cells, too few for $share clusters."
  }
  set sites [spare_sites $members $share]
  if { [llength $sites] < $share } {
    utl::error FLW 985 "Spare region $name has room for [llength $sites] of its $share clusters."
  }
  lappend region_sites $name $sites
}

# Place one cluster: its cells in two rows around the site, with a tie cell for every eight inputs
# The kit allows a fanout of eight, on tie cells too. The combinational cells are dont_touch, so that
# repair leaves them as they are. The flops are not, since the tree builder stops at a dont_touch flop.
proc spare_cluster { block name site cells } {
  set db [ord::get_db]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set widths 0
  foreach { kind master_name } $cells {
    incr widths [[$db findMaster $master_name] getWidth]
  }
  set row_width [expr { $widths / 2 }]
  lassign $site site_x site_y
  set x [expr { $site_x - $row_width / 2 }]
  set y $site_y
  set row_start $x

  set placed {}
  set held {}
  set inputs {}
  set index 0
  foreach { kind master_name } $cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${name}_${index}_$kind"]
    if { $x - $row_start >= $row_width } {
      set x $row_start
      set y [expr { $y + $row_height }]
    }
    set place_x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set place_y [expr { min(max($y, [$core yMin]), [$core yMax] - $row_height) }]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    if { $kind ne "flop" } {
      lappend held $inst
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    set x [expr { $x + [$master getWidth] }]
    lappend placed [list $kind $master_name]
    incr index
  }

  set ties 0
  for { set first 0 } { $first < [llength $inputs] } { incr first 8 } {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${name}_tie_$ties"]
    $tie setLocation [expr { min(max($x, [$core xMin]), [$core xMax] - [[$tie getMaster] getWidth]) }] \
      [expr { min(max($site_y, [$core yMin]), [$core yMax] - $row_height) }]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_tie_${ties}_low"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr { $first + 7 }]] {
      $iterm connect $net
    }
    set x [expr { $x + [[$tie getMaster] getWidth] }]
    incr ties
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  return [list $placed $ties]
}

# Place the clusters and count them by region and kind
set counts {}
set tie_counts {}
set cluster_places {}
set placed_spares 0
foreach { name sites } $region_sites {
  set number 0
  foreach site $sites {
    lassign [spare_cluster $block "spare_${name}_$number" $site $cluster_cells] placed ties
    foreach cell $placed {
      dict incr counts "$name [lindex $cell 0]"
      incr placed_spares
    }
    dict incr tie_counts $name $ties
    lappend cluster_places [list "spare_${name}_$number" \
      [expr { [lindex $site 0] / double($dbu) }] [expr { [lindex $site 1] / double($dbu) }]]
    incr number
  }
}

# Connect the supplies of the new cells
global_connect

# Report the spares by region and kind
set kinds { flop mux gate inverter buffer }
set lines {}
lappend lines [format "%-20s %8s %5s %5s %5s %8s %6s %6s %5s" region clusters {*}$kinds spares ties]
foreach { name sites } $region_sites {
  set row {}
  set region_total 0
  foreach kind $kinds {
    set count [expr { [dict exists $counts "$name $kind"] ? [dict get $counts "$name $kind"] : 0 }]
    lappend row $count
    incr region_total $count
  }
  lappend lines [format "%-20s %8d %5d %5d %5d %8d %6d %6d %5d" $name [llength $sites] {*}$row $region_total \
    [dict get $tie_counts $name]]
}
set row {}
set tie_total 0
foreach kind $kinds {
  set count 0
  foreach { name sites } $region_sites {
    if { [dict exists $counts "$name $kind"] } {
      incr count [dict get $counts "$name $kind"]
    }
  }
  lappend row $count
}
foreach { name ties } $tie_counts {
  incr tie_total $ties
}
lappend lines [format "%-20s %8d %5d %5d %5d %8d %6d %6d %5d" total $cluster_count {*}$row $placed_spares $tie_total]
set summary [format "%d spare cells in %d clusters for %d placed cells (%.2f%%, target %d)" \
  $placed_spares $cluster_count $placed_cells [expr { 100.0 * $placed_spares / $placed_cells }] $target]
puts "Spare cells of $design"
foreach line $lines {
  puts "  $line"
}
puts $summary

set report_file [file join $::env(REPORTS_DIR) spare_cells.rpt]
set report [open $report_file w]
puts $report "Spare cells of $design"
puts $report ""
foreach line $lines {
  puts $report $line
}
puts $report ""
puts $report $summary
puts $report "Every cluster holds [join [lmap { kind master_name } $cluster_cells { set master_name }] {, }],"
puts $report "with every input tied low. Cells are named CLUSTER_INDEX_KIND and placed near the site below."
puts $report ""
puts $report [format "%-28s %10s %10s" cluster x_um y_um]
foreach place $cluster_places {
  puts $report [format "%-28s %10.1f %10.1f" {*}$place]
}
close $report
puts "Spare cells written to $report_file"

# Count the spares again in the database, ties aside
set found_spares 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [$inst isPlaced]
       && [[$inst getMaster] getName] ne [$tie_master getName] } {
    incr found_spares
  }
}
if { $found_spares < $target } {
  utl::error FLW 986 "The database holds $found_spares placed spare cells, against a target of $target."
}
