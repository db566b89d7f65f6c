# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Follow a clock pin back through clock gates and buffers to its port
proc scan_clock_port { net } {
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { $master eq "sg13g2_slgcp_1" } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match sg13g2_buf_* $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Centre of an instance, of an instance pin and of a port
proc scan_inst_point { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_pin_point { iterm } {
  return [lrange [$iterm getAvgXY] 1 2]
}

proc scan_port_point { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Split flops into wedges of equal count around a centre
# The wedges start after the widest empty angle, so that none of them wraps around.
proc scan_wedges { flops centre count } {
  set pi [expr { acos(-1) }]
  set angles {}
  foreach inst $flops {
    set point [scan_inst_point $inst]
    lappend angles [list [expr { atan2([lindex $point 1] - [lindex $centre 1], [lindex $point 0] - [lindex $centre 0]) }] $inst]
  }
  set angles [lsort -real -index 0 $angles]
  set total [llength $angles]
  set widest [expr { [lindex $angles 0 0] + 2 * $pi - [lindex $angles end 0] }]
  set first 0
  for { set i 1 } { $i < $total } { incr i } {
    set gap [expr { [lindex $angles $i 0] - [lindex $angles [expr { $i - 1 }] 0] }]
    if { $gap > $widest } {
      set widest $gap
      set first $i
    }
  }
  set angles [concat [lrange $angles $first end] [lrange $angles 0 [expr { $first - 1 }]]]
  set wedges {}
  for { set k 0 } { $k < $count } { incr k } {
    set from [expr { $k * $total / $count }]
    set to [expr { ($k + 1) * $total / $count - 1 }]
    set wedge {}
    foreach item [lrange $angles $from $to] {
      lappend wedge [lindex $item 1]
    }
    lappend wedges $wedge
  }
  return $wedges
}

# Order flops from a start point to an end point
# The last flop is the allowed one nearest the end. Nearest neighbours give a first
# order, and 2-opt moves with both ends held shorten it.
proc scan_order { flops allowed_last start end } {
  if { [llength $flops] == 0 } {
    return {}
  }
  set xs [list [lindex $start 0]]
  set ys [list [lindex $start 1]]
  foreach inst $flops {
    set point [scan_inst_point $inst]
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  lappend xs [lindex $end 0]
  lappend ys [lindex $end 1]
  set count [llength $flops]
  set end_index [expr { $count + 1 }]

  # pick the last flop
  set last ""
  set best_distance ""
  for { set i 1 } { $i <= $count } { incr i } {
    if { ![dict exists $allowed_last [lindex $flops [expr { $i - 1 }]]] } {
      continue
    }
    set distance [expr { abs([lindex $xs $i] - [lindex $xs $end_index]) + abs([lindex $ys $i] - [lindex $ys $end_index]) }]
    if { $last eq "" || $distance < $best_distance } {
      set last $i
      set best_distance $distance
    }
  }
  if { $last eq "" } {
    utl::error FLW 912 "No flop may end the segment that starts with [[lindex $flops 0] getName]."
  }

  # chain nearest neighbours from the start
  set remaining {}
  for { set i 1 } { $i <= $count } { incr i } {
    if { $i != $last } {
      lappend remaining $i
    }
  }
  set path [list 0]
  set current 0
  while { [llength $remaining] > 0 } {
    set best_position 0
    set best_distance ""
    set cx [lindex $xs $current]
    set cy [lindex $ys $current]
    set position 0
    foreach i $remaining {
      set distance [expr { abs([lindex $xs $i] - $cx) + abs([lindex $ys $i] - $cy) }]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best_distance $distance
        set best_position $position
      }
      incr position
    }
    set current [lindex $remaining $best_position]
    lappend path $current
    set remaining [lreplace $remaining $best_position $best_position]
  }
  lappend path $last $end_index

  # shorten by 2-opt, keeping the start, the last flop and the end in place
  set size [llength $path]
  set improved 1
  for { set pass 0 } { $improved && $pass < 200 } { incr pass } {
    set improved 0
    for { set i 0 } { $i < $size - 3 } { incr i } {
      set a [lindex $path $i]
      set b [lindex $path [expr { $i + 1 }]]
      set ax [lindex $xs $a]
      set ay [lindex $ys $a]
      set bx [lindex $xs $b]
      set by [lindex $ys $b]
      set ab [expr { abs($ax - $bx) + abs($ay - $by) }]
      for { set j [expr { $i + 2 }] } { $j < $size - 2 } { incr j } {
        set c [lindex $path $j]
        set d [lindex $path [expr { $j + 1 }]]
        set cx [lindex $xs $c]
        set cy [lindex $ys $c]
        set dx [lindex $xs $d]
        set dy [lindex $ys $d]
        set gain [expr { $ab + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy) }]
        if { $gain > 0 } {
          set path [lreplace $path [expr { $i + 1 }] $j {*}[lreverse [lrange $path [expr { $i + 1 }] $j]]]
          set b [lindex $path [expr { $i + 1 }]]
          set bx [lindex $xs $b]
          set by [lindex $ys $b]
          set ab [expr { abs($ax - $bx) + abs($ay - $by) }]
          set improved 1
        }
      }
    }
  }

  set ordered {}
  foreach i [lrange $path 1 end-1] {
    lappend ordered [lindex $flops [expr { $i - 1 }]]
  }
  return $ordered
}

# Move a point out of every macro and partition, to the nearest side
proc scan_clear_point { block point } {
  set margin [expr { 5 * [$block getDbUnitsPerMicron] }]
  lassign $point x y
  foreach box $::scan_block_boxes {
    if { $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax] } {
      continue
    }
    set moves [list \
      [list [expr { $x - [$box xMin] }] [expr { [$box xMin] - $margin }] $y] \
      [list [expr { [$box xMax] - $x }] [expr { [$box xMax] + $margin }] $y] \
      [list [expr { $y - [$box yMin] }] $x [expr { [$box yMin] - $margin }]] \
      [list [expr { [$box yMax] - $y }] $x [expr { [$box yMax] + $margin }]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - $margin) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - $margin) }]
  return [list $x $y]
}

