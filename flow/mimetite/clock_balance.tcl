# Balance the top's boundary registers with the partitions' registers
#
# Sourced after the tree is built and before timing repair. The boundary registers are the top's flops
# that launch into a partition input or capture from a partition output, through buffers or logic, as
# the clock report counts them. Their mean arrival at the slow corner is brought to the partitions'
# mean register arrival: the arrival at the partition clock pins plus the partitions' own insertion at
# the transition there, from the table in the partition's views. The estimates take each corner's
# wire capacitance as sign-off's extraction does. The routed tree of a clock may still reach the
# boundary registers later than estimated here, by the clock's allowance (CLOCK_BALANCE_ALLOWANCE,
# with its reason in the top's settings), and the step balances the offsets expected after routing:
# the estimate plus the allowance. Buffers go in front of the driver of either branch (the partitions'
# net or the tap of the top's tree), one at a time, each chosen, with its branch, as the one that
# leaves the smallest of the worse of the two corners' expected offsets, until no buffer makes it
# smaller. A buffer on each branch moves the offset by the difference of their delays. The buffers and
# the two branch drivers are then sized one at a time, for the finer steps between the sizes' delays,
# while that makes the worse expected offset smaller. Each step is printed.

set balance_corner slow
set balance_masters { sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 }
set balance_inverters { sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 }
set balance_stages 8

# Set the estimates' wire capacitance of each corner as sign-off extracts it: the slow corner with 12%
# more than the platform's figures and the fast one with 12% less (the partition's views are scaled
# so too). The platform's figures are read from its own script of them, and scales of one restore them.
set balance_capacitance_scales { slow 1.12 fast 0.88 }
proc balance_corner_rc { scales } {
  set path $::env(PLATFORM_DIR)/setRC.tcl
  set source [open $path]
  set layers 0
  foreach line [split [read $source] \n] {
    if { [regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line \
            -> layer resistance capacitance] } {
      dict for { corner scale } $scales {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
          -capacitance [expr { $capacitance * $scale }]
      }
      incr layers
    } elseif { [regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line \
                  -> kind resistance capacitance] } {
      dict for { corner scale } $scales {
        set_wire_rc $kind -corner $corner -resistance $resistance -capacitance [expr { $capacitance * $scale }]
      }
    }
  }
  close $source
  if { $layers == 0 } {
    utl::error FLW 987 "No layer's resistance and capacitance read from $path."
  }
}

# Read the partition's insertion table of a corner: {clock {{transition insertion} ...}}
proc balance_read_insertion { corner } {
  set path $::env(ABSTRACT_DIR)/$::env(PARTITION)_${corner}_insertion.txt
  if { ![file readable $path] } {
    utl::error FLW 980 "No insertion table of the partition at $path."
  }
  set source [open $path]
  set table {}
  foreach line [split [read $source] \n] {
    if { [string match "#*" $line] || [string trim $line] eq "" } {
      continue
    }
    if { [scan $line "%s %f %f" clock transition insertion] != 3 } {
      utl::error FLW 981 "Unparsed line in $path: $line"
    }
    dict lappend table $clock [list $transition $insertion]
  }
  close $source
  return $table
}

# Interpolate the insertion at a transition, linearly between the table's points
proc balance_insertion { points transition } {
  set points [lsort -real -index 0 $points]
  if { $transition < [lindex $points 0 0] || $transition > [lindex $points end 0] } {
    utl::error FLW 982 "Transition $transition ns at a partition clock pin lies outside the insertion table."
  }
  foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
    lassign $low t0 i0
    lassign $high t1 i1
    if { $transition <= $t1 } {
      return [expr { $i0 + ($i1 - $i0) * ($transition - $t0) / ($t1 - $t0) }]
    }
  }
}

# Mean of early and late rising arrival at a pin in one corner, and the late transition there
proc balance_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  foreach line [split $text \n] {
    if { [regexp {^\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late] } {
      return [expr { ($early + $late) / 2.0 }]
    }
  }
  utl::error FLW 983 "No rising clock arrival at [get_full_name $pin] in $corner."
}

