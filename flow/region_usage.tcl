# Global-route usage by region

if { ![info exists ::env(REGION_DB)] } {
  puts "FAIL: REGION_DB is not set"
  exit 1
}
set partition_master [expr { [info exists ::env(PARTITION)] ? $::env(PARTITION) : "amp_model" }]

read_db $::env(REGION_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if { $grid eq "NULL" } {
  puts "FAIL: $::env(REGION_DB) holds no global-route grid"
  exit 1
}

# Middle part of a group of instances: the box from the 10th to the 90th percentile of their
# centres, so that a few cells placed far out do not widen it
proc middle_box { pattern } {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      set box [$inst getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  set count [llength $xs]
  if { $count < 10 } {
    puts "FAIL: $count instances match $pattern"
    exit 1
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr { $count / 10 }]
  set high [expr { $count * 9 / 10 }]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

proc corners { rect } {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc box_of { inst } {
  return [corners [$inst getBBox]]
}

# Regions, each a name and a box in database units
set regions {}
proc region { name left bottom right top } {
  lappend ::regions [list $name [list $left $bottom $right $top]]
}
set die [corners [$block getDieArea]]
set core [corners [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
region "whole die" {*}$die

set partitions {}
set srams {}
set sram_orients {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq $partition_master } {
    lappend partitions [box_of $inst]
  } elseif { [$master getType] eq "BLOCK" } {
    lappend srams [box_of $inst]
    lappend sram_orients [$inst getOrient]
  }
}

if { [llength $partitions] } {
  # Top: channels and strips around the 2 by 2 partitions
  if { [llength $partitions] != 4 } {
    puts "FAIL: [llength $partitions] placements of $partition_master, where 4 are expected"
    exit 1
  }
  set lefts [lsort -integer -unique [lmap box $partitions { lindex $box 0 }]]
  set rights [lsort -integer -unique [lmap box $partitions { lindex $box 2 }]]
  set bottoms [lsort -integer -unique [lmap box $partitions { lindex $box 1 }]]
  set tops [lsort -integer -unique [lmap box $partitions { lindex $box 3 }]]
  set block_left [lindex $lefts 0]
  set block_right [lindex $rights end]
  set block_bottom [lindex $bottoms 0]
  set block_top [lindex $tops end]
  set vertical_left [lindex $rights 0]
  set vertical_right [lindex $lefts end]
  set horizontal_bottom [lindex $tops 0]
  set horizontal_top [lindex $bottoms end]

  region "west region" $die_left $die_bottom $block_left $die_top

  # Lane channels: gaps of the SRAM column wider than the space between two macros' backs
  set column_left [tcl::mathfunc::min {*}[lmap box $srams { lindex $box 0 }]]
  set column_right [tcl::mathfunc::max {*}[lmap box $srams { lindex $box 2 }]]
  set edges [list $core_bottom]
  foreach box [lsort -integer -index 1 $srams] {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  lappend edges $core_top
  set channels {}
  foreach { lower upper } $edges {
    if { $upper - $lower > 50 * $dbu } {
      lappend channels [list $lower $upper]
    }
  }
  set channel 0
  foreach span [lreverse $channels] {
    region "lane channel $channel" $column_left [lindex $span 0] $column_right [lindex $span 1]
    incr channel
  }
  region "west region, east of the SRAMs" $column_right $die_bottom $block_left $die_top

  region "horizontal channel, west arm" $block_left $horizontal_bottom $vertical_left $horizontal_top
  region "hub" $vertical_left $horizontal_bottom $vertical_right $horizontal_top
  region "horizontal channel, east arm" $vertical_right $horizontal_bottom $block_right $horizontal_top
  region "vertical channel, north arm" $vertical_left $horizontal_top $vertical_right $block_top
  region "vertical channel, south arm" $vertical_left $block_bottom $vertical_right $horizontal_bottom
  region "east strip" $block_right $die_bottom $die_right $die_top
  region "north strip" $block_left $block_top $block_right $die_top
  region "south strip" $block_left $die_bottom $block_right $block_bottom
} else {
  # Partition: the SRAM's pin side and the groups of the multiply-accumulate array and updater
  if { [llength $srams] != 1 } {
    puts "FAIL: [llength $srams] macros, where the partition holds 1 SRAM"
    exit 1
  }

  # The SRAM's pins face south in R0, so its keep-out band lies below it
  if { [lindex $sram_orients 0] ne "R0" } {
    puts "FAIL: the SRAM is placed in [lindex $sram_orients 0], where R0 is expected"
    exit 1
  }

  # Take the pin-side keep-out of the partition's flow settings
  set keep_out [expr { [info exists ::env(SRAM_PIN_KEEP_OUT)] ? $::env(SRAM_PIN_KEEP_OUT) : 40 }]
  lassign [lindex $srams 0] sram_left sram_bottom sram_right sram_top
  set band_bottom [expr { $sram_bottom - round($keep_out * $dbu) }]
  region "SRAM and its pin-side keep-out" $sram_left $band_bottom $sram_right $sram_top
  region "beside the SRAM, east" $sram_right $band_bottom $core_right $core_top
  region "below the SRAM" $core_left $core_bottom $core_right $band_bottom
  region "multiply-accumulate array" {*}[middle_box u_mac_array.*]
  region "coefficient registers" {*}[middle_box u_mac_array.g_coefficient*]
  region "LMS updater" {*}[middle_box u_lms_updater.*]
  region "tap line" {*}[middle_box u_tap_line.*]
}

# Routing layers that have tracks in the grid
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
set layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    lappend layers $layer
  }
}
puts "Grid: $columns by $rows cells, [llength $regions] regions"

# Gcell centres
set centres_x {}
for { set i 0 } { $i < $columns } { incr i } {
  set next [expr { $i + 1 < $columns ? [lindex $grid_x [expr { $i + 1 }]] : $die_right }]
  lappend centres_x [expr { ([lindex $grid_x $i] + $next) / 2 }]
}
set centres_y {}
for { set j 0 } { $j < $rows } { incr j } {
  set next [expr { $j + 1 < $rows ? [lindex $grid_y [expr { $j + 1 }]] : $die_top }]
  lappend centres_y [expr { ([lindex $grid_y $j] + $next) / 2 }]
}

# Columns and rows that each region holds
set spans {}
foreach region $regions {
  lassign [lindex $region 1] left bottom right top
  set inside_x {}
  for { set i 0 } { $i < $columns } { incr i } {
    set x [lindex $centres_x $i]
    if { $x >= $left && $x < $right } {
      lappend inside_x $i
    }
  }
  set inside_y {}
  for { set j 0 } { $j < $rows } { incr j } {
    set y [lindex $centres_y $j]
    if { $y >= $bottom && $y < $top } {
      lappend inside_y $j
    }
  }
  if { ![llength $inside_x] || ![llength $inside_y] } {
    puts "FAIL: region [lindex $region 0] holds no gcell"
    exit 1
  }
  lappend spans [list $inside_x $inside_y]
}

# One line of the report
proc usage_line { label capacity usage overflow } {
  set share [expr { $capacity > 0 ? 100.0 * $usage / $capacity : 0.0 }]
  return [format "  %-9s capacity %8.0f  usage %8.0f  %6.2f%%  overflow %5.0f" $label $capacity $usage $share $overflow]
}

# Add up capacity, usage and overflow of each layer in each region
set lines {}
foreach region $regions span $spans {
  lassign [lindex $region 1] left bottom right top
  lassign $span inside_x inside_y
  set region_lines [list [format "%s: (%.1f, %.1f) to (%.1f, %.1f) um, %d gcells" [lindex $region 0] \
    [expr { $left / double($dbu) }] [expr { $bottom / double($dbu) }] \
    [expr { $right / double($dbu) }] [expr { $top / double($dbu) }] \
    [expr { [llength $inside_x] * [llength $inside_y] }]]]
  set region_capacity 0
  set region_usage 0
  set region_overflow 0
  set over_cells [dict create]
  foreach layer $layers {
    set capacity 0
    set usage 0
    set overflow 0
    foreach i $inside_x {
      foreach j $inside_y {
        set cell_capacity [$grid getCapacity $layer $i $j]
        set cell_usage [$grid getUsage $layer $i $j]
        set capacity [expr { $capacity + $cell_capacity }]
        set usage [expr { $usage + $cell_usage }]
        if { $cell_usage > $cell_capacity } {
          set overflow [expr { $overflow + $cell_usage - $cell_capacity }]
          dict set over_cells [list $i $j] 1
        }
      }
    }
    if { $capacity == 0 && $usage == 0 } {
      continue
    }
    lappend region_lines [usage_line [$layer getName] $capacity $usage $overflow]
    set region_capacity [expr { $region_capacity + $capacity }]
    set region_usage [expr { $region_usage + $usage }]
    set region_overflow [expr { $region_overflow + $overflow }]
  }
  lappend region_lines "[usage_line total $region_capacity $region_usage $region_overflow]  in [dict size $over_cells] gcells"
  puts [join $region_lines "\n"]
  lappend lines {*}$region_lines
}

# Write the report
if { [info exists ::env(REGION_REPORT)] } {
  set report [open $::env(REGION_REPORT) w]
  puts $report "Global-route usage by region of [$block getName], from $::env(REGION_DB)"
  puts $report "Capacity counts every track of a layer in the region's gcells, and usage the tracks that"
  puts $report "global routes and blockages (macros, supply straps, routing blockages) take, as global"
  puts $report "routing saved them. Overflow counts usage above capacity, summed over gcells.\n"
  puts $report [join $lines "\n"]
  close $report
  puts "Written: $::env(REGION_REPORT)"
}
