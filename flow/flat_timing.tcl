# Flat timing across both levels

set step $::env(FLAT_STEP)
set out $::env(FLAT_DIR)
file mkdir $out

# Write one level's netlist from its final database
# Fill cells are left out, since they have no timing view. Antenna cells stay, as loads.
if { $step eq "netlist" } {
  read_db $::env(FLAT_DB)
  set fillers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [$master getType] eq "CORE_SPACER" } {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fillers $::env(FLAT_NETLIST)
  puts "Netlist written: $::env(FLAT_NETLIST)"

  # Extract the level's nominal parasitics where asked
  if { [info exists ::env(FLAT_SPEF)] } {
    extract_parasitics -ext_model_file $::env(FLAT_RC_RULES)
    write_spef $::env(FLAT_SPEF)
    puts "Parasitics written: $::env(FLAT_SPEF)"
  }
  exit
}

# Read a table of comma-separated rows, with its header as keys
proc read_rows { path } {
  set source [open $path]
  set lines [split [string trim [read $source]] "\n"]
  close $source
  set keys [split [lindex $lines 0] ","]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach key $keys value [split $line ","] {
      dict set row $key $value
    }
    lappend rows $row
  }
  return $rows
}

# Tabulate the budgets of each mode, shares from the slow corner and earliest arrivals from the fast one
# Each port of each placement shows its worst bit. A bit without a timed path counts as a miss.
proc budget_rows { mode } {
  set worst {}
  foreach row [read_rows $::out/${mode}_slow/ports.csv] {
    set key [list [dict get $row port] [dict get $row instance]]
    foreach field { outside_budget inside_budget } {
      dict set worst $key $field [dict get $row $field]
    }
    foreach { field pick } { outside max inside max setup_slack min } {
      set value [dict get $row $field]
      if { $value eq "" } {
        dict set worst $key untimed 1
      } elseif { ![dict exists $worst $key $field] } {
        dict set worst $key $field $value
      } else {
        dict set worst $key $field [tcl::mathfunc::$pick $value [dict get $worst $key $field]]
      }
    }
  }
  foreach row [read_rows $::out/${mode}_fast/ports.csv] {
    set key [list [dict get $row port] [dict get $row instance]]
    if { ![dict exists $worst $key] } {
      error "${mode}_fast has port $key, which ${mode}_slow lacks"
    }
    foreach field { earliest hold_slack } {
      set value [dict get $row $field]
      if { $value eq "" } {
        dict set worst $key untimed 1
      } elseif { ![dict exists $worst $key $field] } {
        dict set worst $key $field $value
      } else {
        dict set worst $key $field [expr { min($value, [dict get $worst $key $field]) }]
      }
    }
  }
  dict for { key entry } $worst {
    if { ![dict exists $entry earliest] && ![dict exists $entry untimed] } {
      error "${mode}_slow has port $key, which ${mode}_fast lacks"
    }
  }
  return $worst
}