# The top's rising-edge register clock pins of a clock that talk to a partition
proc balance_boundary { clock partitions } {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if { [get_property $cell is_macro] } {
      continue
    }
    dict set registers [get_full_name $cell] $pin
  }
  set boundary {}
  foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
      set direction [get_property $pin direction]
      if { $direction eq "input" } {
        set found [get_fanin -to $pin -startpoints_only -flat]
      } elseif { $direction eq "output" } {
        set found [get_fanout -from $pin -endpoints_only -flat]
      } else {
        continue
      }
      foreach point $found {
        set owner [get_full_name [get_property $point instance]]
        if { [dict exists $registers $owner] } {
          dict set boundary $owner [dict get $registers $owner]
        }
      }
    }
  }
  if { ![dict size $boundary] } {
    utl::error FLW 984 "No register of the top on $clock talks to a partition."
  }
  return [dict values $boundary]
}

# Offset of the boundary registers after the partitions' registers, in ns, at one corner
proc balance_offset { clock corner boundary partitions points } {
  set sum 0.0
  foreach pin $boundary {
    set sum [expr { $sum + [balance_arrival $pin $corner] }]
  }
  set top [expr { $sum / [llength $boundary] }]
  set sum 0.0
  foreach instance $partitions {
    set pin [get_pins $instance/$clock]
    set transition [get_property $pin [expr { $corner eq "fast" ? "slew_min_rise" : "slew_max_rise" }]]
    set sum [expr { $sum + [balance_arrival $pin $corner] + [balance_insertion $points $transition] }]
  }
  set partition [expr { $sum / [llength $partitions] }]
  return [list [expr { $top - $partition }] $top $partition]
}

