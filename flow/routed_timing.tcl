# Routed timing with the flow's extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Extract as the final report does, with the cut resistances that the given script sets
source $::env(ROUTED_TIMING_RESISTANCES)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTED_TIMING_SPEF)
read_spef $::env(ROUTED_TIMING_SPEF)

# Report setup at the slow corner and hold at the fast one
set report [open $::env(ROUTED_TIMING_REPORT) w]
puts $report "cut resistances from $::env(ROUTED_TIMING_RESISTANCES)"
puts $report [format "setup slow: worst %.4f ns, total negative %.4f ns" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $report [format "hold fast: worst %.4f ns, total negative %.4f ns" \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]

# Find the nets of the worst setup path
set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
set nets {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if { [get_property $pin direction] eq "output" || [get_property $pin is_port] } {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if { $net ne "NULL" && $net ni $nets } {
      lappend nets $net
    }
  }
}
puts $report [format "worst setup path: %s to %s, arrival %.4f ns, slack %.4f ns, %d nets" \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
  [get_property $path arrival] [get_property $path slack] [llength $nets]]

# Share the resistance of those nets between vias and wires
# The extracted segments hold the whole resistance of a net, vias included. Each via counts as its
# cut layer's resistance over its number of cuts.
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set total 0.0
set via_total 0.0
set counts {}
foreach net $nets {
  foreach segment [$net getRSegs] {
    set total [expr { $total + [$segment getResistance 0] }]
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { ![$shape isVia] } {
      continue
    }
    set via [$shape getTechVia]
    if { $via eq "NULL" } {
      set via [$shape getVia]
    }
    set cut ""
    set cuts 0
    foreach box [$via getBoxes] {
      if { [[$box getTechLayer] getType] eq "CUT" } {
        set cut [$box getTechLayer]
        incr cuts
      }
    }
    set via_total [expr { $via_total + [$cut getResistance] / $cuts }]
    dict incr counts [$cut getName]
  }
}
if { $total <= 0.0 } {
  utl::error FLW 995 "The worst setup path's nets have no extracted resistance."
}
puts $report [format "worst path's nets: %.1f ohm, vias %.1f ohm (%.1f%%); vias %s" $total $via_total \
  [expr { 100.0 * $via_total / $total }] [join [lmap { layer count } [lsort -stride 2 $counts] { string cat $layer " " $count }] {, }]]
close $report
puts "Routed timing written: $::env(ROUTED_TIMING_REPORT)"