if { $step eq "table" } {
  set target [open $out/budgets.rst w]
  puts $target "Shares are in ns after the mean clock arrival at the registers of the placement, for the worst"
  puts $target "bit of each port, and each stands beside its budget. They come from setup paths at the slow corner."
  puts $target "Earliest is the first arrival at the pin at the fast corner, after the same mean, and must not be"
  puts $target "negative, since both levels take a minimum delay of zero. Setup and hold are the flat slacks of the"
  puts $target "worst paths through the port. The top share of a ring port runs to or from the neighbouring node,"
  puts $target "so between partitions it holds that placement's share as well. The wire that crosses the pin is"
  puts $target "shared between the levels in proportion to its Elmore delays."
  set widths { 20 11 16 16 10 10 10 8 }
  set format [join [lmap width $widths { string cat %- $width s }] " "]
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  set misses 0
  set total 0
  foreach mode $::env(FLAT_MODES) {
    set worst [budget_rows $mode]

    # Write one table a mode, grouped by port
    set ports {}
    foreach key [dict keys $worst] {
      if { [lindex $key 0] ni $ports } {
        lappend ports [lindex $key 0]
      }
    }
    puts $target ""
    puts $target "Mode ``$mode``:"
    puts $target ""
    puts $target $rule
    puts $target [string trimright [format $format Port Placement "Top share" "Partition share" Earliest Setup Hold Result]]
    puts $target $rule
    set by_port [list apply { { ports first second } {
      expr { [lsearch $ports [lindex $first 0]] - [lsearch $ports [lindex $second 0]] }
    } } $ports]
    set mode_misses 0
    foreach key [lsort -command $by_port [lsort -index 1 [dict keys $worst]]] {
      set entry [dict get $worst $key]
      lassign $key port instance
      set result met
      if { [dict exists $entry untimed] } {
        set result untimed
      } elseif { [dict get $entry outside] > [dict get $entry outside_budget]
              || [dict get $entry inside] > [dict get $entry inside_budget]
              || [dict get $entry earliest] < 0 } {
        set result missed
      }
      if { $result ne "met" } {
        incr mode_misses
        puts "Budget $result in mode $mode: $port at $instance"
      }
      set cells [list "``$port``" "``$instance``"]
      foreach { share budget } { outside outside_budget inside inside_budget } {
        if { [dict exists $entry $share] } {
          lappend cells [format "%.3f / %.3f" [dict get $entry $share] [dict get $entry $budget]]
        } else {
          lappend cells none
        }
      }
      foreach field { earliest setup_slack hold_slack } {
        if { [dict exists $entry $field] } {
          lappend cells [format %.3f [dict get $entry $field]]
        } else {
          lappend cells none
        }
      }
      lappend cells $result
      puts $target [string trimright [format $format {*}$cells]]
    }
    puts $target $rule
    puts "Budgets in mode $mode: [dict size $worst] ports, $mode_misses not met"
    incr misses $mode_misses
    incr total [dict size $worst]
  }
  close $target
  puts "Budget table written: $out/budgets.rst, $total ports, $misses not met"
  if { $misses > 0 } {
    exit 1
  }
  exit
}

# Time one mode at one corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions $::env(FLAT_PARTITIONS)
set session $out/${mode}_$corner
file delete -force $session
file mkdir $session
set started [clock milliseconds]

# Read this corner's cells and SRAMs alone
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# Link the top with the partition's netlist in place of its abstract
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
puts "Linked $::env(FLAT_TOP) with [llength $partitions] partition placements"

# Scale nominal parasitics to the corner
# Sign-off's parasitics are already scaled. The router's own extraction is nominal, and takes the
# same spread of 12% in capacitance that the partition's views take.
proc corner_parasitics { path scale target } {
  if { $scale == 1 } {
    return $path
  }
  set source [open $path]
  set text [read $source]
  close $source
  if { ![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] } {
    error "$path has no capacitance unit of 1 PF"
  }
  set copy [open $target w]
  puts -nonewline $copy $text
  close $copy
  return $target
}
set scale [expr { [info exists ::env(FLAT_SPEF_SCALE)] ? $::env(FLAT_SPEF_SCALE) : 1 }]
set top_spef [corner_parasitics $::env(FLAT_TOP_SPEF) $scale $session/top.spef]
set partition_spef [corner_parasitics $::env(FLAT_PARTITION_SPEF) $scale $session/partition.spef]

# Read each level's parasitics, the partition's once for every placement
read_spef $top_spef
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}
report_parasitic_annotation -report_unannotated > $session/annotation.txt
puts "Parasitics read: $top_spef, $partition_spef"