set ::scan_block_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend ::scan_block_boxes [$inst getBBox]
  }
}

proc scan_place { inst point } {
  $inst setLocation [expr { int([lindex $point 0]) }] [expr { int([lindex $point 1]) }]
  $inst setPlacementStatus PLACED
}

# Refuse a database whose chains are stitched already
# Stitching ends with the scan enable tree, whose port buffer then stands.
if { [$block findInst scan_enable_port] ne "NULL" } {
  utl::error FLW 910 "The scan chains are stitched already."
}

# Count the scan ports: the last pair carries the ring chain
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] ne "NULL" } {
  incr chain_count
}
set ring_chain [expr { $chain_count - 1 }]
set clock_chains $ring_chain
set chain_clocks {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend chain_clocks [expr { $chain == $ring_chain ? "ring_clk" : "clk" }]
}

# Sort the scan flops by clock
# A chain may end only on a flop with a reset, so that scan_out is known after reset, and never
# on a synchronizer's first stage, whose output must feed its second stage alone.
set flops_clk {}
set flops_ring_clk {}
set allowed_last {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] eq "NULL" } {
    continue
  }
  set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
  if { $clock ni $chain_clocks } {
    utl::error FLW 911 "Scan flop [$inst getName] is clocked by '$clock', which no chain serves."
  }
  lappend flops_$clock $inst
  set reset [[$inst findITerm RESET_B] getNet]
  set reset_driver [expr { $reset eq "NULL" ? "NULL" : [$reset getFirstOutput] }]
  set reset_tied [expr { $reset_driver ne "NULL" && [[[$reset_driver getInst] getMaster] getName] eq "sg13g2_tiehi" }]
  if { $reset ne "NULL" && !$reset_tied && ![string match *.first_stage* [$inst getName]] } {
    dict set allowed_last $inst 1
  }
}
puts "Scan flops: [llength $flops_clk] on clk, [llength $flops_ring_clk] on ring_clk"