# Put a buffer in front of a driver's input, beside it, and return the buffer
proc balance_insert { driver master name } {
  set block [ord::get_db_block]
  set input [$driver findITerm A]
  set net [$input getNet]
  set cell [[ord::get_db] findMaster $master]
  set buffer [odb::dbInst_create $block $cell ${name}_driver]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  # The trunk's cells are held untouchable, which bars their connections too, for the edit alone
  $driver setDoNotTouch 0
  $input disconnect
  $input connect $output
  $driver setDoNotTouch 1
  [$buffer findITerm X] connect $output
  lassign [$driver getLocation] x y
  $buffer setLocation [expr { $x - [$cell getWidth] - 480 }] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Give a cell of the trunk another size, its placement unchanged; legalization follows at the end
proc balance_swap { inst master } {
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch 1
}

# Take a buffer out again
proc balance_remove { driver buffer } {
  set block [ord::get_db_block]
  set input [$driver findITerm A]
  set inner [$input getNet]
  set outer [[$buffer findITerm A] getNet]
  $driver setDoNotTouch 0
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $inner
  $input connect $outer
  $driver setDoNotTouch 1
}

# A script may read the procedures alone
if { [info exists ::balance_procedures_only] } {
  return
}

set block [ord::get_db_block]
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $::env(PARTITION)" *] { get_full_name $cell }]]
if { [llength $partitions] != 4 } {
  utl::error FLW 985 "[llength $partitions] placements of $::env(PARTITION), not 4."
}
set tables [dict create]
foreach corner { slow fast } {
  dict set tables $corner [balance_read_insertion $corner]
}
set ::balance_cells {}
balance_corner_rc $balance_capacitance_scales
estimate_parasitics -placement

# Offsets that the routed top is expected to show, at the slow and the fast corner: the estimate's
# plus the allowance of the clock
proc balance_expected { clock boundary partitions tables } {
  set expected {}
  foreach corner { slow fast } allowance [dict get $::balance_allowance $clock] {
    set points [dict get $tables $corner $clock]
    lassign [balance_offset $clock $corner $boundary $partitions $points] offset top partition
    lappend expected [expr { $offset + $allowance }]
  }
  return $expected
}
proc balance_score { expected } {
  return [tcl::mathfunc::max {*}[lmap offset $expected { expr { abs($offset) } }]]
}

# Allowance of each clock, in ns at the slow and the fast corner, for how much later the routed tree
# reaches the boundary registers than the partitions' registers, against the estimate here
set ::balance_allowance [dict create]
foreach { clock slow fast } $::env(CLOCK_BALANCE_ALLOWANCE) {
  dict set ::balance_allowance $clock [list $slow $fast]
}

foreach clock { clk ring_clk } {
  if { ![dict exists $::balance_allowance $clock] } {
    utl::error FLW 988 "CLOCK_BALANCE_ALLOWANCE names no allowance for $clock."
  }
  set boundary [balance_boundary $clock $partitions]
  lassign [balance_offset $clock $balance_corner $boundary $partitions [dict get $tables $balance_corner $clock]] \
    offset top partition
  puts [format "Clock balance of %s: %d boundary registers at %.3f ns, partitions' registers at %.3f ns (%s)" \
    $clock [llength $boundary] $top $partition $balance_corner]
  set expected [balance_expected $clock $boundary $partitions $tables]
  puts [format "  expected offsets %+.3f ns (slow), %+.3f ns (fast), with allowances %s" {*}$expected \
    [dict get $::balance_allowance $clock]]
  for { set stage 0 } { $stage < $balance_stages } { incr stage } {
    # Try each buffer on each branch, and keep the best if it gains
    set best {}
    foreach branch { tap partitions } {
      set driver [$block findInst ${clock}_${branch}_driver]
      if { $driver eq "NULL" } {
        utl::error FLW 986 "No driver ${clock}_${branch}_driver of the clock trunk."
      }
      foreach master $balance_masters {
        set buffer [balance_insert $driver $master ${clock}_${branch}_balance_$stage]
        estimate_parasitics -placement
        set trial [balance_expected $clock $boundary $partitions $tables]
        balance_remove $driver $buffer
        if { ![llength $best] || [balance_score $trial] < [balance_score [lindex $best 2]] } {
          set best [list $branch $master $trial]
        }
      }
    }
    lassign $best branch master trial
    if { [balance_score $trial] >= [balance_score $expected] } {
      break
    }
    set driver [$block findInst ${clock}_${branch}_driver]
    lappend ::balance_cells [balance_insert $driver $master ${clock}_${branch}_balance_$stage]
    estimate_parasitics -placement
    set expected [balance_expected $clock $boundary $partitions $tables]
    puts [format "  %s in front of %s_%s_driver: expected offsets %+.3f ns (slow), %+.3f ns (fast)" \
      $master $clock $branch {*}$expected]
  }

  # Then size the buffers and the two branch drivers, one cell at a time, for the finer steps
  # between the delays of the sizes
  set sized [list [$block findInst ${clock}_tap_driver] [$block findInst ${clock}_partitions_driver]]
  foreach inst $::balance_cells {
    if { [string match ${clock}_* [$inst getName]] } {
      lappend sized $inst
    }
  }
  for { set round 0 } { $round < $balance_stages } { incr round } {
    set best {}
    foreach inst $sized {
      set current [[$inst getMaster] getName]
      set masters [expr { [string match sg13g2_inv_* $current] ? $balance_inverters : $balance_masters }]
      foreach master $masters {
        if { $master eq $current } {
          continue
        }
        balance_swap $inst $master
        estimate_parasitics -placement
        set trial [balance_expected $clock $boundary $partitions $tables]
        balance_swap $inst $current
        if { ![llength $best] || [balance_score $trial] < [balance_score [lindex $best 2]] } {
          set best [list $inst $master $trial]
        }
      }
    }
    lassign $best inst master trial
    if { ![llength $best] || [balance_score $trial] >= [balance_score $expected] - 0.001 } {
      break
    }
    balance_swap $inst $master
    estimate_parasitics -placement
    set expected [balance_expected $clock $boundary $partitions $tables]
    puts [format "  %s sized to %s: expected offsets %+.3f ns (slow), %+.3f ns (fast)" \
      [$inst getName] $master {*}$expected]
  }
  puts [format "Clock balance of %s: expected offsets %+.3f ns at the slow corner, %+.3f ns at the fast corner" \
    $clock {*}$expected]
}

# Legalize the buffers and the sized drivers, and hold them with the trunk
set held [concat $::balance_cells [lmap name { clk_tap_driver clk_partitions_driver ring_clk_tap_driver ring_clk_partitions_driver } { $block findInst $name }]]
foreach inst $held {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}

# Restore the platform's wire figures for the rest of the flow
balance_corner_rc [dict map { corner scale } $balance_capacitance_scales { expr 1.0 }]
estimate_parasitics -placement