# List the clock arrivals at one level's rising-edge registers, midway between early and late
# The top's registers are those outside every partition. Macros and clock gates are left out, as each
# level's own constraints leave them out. Linked from Liberty alone, an SRAM shows as a memory, not as
# a macro.
proc clock_sinks { instance clock } {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if { $instance eq "" } {
      if { [lindex [split $name /] 0] in $::partitions } continue
    } elseif { ![string match $instance/* $name] } {
      continue
    }
    set cell [get_property $pin instance]
    if { [get_property $cell is_macro] || [get_property $cell is_memory]
         || [get_property $cell is_clock_gate] } continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict set sinks $pin [expr { ($late + $early) / 2 }]
  }
  if { [dict size $sinks] == 0 } {
    error "no register of [expr { $instance eq {} ? {the top} : $instance }] on $clock"
  }
  return $sinks
}

# Find the mean clock arrival at one level's registers, the top's for an empty instance
proc mean_arrival { instance clock } {
  set sinks [clock_sinks $instance $clock]
  return [expr { [tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks] }]
}

# Pick the top's register nearest its mean clock arrival, as a reference for port delays
proc top_reference { clock } {
  set_propagated_clock [all_clocks]
  set mean [mean_arrival "" $clock]
  set ranked {}
  dict for { pin arrival } [clock_sinks "" $clock] {
    lappend ranked [list [expr { abs($arrival - $mean) }] [get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin
  dict set ::port_references $clock $name
  puts [format "Port delays on %s count from %s, mean clock arrival %.4f ns" $clock $name $mean]
  return [list -clock $clock -reference_pin $pin]
}

# Swap the constraints' reference helper for the top's own, once they have sourced it
# The helper takes the register nearest the mean of every register that it sees. Flat, it also sees the
# partitions' registers and the SRAMs, and picks an SRAM clock pin 0.10 ns (fast) to 0.25 ns (slow)
# ahead of the register that the top's sign-off uses, which moves every port delay of the top as far.
proc take_top_reference { command code result operation } {
  if { [file tail [lindex $command end]] eq "sdc.tcl" && [info commands ::at_mean_arrival] ne "" } {
    proc ::at_mean_arrival { clock } { top_reference $clock }
  }
}

# Read the top's constraints for the mode, with the tree built
set ::clock_tree_built 1
set port_references {}
trace add execution source leave take_top_reference
read_sdc $::env(FLAT_SDC)
trace remove execution source leave take_top_reference
set_propagated_clock [all_clocks]
puts "Constraints read: $::env(FLAT_SDC)"
set loaded [expr { ([clock milliseconds] - $started) / 1000.0 }]

# Stop where the constraints asked the helper and the top's references were not taken
set source [open $::env(FLAT_SDC)]
set asked [string match *at_mean_arrival* [read $source]]
close $source
if { $asked && [dict size $port_references] == 0 } {
  error "$::env(FLAT_SDC) took its port references from the helper, not from the top's registers"
}

# Summarize setup and hold
set summary [open $session/summary.txt w]
foreach side { max min } {
  with_output_to_variable worst { report_worst_slack -$side -digits 3 }
  with_output_to_variable total { report_tns -$side -digits 3 }
  puts $summary [string trim $worst]
  puts $summary [string trim $total]
}
close $summary

# List the worst paths of each group, and the worst in full
# Five paths of each group are written in full, so that the five worst of the design are among them.
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 \
  > $session/setup_end.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 \
  > $session/hold_end.txt
report_checks -path_delay max -group_path_count 5 -format full_clock -fields { slew capacitance } \
  -digits 3 > $session/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock -fields { slew capacitance } \
  -digits 3 > $session/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $session/electrical.txt

# Read a SPEF file for later look-ups of single nets
proc load_parasitics { key path } {
  global parasitics
  set source [open $path]
  set text [read $source]
  close $source
  set names {}
  foreach { all id name } [regexp -all -inline -line {^(\*\d+) (\S+)$} [string range $text 0 [string first "\n*D_NET" $text]]] {
    dict set names $id [string map { \\ "" } $name]
  }
  regexp -line {^\*C_UNIT (\S+) PF} $text -> capacitance_unit
  regexp -line {^\*R_UNIT (\S+) OHM} $text -> resistance_unit
  set parasitics($key,text) $text
  set parasitics($key,names) $names
  set parasitics($key,scale) [expr { $capacitance_unit * $resistance_unit }]
}

# Translate a node of a SPEF file into a pin or node name of the flat design
proc node_name { key node prefix } {
  global parasitics
  set node [string map { \\ "" } $node]
  if { [regexp {^(\*\d+)([:/])(.*)$} $node -> id separator rest] } {
    set node [dict get $parasitics($key,names) $id]$separator$rest
  }
  return $prefix$node
}

# Add a capacitance to one node of an RC tree
proc add_capacitance { tree_name node value } {
  upvar $tree_name tree
  if { [dict exists $tree(capacitance) $node] } {
    set value [expr { $value + [dict get $tree(capacitance) $node] }]
  }
  dict set tree(capacitance) $node $value
}

# Add one net of a SPEF file to an RC tree, its nodes named as in the flat design
proc add_net { key anchor prefix tree_name } {
  global parasitics
  upvar $tree_name tree
  set text $parasitics($key,text)
  set at [string first $anchor $text]
  if { $at < 0 } {
    error "no net of $anchor in the parasitics"
  }
  set start [string last "\n*D_NET" $text $at]
  set end [string first "\n*END" $text $at]
  set section ""
  foreach line [split [string range $text $start $end] "\n"] {
    if { [string match {\**} $line] } {
      set section [lindex $line 0]
      continue
    }
    set fields [split [string trim $line]]
    if { $section eq "*CAP" && [llength $fields] >= 3 } {
      add_capacitance tree [node_name $key [lindex $fields 1] $prefix] \
        [expr { [lindex $fields end] * $parasitics($key,scale) }]
    } elseif { $section eq "*RES" && [llength $fields] == 4 } {
      lassign $fields index from to resistance
      set from [node_name $key $from $prefix]
      set to [node_name $key $to $prefix]
      dict lappend tree(edges) $from [list $to $resistance]
      dict lappend tree(edges) $to [list $from $resistance]
    }
  }
}

# Find the Elmore delays from the driver over an RC tree, in ohm times the capacitance unit
proc elmore { tree_name root } {
  upvar $tree_name tree
  set order [list $root]
  set parent [dict create $root ""]
  set resistance [dict create $root 0]
  for { set index 0 } { $index < [llength $order] } { incr index } {
    set node [lindex $order $index]
    if { ![dict exists $tree(edges) $node] } continue
    foreach edge [dict get $tree(edges) $node] {
      lassign $edge next value
      if { [dict exists $parent $next] } continue
      dict set parent $next $node
      dict set resistance $next $value
      lappend order $next
    }
  }
  set downstream {}
  foreach node $order {
    dict set downstream $node [expr { [dict exists $tree(capacitance) $node] ? [dict get $tree(capacitance) $node] : 0 }]
  }
  foreach node [lreverse [lrange $order 1 end]] {
    set up [dict get $parent $node]
    dict set downstream $up [expr { [dict get $downstream $up] + [dict get $downstream $node] }]
  }
  set delay [dict create $root 0]
  foreach node [lrange $order 1 end] {
    dict set delay $node [expr { [dict get $delay [dict get $parent $node]] \
      + [dict get $resistance $node] * [dict get $downstream $node] }]
  }
  return $delay
}

# Name a pin as the SPEF files name its node
proc pin_node { pin } {
  set slash [string last / $pin]
  return [string range $pin 0 [expr { $slash - 1 }]]:[string range $pin [expr { $slash + 1 }] end]
}

# Read one path of a JSON report: its points and figures, times in ns
proc path_figures { json } {
  set figures {}
  foreach field { crpr margin slack } {
    if { [regexp "\"$field\": (\[-0-9.e+\]+)" $json -> value] } {
      dict set figures $field [expr { $value * 1e9 }]
    }
  }
  foreach field { startpoint endpoint } {
    regexp "\"$field\": \"(\[^\"\]*)\"" $json -> value
    dict set figures $field $value
  }
  set source [string range $json [string first {"source_path"} $json] [string first {"target_clock"} $json]]
  set points {}
  foreach { all pin arrival } [regexp -all -inline {"pin": "([^"]*)",[^\}]*?"arrival": ([-0-9.e+]+)} $source] {
    lappend points [list $pin [expr { $arrival * 1e9 }]]
  }
  dict set figures points $points
  set target [string range $json [string first {"target_clock_path"} $json] end]
  set capture 0.0
  foreach { all arrival } [regexp -all -inline {"arrival": ([-0-9.e+]+)} $target] {
    set capture [expr { $arrival * 1e9 }]
  }

  # Count a lockup latch's capture from the end of the cycle, like a flop's
  # The top's lockup latches open at the falling edge and may borrow up to the rising edge that
  # closes them, so their share runs to that edge. The report counts the capture from the falling edge.
  if { [regexp {"type": "latch_check"} $json] } {
    if { ![regexp {"target_clock": "([^"]*)"} $json -> clock] || ![regexp {"target_clock_edge": "fall"} $json] } {
      error "a latch check that does not open on a falling edge: [dict get $figures endpoint]"
    }
    set capture [expr { $capture - [lindex [[get_clocks $clock] waveform] 1] * 1e9 }]
  }
  dict set figures capture $capture
  return $figures
}

# Split the worst path through one partition pin at the pin
# The wire that crosses the pin is one net in the flat design. Its delay is shared between the levels
# in proportion to the Elmore delays from the driver to the pin and to the load on the path.
proc pin_split { instance port side } {
  global parasitics
  set pin $instance/$port
  with_output_to_variable json {
    report_checks -through [get_pins $pin] -path_delay $side -format json -digits 6
  }
  if { ![string match {*"slack"*} $json] } {
    return {}
  }
  set figures [path_figures $json]
  set points [dict get $figures points]
  set cross -1
  set index 0
  foreach point $points {
    set inside [string match $instance/* [lindex $point 0]]
    if { $index > 0 && $inside != $previous } {
      set cross $index
    }
    set previous $inside
    incr index
  }
  if { $cross < 0 } {
    error "the worst path through $pin does not cross it"
  }
  lassign [lindex $points [expr { $cross - 1 }]] driver driver_arrival
  lassign [lindex $points $cross] load load_arrival

  # Build the crossing net from both files
  array set tree { capacitance {} edges {} }
  set instance_id [dict get $parasitics(top,ids) $instance]
  add_net top "*I $instance_id:$port " "" tree
  foreach node [dict keys $tree(edges)] {
    if { [regexp {^([^:/]+):(.*)$} $node -> other other_port] && $other in $::partitions } {
      add_net partition "*P $other_port " $other/ tree
      dict lappend tree(edges) $node [list $other/$other_port 0]
      dict lappend tree(edges) $other/$other_port [list $node 0]
    }
  }
  set partition_node $pin
  foreach load_pin [get_pins -of_objects [get_nets -of_objects [get_pins $load]] -filter "direction == input"] {
    set library_port [get_property $load_pin liberty_port]
    if { $library_port ne "" } {
      add_capacitance tree [pin_node [get_full_name $load_pin]] [get_property $library_port capacitance]
    }
  }
  set delays [elmore tree [pin_node $driver]]
  set at_load [dict get $delays [pin_node $load]]
  set at_pin [dict get $delays $partition_node]
  set share [expr { $at_load > 0 ? $at_pin / $at_load : 0.5 }]
  dict set figures pin_arrival [expr { $driver_arrival + $share * ($load_arrival - $driver_arrival) }]
  dict set figures end_arrival [lindex $points end 1]
  dict set figures wire_share $share
  return $figures
}

# Reconcile the partition port budgets of the mode, from the partition's constraints of that mode
# Each share counts from the mean clock arrival at the partition's registers. The outside share of an
# input runs from that mean to the pin, and the inside share from the pin to the register, less the
# capture clock's lead over the mean. Outputs are the mirror image. Setup uncertainty belongs to
# neither share, and the common clock path's credit is left out.
if { [info exists ::env(FLAT_PARTITION_SDC)] } {
  set source [open $::env(FLAT_PARTITION_SDC)]
  set constraints [read $source]
  close $source
  if { ![regexp {set port_budgets \{([^\}]*)\}} $constraints -> budgets] } {
    error "$::env(FLAT_PARTITION_SDC) has no port_budgets table"
  }
  set clock_names { sample clk ring ring_clk }
  set uncertainty 0.23
  regexp {set_clock_uncertainty -setup ([0-9.]+)} $constraints -> uncertainty

  # Index the partition pins of the top's parasitics
  load_parasitics top $top_spef
  load_parasitics partition $partition_spef
  set parasitics(top,ids) {}
  dict for { id name } $parasitics(top,names) {
    if { $name in $partitions } {
      dict set parasitics(top,ids) $name $id
    }
  }

  set means {}
  set rows [open $session/ports.csv w]
  puts $rows "instance,port,bit,direction,clock,mean_arrival,start,end,pin_arrival,outside,outside_budget,inside,inside_budget,setup_slack,crpr,wire_share,earliest,hold_slack"
  foreach instance $partitions {
    puts "Reconciling the port budgets of $instance"
    foreach { pattern direction clock_key budget } $budgets {
      set clock [dict get $clock_names $clock_key]
      set period [get_property [get_clocks $clock] period]
      if { ![dict exists $means $instance $clock] } {
        dict set means $instance $clock [mean_arrival $instance $clock]
      }
      set mean [dict get $means $instance $clock]
      set inside_budget [expr { $period - $uncertainty - $budget }]
      foreach pin [get_pins $instance/$pattern] {
        set port [string range [get_full_name $pin] [string length $instance/] end]
        regsub {\[\d+\]$} $port "" name
        set late [pin_split $instance $port max]
        set early [pin_split $instance $port min]
        set fields [list $instance $name $port $direction $clock [format %.4f $mean]]
        if { $late eq "" } {
          lappend fields "" "" "" "" $budget "" [format %.4f $inside_budget] "" "" ""
        } else {
          set pin_arrival [dict get $late pin_arrival]
          set margin_end [expr { [dict get $late end_arrival] + [dict get $late margin] - [dict get $late capture] }]
          if { $direction eq "input" } {
            set outside [expr { $pin_arrival - $mean }]
            set inside [expr { $margin_end - $pin_arrival + $mean }]
          } else {
            set inside [expr { $pin_arrival - $mean }]
            set outside [expr { $margin_end - $pin_arrival + $mean }]
          }
          lappend fields [dict get $late startpoint] [dict get $late endpoint] [format %.4f $pin_arrival] \
            [format %.4f $outside] $budget [format %.4f $inside] [format %.4f $inside_budget] \
            [format %.4f [dict get $late slack]] [format %.4f [dict get $late crpr]] \
            [format %.3f [dict get $late wire_share]]
        }
        if { $early eq "" } {
          lappend fields "" ""
        } else {
          lappend fields [format %.4f [expr { [dict get $early pin_arrival] - $mean }]] \
            [format %.4f [dict get $early slack]]
        }
        puts $rows [join $fields ","]
      }
    }
  }
  close $rows
  puts "Port shares written: $session/ports.csv"
}

# Log the session
set summary [open $session/summary.txt]
set figures [string map { "\n" ", " } [string trim [read $summary]]]
close $summary
puts "Flat timing, mode $mode, corner $corner: $figures"
puts [format "Loaded in %.1f s, done in %.1f s" $loaded [expr { ([clock milliseconds] - $started) / 1000.0 }]]

# Judge the session: no negative setup or hold slack, and no slew, capacitance or fanout violator
# A check with no timed path is a miss too, since the timer then reports an infinite slack.
set misses {}
foreach { side check } { max setup min hold } {
  set worst [sta::worst_slack -$side]
  if { $worst > 1e20 } {
    lappend misses "no $check path was timed"
  } elseif { $worst < 0 } {
    lappend misses [format "worst %s slack %.3f ns" $check $worst]
  }
}
foreach { kind count } [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                          fanout [sta::max_fanout_violation_count]] {
  if { $count > 0 } {
    lappend misses "$count max $kind violators (electrical.txt)"
  }
}
set verdict [open $session/verdict.txt w]
if { [llength $misses] == 0 } {
  puts $verdict "met"
  puts "Flat timing, mode $mode, corner $corner: met"
} else {
  foreach miss $misses {
    puts $verdict "missed: $miss"
    puts "Flat timing, mode $mode, corner $corner: missed, $miss"
  }
}
close $verdict
if { [llength $misses] > 0 } {
  exit 1
}
