# Partition port context from the routed top

set top $::env(CONTEXT_TOP)
set partition $::env(CONTEXT_PARTITION)
set instances $::env(CONTEXT_INSTANCES)
set margin $::env(CONTEXT_MARGIN_PCT)
set load_step_ff 5

# The specification's port load is the least that any port gets
set least_load_ff 20

# Name a file as make names it, relative to the checkout
proc checkout_path { path } {
  set root [pwd]/
  if { [string first $root $path] == 0 } {
    return [string range $path [string length $root] end]
  }
  return $path
}

# Find the cell that drives a net, its output pin and the input that the edge comes from
# A register or latch passes its clock's edge. Another cell passes the slowest edge among the inputs
# with an arc to the output.
proc net_driver { net } {
  set output [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $output] != 1 } {
    return {}
  }
  set cell [get_property $output instance]
  set from ""
  set slowest -1
  foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if { [get_timing_edges -from $input -to $output] eq "" } continue
    set edge [expr { max([get_property $input slew_max_rise], [get_property $input slew_max_fall]) }]
    if { [get_property $input is_register_clock] } {
      set edge inf
    }
    if { $edge > $slowest } {
      set from [get_name [get_property $input liberty_port]]
      set slowest $edge
    }
  }
  return [list [get_property $cell ref_name] [get_name [get_property $output liberty_port]] $from]
}

# Read the slow corner's cells, SRAMs and the partition's timing view
foreach library $::env(CONTEXT_LIBS) {
  read_liberty $library
}
read_liberty $::env(CONTEXT_VIEW)

# Link the routed top and read sign-off's slow parasitics
read_verilog $::env(CONTEXT_NETLIST)
link_design $top
read_spef $::env(CONTEXT_SPEF)
puts "Top linked: $::env(CONTEXT_NETLIST), parasitics $::env(CONTEXT_SPEF)"