# Follow a net back through buffers and pairs of inverters to the pin that drives it
# Timing-driven placement buffers long scan wires with either.
proc scan_source { net } {
  set inversions 0
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_inv_* $master] } {
      incr inversions
    } elseif { ![string match sg13g2_buf_* $master] } {
      if { $inversions % 2 } {
        utl::error FLW 916 "[$net getName] is driven through an odd number of inverters."
      }
      return [list $driver $net]
    }
    set net [[$inst findITerm A] getNet]
  }
  if { $inversions % 2 } {
    utl::error FLW 916 "A scan net is driven from a port through an odd number of inverters."
  }
  return [list "" $net]
}

# Find where each chain starts
# Where the RTL drives scan_out through partition chains and lockup latches, this level's flops
# follow that part of the chain. Where scan_out is tied, the chain starts at scan_in.
set ::scan_starts {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  lassign [scan_source [$scan_out getNet]] driver net
  if { $driver eq "" || [[[$driver getInst] getMaster] getName] in { sg13g2_tielo sg13g2_tiehi } } {
    set net [$scan_in getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $net
    }
    lappend ::scan_starts [list $net [scan_port_point $scan_in] {} [list "port [$scan_in getName]"] 0 0]
    continue
  }
  set start_net $net
  set start_point [scan_pin_point $driver]
  set segments {}
  set order {}
  set latches 0
  set partition_flops 0
  while { $driver ne "" } {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master getName] eq "sg13g2_dllrq_1" } {
      set order [linsert $order 0 "latch [$inst getName]"]
      incr latches
      set net [[$inst findITerm D] getNet]
    } elseif { [$master findMTerm "scan_in\[0\]"] ne "NULL"
               && [regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> index] } {
      set segments [linsert $segments 0 "[$inst getName]/$index"]
      set order [linsert $order 0 "partition [$inst getName] $index"]
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
    } else {
      utl::error FLW 914 "scan_out\[$chain\] is driven through [$inst getName], which is neither a partition's chain nor a lockup latch."
    }
    lassign [scan_source $net] driver net
  }
  if { $net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_in\[$chain\]"] < 0 } {
    utl::error FLW 915 "The chain that drives scan_out\[$chain\] does not start at scan_in\[$chain\]."
  }
  set order [linsert $order 0 "port [$scan_in getName]"]
  lappend ::scan_starts [list $start_net $start_point $segments $order $latches 1]
}

# Plan each chain as a list of segments
# A clk chain takes a share of the level's clk flops. The ring chain follows the ring: after the
# partitions' ring chains, the ring tail and then the ring head.
set ring_tail {}
set ring_head {}
foreach inst $flops_ring_clk {
  if { [string match u_ring_tail.* [$inst getName]] } {
    lappend ring_tail $inst
  } else {
    lappend ring_head $inst
  }
}
set plans {}
for { set chain 0 } { $chain < $clock_chains } { incr chain } {
  lappend plans [list [list flops clk {}]]
}
if { [lindex $::scan_starts $ring_chain 5] } {
  lappend plans [list [list flops ring_clk $ring_tail] [list flops ring_clk $ring_head]]
} else {
  lappend plans [list [list flops ring_clk [concat $ring_head $ring_tail]]]
}

# Find where each segment starts and ends
proc scan_segment_ends { block chain plan } {
  set ends [list [lindex $::scan_starts $chain 1]]
  foreach segment $plan {
    lappend ends {} {}
  }
  lappend ends [scan_port_point [$block findBTerm "scan_out\[$chain\]"]]
  return $ends
}

