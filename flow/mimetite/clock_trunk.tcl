# Clock trunks to the hub

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_top [expr { [[$block getCoreArea] yMax] / double($dbu) }]

# Check that the tree step starts from the taps
# Without them in -clk_nets the tree builder buffers the trunk again from the clock pin.
set taps {clk_tap ring_clk_tap}
set tree_nets [lindex $::env(CTS_ARGS) [lsearch -exact $::env(CTS_ARGS) -clk_nets]+1]
foreach tap $taps {
  if { $tap ni $tree_nets } {
    utl::error FLW 961 "CTS_ARGS must name the trunk taps in -clk_nets {$taps}."
  }
}

# Find the centre of an instance terminal, in microns
proc pin_centre { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

# Add an inverter centred on a point, driving a new net of the given name
# The inverter's own name differs from its net's, since a parasitics file names the nodes of a net
# like the pins of an instance, and a reader would take one for the other.
proc add_inverter { name master input x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell ${name}_driver]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr { round($x * $dbu - [$cell getWidth] / 2.0) }] \
    [expr { round($y * $dbu - [$cell getHeight] / 2.0) }]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $output
}

# Build one clock's trunk from its pin down the vertical channel to the hub
# The hub is the centre of the four partition clock pins. One driver there feeds those pins alone,
# so that they share one net of equal arms, and a second one drives the tap, from which the tree
# builder grows the tree of the top's own sinks. With an odd count of inverters in the chain, both
# drivers give the clock its own sense.
proc build_trunk { port master top spacing offset } {
  set source [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$source getITerms]

  # Find the hub
  set partition_pins {}
  set hub_x 0.0
  set hub_y 0.0
  foreach iterm $loads {
    if { [[[$iterm getInst] getMaster] getName] eq $::env(PARTITION) } {
      lassign [pin_centre $iterm] x y
      set hub_x [expr { $hub_x + $x / 4.0 }]
      set hub_y [expr { $hub_y + $y / 4.0 }]
      lappend partition_pins $iterm
    }
  }
  if { [llength $partition_pins] != 4 } {
    utl::error FLW 960 "$port reaches [llength $partition_pins] partition clock pins, not 4."
  }

  # Place the chain from under the pin down to the hub at even steps
  set stages [expr { int(ceil(($top - $hub_y) / $spacing)) + 1 }]
  if { $stages % 2 == 0 } {
    incr stages
  }
  set step [expr { ($top - $hub_y) / ($stages - 1) }]
  set x [expr { $hub_x + $offset }]
  set net $source
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set net [add_inverter ${port}_trunk_$stage $master $net $x [expr { $top - $stage * $step }]]
  }

  # Split the hub into the partition net and the tap
  # After the tree is built, flow/mimetite/clock_balance.tcl puts buffers in front of the driver of the
  # branch that arrives early, so that the top's registers that talk to the partitions and the
  # partitions' registers meet at one mean arrival.
  set partition_net [add_inverter ${port}_partitions $master $net $x [expr { $hub_y + 3.0 }]]
  set tap [add_inverter ${port}_tap $master $net $x [expr { $hub_y - 3.0 }]]
  foreach iterm $loads {
    $iterm disconnect
    if { $iterm in $partition_pins } {
      $iterm connect $partition_net
    } else {
      $iterm connect $tap
    }
  }
  puts [format "%s: %d trunk inverters %.0f um apart from the pin to the hub at (%.1f, %.1f)" \
    $port $stages $step $hub_x $hub_y]
}

# Build the trunks side by side over the vertical channel
# The hook runs inside a procedure of the flow, so the list of new cells is global.
set ::trunk_cells {}
set top [expr { $core_top - 5.0 }]
build_trunk clk sg13g2_inv_16 $top 250.0 -4.0
build_trunk ring_clk sg13g2_inv_8 $top 250.0 4.0

# Move each clock gate on a tap to the centre of its registers
# Some gates stand hundreds of microns from the registers that they clock, and the tree behind the
# latest of them sets the latency of the whole top.
set gated_nets {}
foreach tap $taps {
  foreach iterm [[$block findNet $tap] getITerms] {
    set gate [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match sg13g2_*lgcp_* [[$gate getMaster] getName]] } {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set points {}
    foreach load [$gated getITerms] {
      if { [$load isInputSignal] } {
        lappend points [pin_centre $load]
      }
    }
    set x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
    set y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
    $gate setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    lappend gated_nets [$gated getName]
  }
}
puts "Clock gates moved to their registers: [llength $gated_nets]"

# Legalize the new cells and the gates, then fix the trunk
detailed_placement
foreach inst $::trunk_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}

# Build the trees behind the clock gates first
# The tree builder then reaches the gated registers through cells of the design, and balances them
# with the rest of the tap's tree. A gated net listed beside the tap would become a tree of its own,
# balanced with nothing. These trees take no inverters, because the flow copies every clock inverter
# out to its loads before it builds the taps' trees, and none of them waits for another. The tools'
# settings for that stand in CTS_GATED_TOOL_ARGS.
if { [llength $gated_nets] } {
  set gated_args $::env(CTS_ARGS)
  set at [lsearch -exact $gated_args -clk_nets]
  set gated_args [lreplace $gated_args $at [expr { $at + 1 }]]
  clock_tree_synthesis {*}$gated_args {*}$::env(CTS_GATED_TOOL_ARGS) -clk_nets $gated_nets
}