# Read the top's constraints with the trees built, then release the mode's constants
# Case analysis stops the edges on scan_en and test_mode, which still switch between modes. Without
# it the slews are those of every mode.
set ::clock_tree_built 1
read_sdc $::env(CONTEXT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [all_inputs]
puts "Constraints read: $::env(CONTEXT_SDC), case analysis released"

# Check the placements: exactly the named instances of the partition
set placed [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition" *] { get_full_name $cell }]]
if { $placed ne [lsort $instances] } {
  error "$top places $partition as {$placed}, not as {$instances}"
}

# List the partition's ports from its view
set ports {}
foreach library_pin [get_lib_pins $partition/*] {
  lappend ports [list [get_name $library_pin] [get_property $library_pin direction] \
    [get_property $library_pin capacitance]]
}
set ports [lsort -dictionary -index 0 $ports]
if { [llength $ports] == 0 } {
  error "the view of $partition has no ports"
}
puts "Ports of $partition: [llength $ports], placements: $instances"

# List the drivers whose nets the parasitics leave out
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  lappend unannotated [string trim $line]
}

# Measure every port in every placement
set table [open $::env(CONTEXT_TABLE) w]
puts $table "instance,port,direction,net,load_ff,transition_ns,driver"
set worst {}
foreach port $ports {
  lassign $port name direction own_capacitance
  foreach instance $instances {
    set pin [get_pins -quiet $instance/$name]
    if { $pin eq "" } {
      error "$instance has no pin $name"
    }
    # An open pin gives the net NULL
    set net [get_nets -quiet -of_objects $pin]
    if { $net in { "" NULL } } {
      error "$instance/$name is not connected"
    }
    set net_name [get_full_name $net]
    set driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver_pin] != 1 } {
      error "$net_name at $instance/$name has no single driver"
    }
    if { [get_full_name $driver_pin] in $unannotated } {
      error "the parasitics have no wire for $net_name at $instance/$name"
    }

    # Take the capacitance outside the partition: the net's wire and pins less the partition's own pin
    with_output_to_variable report { report_net -digits 6 $net }
    if { ![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high] } {
      error "no capacitance for $net_name in:\n$report"
    }
    set total [expr { $high eq "" ? $low : $high }]
    set load [expr { ($total - $own_capacitance) * 1000.0 }]

    # Keep the largest load of an output
    if { $direction eq "output" } {
      puts $table [join [list $instance $name $direction $net_name [format %.2f $load] "" ""] ","]
      if { ![dict exists $worst $name] || $load > [dict get $worst $name load] } {
        dict set worst $name [dict create direction output load $load instance $instance]
      }
      continue
    }

    # Keep the slowest edge of an input, the slower of rise and fall, with its driving cell and load
    set transition [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    set driver [net_driver $net]
    if { $driver eq "" || [get_ports -quiet -of_objects $net -filter "direction == input"] ne "" } {
      error "$net_name at $instance/$name has no single driving cell"
    }
    puts $table [join [list $instance $name $direction $net_name [format %.2f $load] [format %.4f $transition] \
      [join $driver /]] ","]
    if { ![dict exists $worst $name] || $transition > [dict get $worst $name transition] } {
      dict set worst $name [dict create direction input transition $transition load $load instance $instance \
        driver $driver]
    }
  }
}
close $table
puts "Measurements written: $::env(CONTEXT_TABLE)"

# Look up the partition's own output cells, where the next placement drives an input
# The ring runs from one placement's outputs into the next one's inputs. The cell that drives such
# an input stands inside the partition, so its netlist is linked once the top is measured.
set chained {}
foreach name [dict keys $worst] {
  set entry [dict get $worst $name]
  if { [dict get $entry direction] eq "input" && [lindex [dict get $entry driver] 0] eq $partition } {
    lappend chained $name
  }
}
if { $chained ne "" } {
  read_verilog $::env(CONTEXT_PARTITION_NETLIST)
  link_design $partition
  foreach name $chained {
    set output [lindex [dict get $worst $name driver] 1]
    set driver [net_driver [get_nets -quiet -of_objects [get_ports -quiet $output]]]
    if { $driver eq "" } {
      error "$::env(CONTEXT_PARTITION_NETLIST) has no single cell driving $output"
    }
    dict set worst $name driver $driver
    dict set worst $name through $output
  }
  puts "Output cells of $partition: [llength $chained] inputs driven by the next placement"
}

# Keep each port's entry of the previous context where it was worse
# The top is laid out again on the partition's new views, so its repairs and placement move a little
# from one build to the next. Each port keeps the worse of the previous entry and the new one, so that
# the context covers every top that it was measured on.
if { [info exists ::env(CONTEXT_PREVIOUS)] && [file exists $::env(CONTEXT_PREVIOUS)] } {
  set source [open $::env(CONTEXT_PREVIOUS)]
  set kept 0
  set previous_driver {}
  foreach line [split [read $source] "\n"] {
    if { [regexp {set_driving_cell -lib_cell (\S+) -pin (\S+) -from_pin (\S+) \[get_ports \{(\S+)\}\] ;# ([0-9.]+) ns at (.*)$} \
            $line -> cell output from name transition origin] } {
      set previous_driver [list $name [list $cell $output $from] $transition $origin]
    } elseif { [regexp {set_load \S+ \[get_ports \{(\S+)\}\] ;# ([0-9.]+) fF(?: at (\S+))?$} $line -> name load origin] } {
      if { ![dict exists $worst $name] } {
        error "$::env(CONTEXT_PREVIOUS) names a port $name that $partition does not have"
      }
      set entry [dict get $worst $name]
      if { [dict get $entry direction] eq "output" } {
        if { $load > [dict get $entry load] + 0.05 } {
          dict set worst $name [dict create direction output load $load instance "$origin, kept"]
          incr kept
        }
      } elseif { [lindex $previous_driver 0] eq $name } {
        lassign $previous_driver - driver transition origin
        if { $transition > [dict get $entry transition] + 0.0005 } {
          regsub {, kept$} $origin {} origin
          dict set worst $name [dict create direction input transition $transition load $load \
            instance "$origin, kept" driver $driver]
          incr kept
        }
      }
    }
  }
  close $source
  puts "Entries kept from $::env(CONTEXT_PREVIOUS), where worse: $kept"
}

# Drive every bit of an input bus as its slowest bit
# Hold repair at the top puts delay cells in front of some bits and not others, and which ones moves
# from one build of the top to the next. The bus's worst entry covers them all.
set buses {}
foreach port $ports {
  set name [lindex $port 0]
  if { [dict get $worst $name direction] ne "input" || ![regexp {^(\w+)\[\d+\]$} $name -> bus] } continue
  if { ![dict exists $buses $bus] || [dict get $worst $name transition] > [dict get $worst [dict get $buses $bus] transition] } {
    dict set buses $bus $name
  }
}
foreach port $ports {
  set name [lindex $port 0]
  if { [dict get $worst $name direction] ne "input" || ![regexp {^(\w+)\[\d+\]$} $name -> bus] } continue
  set slowest [dict get $buses $bus]
  if { $slowest ne $name } {
    set entry [dict get $worst $slowest]
    dict set entry instance "[dict get $entry instance], as $slowest"
    regsub {(, as \S+)+$} [dict get $entry instance] ", as $slowest" origin
    dict set entry instance $origin
    dict set worst $name $entry
  }
}

# Hold the driving cells to drive 8, which sign-off takes at most
# A stronger cell, such as the clock hub's inverter, is named at drive 8 of its own family.
set strongest_drive 8
foreach port $ports {
  set name [lindex $port 0]
  set entry [dict get $worst $name]
  if { [dict get $entry direction] ne "input" } continue
  set cell [lindex [dict get $entry driver] 0]
  if { [regexp {^(.*_)(\d+)$} $cell -> family drive] && $drive > $strongest_drive } {
    if { [get_lib_cells -quiet */$family$strongest_drive] eq "" } {
      error "$name is driven by $cell, and the library has no $family$strongest_drive"
    }
    dict set worst $name top_cell $cell
    dict set worst $name driver [lreplace [dict get $entry driver] 0 0 $family$strongest_drive]
  }
}