# Share the level's clk flops out in wedges, each to the chain whose ends lie nearest
if { $clock_chains > 0 } {
  set points {}
  for { set chain 0 } { $chain < $clock_chains } { incr chain } {
    set ends [scan_segment_ends $block $chain [lindex $plans $chain]]
    lappend points [lindex $ends 0] [lindex $ends 3]
  }
  set centre_x 0
  set centre_y 0
  foreach point $points {
    set centre_x [expr { $centre_x + [lindex $point 0] / double([llength $points]) }]
    set centre_y [expr { $centre_y + [lindex $point 1] / double([llength $points]) }]
  }
  set wedges [scan_wedges $flops_clk [list $centre_x $centre_y] $clock_chains]
  set taken {}
  for { set chain 0 } { $chain < $clock_chains } { incr chain } {
    set start [lindex $points [expr { 2 * $chain }]]
    set end [lindex $points [expr { 2 * $chain + 1 }]]
    set best ""
    set best_cost ""
    for { set k 0 } { $k < $clock_chains } { incr k } {
      if { $k in $taken } {
        continue
      }
      set near_start ""
      set near_end ""
      foreach inst [lindex $wedges $k] {
        set point [scan_inst_point $inst]
        set to_start [scan_distance $point $start]
        set to_end [scan_distance $point $end]
        if { $near_start eq "" || $to_start < $near_start } {
          set near_start $to_start
        }
        if { $near_end eq "" || $to_end < $near_end } {
          set near_end $to_end
        }
      }
      set cost [expr { $near_start + $near_end }]
      if { $best eq "" || $cost < $best_cost } {
        set best $k
        set best_cost $cost
      }
    }
    lappend taken $best
    lset plans $chain 0 2 [lindex $wedges $best]
  }
}

# Order the flops of every segment between its neighbours
# A segment runs from where the chain stands to the next segment's centre, or to scan_out.
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set plan [lindex $plans $chain]
  set point [lindex $::scan_starts $chain 1]
  set port_point [scan_port_point [$block findBTerm "scan_out\[$chain\]"]]
  for { set s 0 } { $s < [llength $plan] } { incr s } {
    set flops [lindex $plan $s 2]
    if { [llength $flops] == 0 } {
      continue
    }
    set end $port_point
    set next [lindex $plan [expr { $s + 1 }] 2]
    if { [llength $next] > 0 } {
      set x 0
      set y 0
      foreach inst $next {
        lassign [scan_inst_point $inst] inst_x inst_y
        set x [expr { $x + $inst_x / double([llength $next]) }]
        set y [expr { $y + $inst_y / double([llength $next]) }]
      }
      set end [list $x $y]
    }
    set ordered [scan_order $flops $allowed_last $point $end]
    lset plans $chain $s 2 $ordered
    set point [scan_inst_point [lindex $ordered end]]
  }
}

# Stitch every chain
# A lockup latch, open while the clock is low, sits wherever this level's part of a chain changes
# clock, so that skew between the clocks cannot move a bit through two flops at one edge.
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set new_nets 0
set chain_summaries {}
set chain_orders {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [lindex $::scan_starts $chain] net point segments order latches
  set start_net $net
  set previous_clock ""
  set length 0
  set wire 0

  foreach segment [lindex $plans $chain] {
    lassign $segment kind clock flops
    if { [llength $flops] == 0 } {
      continue
    }

    # insert a lockup latch at a change of clock
    if { $previous_clock ne "" && $clock ne $previous_clock } {
      set latch_point [scan_clear_point $block $point]
      set name "scan_lockup_${chain}_$latches"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      scan_place $latch $latch_point
      scan_place $tie $latch_point
      set tie_net [odb::dbNet_create $block "${name}_reset"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$block findBTerm $previous_clock] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      set wire [expr { $wire + [scan_distance $point $latch_point] }]
      set point $latch_point
      lappend order "latch $name"
      incr latches
    }

    foreach inst $flops {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $net
      set output [$inst findITerm Q]
      set net [$output getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "scan_net_$new_nets"]
        incr new_nets
        $output connect $net
      }
      set inst_point [scan_inst_point $inst]
      set wire [expr { $wire + [scan_distance $point $inst_point] }]
      set point $inst_point
      lappend order "flop [$inst getName]"
      incr length
    }
    lappend segments "$clock:[llength $flops]"
    set previous_clock $clock
  }

  # Drive scan_out from the chain's end through a port buffer
  # The port buffer that the flow put on the tied output is kept and fed from the chain. Where there is
  # none, a new one is placed at the port, since sign-off wants a buffer at every port that switches.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set port_buffer ""
  if { $port_net ne "NULL" } {
    set driver [$port_net getFirstOutput]
    if { $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      set port_buffer [$driver getInst]
    }
  }
  if { $port_buffer eq "" } {
    if { $port_net ne "NULL" } {
      $scan_out disconnect
      foreach iterm [$port_net getITerms] {
        if { [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo" } {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if { [llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0 } {
        odb::dbNet_destroy $port_net
      }
    }
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $scan_out connect $port_net
    set port_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    scan_place $port_buffer [scan_clear_point $block [scan_port_point $scan_out]]
    [$port_buffer findITerm X] connect $port_net
  }
  set buffer_input [$port_buffer findITerm A]
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net

  # Remove the tie cell or the buffers that the old end of the chain leaves without a load
  while { $old_net ne "NULL" && $old_net ne $start_net && [llength [$old_net getITerms]] == 1
          && [llength [$old_net getBTerms]] == 0 && [$old_net getFirstOutput] ne "NULL" } {
    set cell [[$old_net getFirstOutput] getInst]
    set master [[$cell getMaster] getName]
    if { $master eq "sg13g2_tielo" } {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $old_net
      break
    }
    if { ![string match sg13g2_buf_* $master] } {
      break
    }
    set above [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $old_net
    set old_net $above
  }
  set wire [expr { $wire + [scan_distance $point [scan_port_point $scan_out]] }]
  lappend order "port [$scan_out getName]"

  set wire_um [format %.0f [expr { $wire / double([$block getDbUnitsPerMicron]) }]]
  lappend chain_summaries [list $chain [lindex $chain_clocks $chain] $length $latches $wire_um $segments]
  lappend chain_orders $order
  puts "Scan chain $chain ([lindex $chain_clocks $chain]): $length flops of this level, $latches lockup latches, $wire_um um, [join $segments { }]"
}

# Rebuild the scan enable tree
# Every pin that scan_en reaches through buffers and inverter pairs is driven again from
# a tree of clusters of eight, built bottom up, so that no net exceeds the kit's fanout limit.
proc scan_enable_loads { net inverted } {
  set loads {}
  set stages {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] } {
      lassign [scan_enable_loads [[$inst findITerm X] getNet] $inverted] more_loads more_stages
    } elseif { [string match sg13g2_inv_* $master] } {
      lassign [scan_enable_loads [[$inst findITerm Y] getNet] [expr { !$inverted }]] more_loads more_stages
    } else {
      lappend loads [list $iterm $inverted]
      continue
    }
    lappend stages $inst
    set loads [concat $loads $more_loads]
    set stages [concat $stages $more_stages]
  }
  return [list $loads $stages]
}

proc scan_enable_tree { block root loads name } {
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set level 0
  while { [llength $loads] > 8 } {
    set clusters [list $loads]
    set done {}
    while { [llength $clusters] > 0 } {
      set cluster [lindex $clusters 0]
      set clusters [lrange $clusters 1 end]
      if { [llength $cluster] <= 8 } {
        lappend done $cluster
        continue
      }
      set xs {}
      set ys {}
      foreach load $cluster {
        lappend xs [lindex $load 1 0]
        lappend ys [lindex $load 1 1]
      }
      set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
      set cluster [lsort -real -index [list 1 $axis] $cluster]
      set groups [expr { ([llength $cluster] + 7) / 8 }]
      set split [expr { 8 * (($groups + 1) / 2) }]
      lappend clusters [lrange $cluster 0 [expr { $split - 1 }]] [lrange $cluster $split end]
    }
    set next {}
    set index 0
    foreach cluster $done {
      set x 0
      set y 0
      foreach load $cluster {
        set x [expr { $x + [lindex $load 1 0] / double([llength $cluster]) }]
        set y [expr { $y + [lindex $load 1 1] / double([llength $cluster]) }]
      }
      set buffer_point [scan_clear_point $block [list $x $y]]
      set buffer [odb::dbInst_create $block $master "${name}_buffer_${level}_$index"]
      scan_place $buffer $buffer_point
      set net [odb::dbNet_create $block "${name}_${level}_$index"]
      [$buffer findITerm X] connect $net
      foreach load $cluster {
        [lindex $load 0] connect $net
      }
      lappend next [list [$buffer findITerm A] $buffer_point]
      incr index
    }
    set loads $next
    incr level
  }
  foreach load $loads {
    [lindex $load 0] connect $root
  }
  return $level
}