# Round the loads up, with the margin, to the step
set loads {}
foreach port $ports {
  set name [lindex $port 0]
  set load [dict get $worst $name load]
  set rounded [expr { $load_step_ff * int(ceil($load * (100.0 + $margin) / 100.0 / $load_step_ff - 1e-9)) }]
  if { [dict get $worst $name direction] eq "output" } {
    set rounded [expr { max($least_load_ff, $rounded) }]
  }
  dict set loads $name $rounded
}

# Name the source in a header line
set source_files "[checkout_path $::env(CONTEXT_NETLIST)] with [checkout_path $::env(CONTEXT_SPEF)]"
set header "written by flow/partition_context.tcl (make partition-context) from run $::env(CONTEXT_RUN):\
  $source_files"
set spef_date unknown
set spef [open $::env(CONTEXT_SPEF)]
while { [gets $spef line] >= 0 && ![string match {\*NAME_MAP*} $line] } {
  regexp {^\*DATE "(.*)"} $line -> spef_date
}
close $spef

# Write the constraints fragment
set sdc [open $::env(CONTEXT_SDC_OUT) w]
puts $sdc "# Partition port context, $header"
puts $sdc "# Parasitics of $spef_date, partition view [checkout_path $::env(CONTEXT_VIEW)]."
puts $sdc "# Do not edit: run make partition-context on the new routed top."
puts $sdc ""
puts $sdc "# Each load is the capacitance outside the partition on the pin's net, the worst of"
puts $sdc "# [join $instances {, }] at the slow corner in sign-off's extraction of the routed top, with"
puts $sdc "# $margin% added and rounded up to $load_step_ff fF. The margin covers the repairs and antenna diodes that the"
puts $sdc "# top still adds on these nets, and the rounding keeps a new measurement from changing every line."
puts $sdc ""
puts $sdc "# Output loads, none below the specification's $least_load_ff fF, with the measured load and its placement"
foreach port $ports {
  set name [lindex $port 0]
  set entry [dict get $worst $name]
  if { [dict get $entry direction] ne "output" } continue
  puts $sdc [format "set_load %.3f \[get_ports {%s}\] ;# %.1f fF at %s" [expr { [dict get $loads $name] / 1000.0 }] \
    $name [dict get $entry load] [dict get $entry instance]]
}
puts $sdc ""
puts $sdc "# Drive each input, the clocks too, as the top does in the placement with the slowest edge: its cell,"
puts $sdc "# and the wire and pins of the top and other placements on the net as a load. The edge at the pin then"
puts $sdc "# follows the partition's own load too. Note that the cell's delay counts after the input delay, on top"
puts $sdc "# of the port budget. Each line shows the edge that the top gives and its placement. Timing views are"
puts $sdc "# written with SDC_NO_DRIVERS set, since the top counts its own drivers."
puts $sdc "if {!\[info exists ::env(SDC_NO_DRIVERS)\]} {"
foreach port $ports {
  set name [lindex $port 0]
  set entry [dict get $worst $name]
  if { [dict get $entry direction] ne "input" } continue
  lassign [dict get $entry driver] cell output from
  set origin [dict get $entry instance]
  if { [dict exists $entry through] } {
    append origin ", from the previous placement's [dict get $entry through]"
  }
  if { [dict exists $entry top_cell] } {
    append origin ", from [dict get $entry top_cell]"
  }
  puts $sdc [format "    set_driving_cell -lib_cell %s -pin %s -from_pin %s \[get_ports {%s}\] ;# %.3f ns at %s" \
    $cell $output $from $name [dict get $entry transition] $origin]
  puts $sdc [format "    set_load %.3f \[get_ports {%s}\] ;# %.1f fF" [expr { [dict get $loads $name] / 1000.0 }] \
    $name [dict get $entry load]]
}
puts $sdc "}"
close $sdc
puts "Constraints written: $::env(CONTEXT_SDC_OUT)"

# Gather ports with equal figures, for the sign-off entries
proc group_ports { figures } {
  set groups {}
  dict for { name value } $figures {
    dict lappend groups $value $name
  }
  return $groups
}
proc toml_names { names } {
  return "\[[join [lmap name $names { string cat \" $name \" }] {, }]\]"
}
set drivers {}
set output_loads {}
foreach port $ports {
  set name [lindex $port 0]
  if { [dict get $worst $name direction] eq "input" } {
    dict set drivers $name [lindex [dict get $worst $name driver] 0]
  } else {
    dict set output_loads $name [dict get $loads $name]
  }
}

# Write the sign-off entries, which name the same cells and loads
# They follow the entry of every port, "*", in the partition's configuration.
set toml [open $::env(CONTEXT_TOML_OUT) w]
puts $toml "# Partition port context for sign-off, $header"
puts $toml "# Do not edit: the loads and driving cells match constraints/$partition/context.sdc."
dict for { cell names } [group_ports $drivers] {
  puts $toml ""
  puts $toml "\[\[timing.port\]\]"
  puts $toml "name = [toml_names $names]"
  puts $toml "driver = \"$cell\""
}
foreach { load names } [lsort -stride 2 -index 0 -integer -decreasing [group_ports $output_loads]] {
  puts $toml ""
  puts $toml "\[\[timing.port\]\]"
  puts $toml "name = [toml_names $names]"
  puts $toml "load_ff = $load"
}
close $toml
puts "Sign-off entries written: $::env(CONTEXT_TOML_OUT)"