set scan_enable [[$block findBTerm scan_en] getNet]
lassign [scan_enable_loads $scan_enable 0] loads stages
set loads_true {}
set loads_inverted {}
foreach load $loads {
  lassign $load iterm inverted
  $iterm disconnect
  if { $inverted } {
    lappend loads_inverted [list $iterm [scan_pin_point $iterm]]
  } else {
    lappend loads_true [list $iterm [scan_pin_point $iterm]]
  }
}
foreach inst $stages {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && $net ne $scan_enable && [$iterm isOutputSignal] } {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
set port_point [scan_clear_point $block [scan_port_point [$block findBTerm scan_en]]]
set port_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] scan_enable_port]
scan_place $port_buffer $port_point
[$port_buffer findITerm A] connect $scan_enable
set scan_enable_root [odb::dbNet_create $block scan_enable_root]
[$port_buffer findITerm X] connect $scan_enable_root
set levels [scan_enable_tree $block $scan_enable_root $loads_true scan_enable]
if { [llength $loads_inverted] > 0 } {
  set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] scan_enable_inverter]
  scan_place $inverter $port_point
  [$inverter findITerm A] connect $scan_enable_root
  set inverted_root [odb::dbNet_create $block scan_enable_inverted]
  [$inverter findITerm Y] connect $inverted_root
  scan_enable_tree $block $inverted_root $loads_inverted scan_enable_inverted
}
puts "Scan enable tree: [llength $loads] loads, $levels levels below the port buffer, [llength $stages] old buffers removed"

# Buffer each scan input at its port
# The flow buffers the ports before global placement, when a chain that starts at a port is not yet
# connected, so every port would otherwise meet a flop directly.
set port_buffer [$db findMaster sg13g2_buf_2]
set port_buffers 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads [$net getITerms]
  if { ![llength $loads] || [llength [lsearch -all -inline -not -glob \
        [lmap iterm $loads { [[$iterm getInst] getMaster] getName }] sg13g2_buf_*]] == 0 } {
    continue
  }
  set buffer [odb::dbInst_create $block $port_buffer scan_in_${chain}_buffer]
  set buffered [odb::dbNet_create $block scan_in_${chain}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  lassign [scan_port_point $scan_in] x y
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "Scan inputs buffered at their ports: $port_buffers"

# Connect the supplies of the new cells
global_connect

# Write the chains to the report
set report_file [file join $::env(REPORTS_DIR) scan_chains.rpt]
set report [open $report_file w]
puts $report "Scan chains of [$block getName]"
puts $report ""
puts $report [format "%-6s %-9s %6s %8s %8s  %s" chain clock flops latches wire_um segments]
foreach summary $chain_summaries {
  lassign $summary chain clock length latches wire_um segments
  puts $report [format "%-6s %-9s %6d %8d %8s  %s" $chain $clock $length $latches $wire_um [join $segments { }]]
}
puts $report ""
puts $report "The flops column counts this level's own flops. A segment u_name/k is chain k of that partition."
foreach summary $chain_summaries order $chain_orders {
  puts $report ""
  puts $report "Order of chain [lindex $summary 0]"
  set position 0
  foreach item $order {
    puts $report "  [incr position] $item"
  }
}
close $report
puts "Scan chains written to $report_file"
