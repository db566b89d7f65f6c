# Liberty model read back against its own ports

# Expected role of each port, first match first: a clock, a reset bounded to one of its clocks, a
# constant of the mode, or data timed to a clock. Brackets are escaped, since the patterns are glob
# patterns. The entries of a mode come ahead of those of the level.
set mode_roles {
  shift {
    rst_n           reset   { clk ring_clk }
  }
}
set roles {
  mimetite {
    clk             clock   {}
    ring_clk        clock   {}
    rst_n           reset   clk
    ring_rst_n      reset   ring_clk
    scan_en         static  {}
    test_mode       static  {}
    car_*           data    clk
    ref_*           data    clk
    out_*           data    clk
    ring_in_*       data    ring_clk
    ring_out_*      data    ring_clk
    {scan_in\[8\]}  data    ring_clk
    {scan_out\[8\]} data    ring_clk
    scan_in*        data    clk
    scan_out*       data    clk
  }
  amp_model {
    clk             clock   {}
    ring_clk        clock   {}
    rst_n           reset   clk
    ring_rst_n      reset   ring_clk
    scan_en         static  {}
    test_mode       static  {}
    in_*            data    clk
    ref_*           data    clk
    out_*           data    clk
    ring_in_*       data    ring_clk
    ring_out_*      data    ring_clk
    {scan_in\[4\]}  data    ring_clk
    {scan_out\[4\]} data    ring_clk
    scan_in*        data    clk
    scan_out*       data    clk
  }
}

set failures 0
set checks 0

# Report one check, on a condition of the caller
proc check { condition message } {
  incr ::checks
  set passed [uplevel 1 [list expr $condition]]
  if { $passed } {
    puts "  pass  $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

# Stop on a missing input, since a check that cannot run fails
foreach name { READBACK_CELL READBACK_MODE READBACK_CORNER READBACK_LIB READBACK_LEF READBACK_NETLIST READBACK_SDC READBACK_WORK } {
  if { ![info exists ::env($name)] } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set cell $::env(READBACK_CELL)
foreach name { READBACK_LIB READBACK_LEF READBACK_NETLIST READBACK_SDC } {
  if { ![file exists $::env($name)] } {
    puts "FAIL: $::env($name) does not exist"
    exit 1
  }
}
if { ![dict exists $roles $cell] } {
  puts "FAIL: no port roles for $cell"
  exit 1
}
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set voltages { slow 1.08 typ 1.2 fast 1.32 }
if { ![dict exists $voltages $corner] } {
  puts "FAIL: no supply voltage for the corner $corner"
  exit 1
}
set port_roles [dict get $roles $cell]
if { [dict exists $mode_roles $mode] } {
  set port_roles [concat [dict get $mode_roles $mode] $port_roles]
}
set work $::env(READBACK_WORK)
file mkdir $work
puts "Reading back $::env(READBACK_LIB) as $cell in mode $mode at the $corner corner"

# Read a whole file
proc slurp { path } {
  set source [open $path]
  set text [read $source]
  close $source
  return $text
}

# Read the netlist's ports, bit by bit, and their declarations
set netlist [slurp $::env(READBACK_NETLIST)]
if { ![regexp -indices "(?:^|\n)module $cell \\(" $netlist header] } {
  puts "FAIL: $::env(READBACK_NETLIST) has no module $cell"
  exit 1
}
set netlist [string range $netlist [lindex $header 0] [string first "\nendmodule" $netlist [lindex $header 0]]]
set netlist_ports {}
set declarations {}
foreach { all direction range name } [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $netlist] {
  lappend declarations [list $direction [string trim $range] $name]
  if { [regexp {\[(\d+):(\d+)\]} $range -> high low] } {
    for { set bit [expr { min($high, $low) }] } { $bit <= max($high, $low) } { incr bit } {
      dict set netlist_ports "$name\[$bit\]" $direction
    }
  } else {
    dict set netlist_ports $name $direction
  }
}
puts "Netlist: [dict size $netlist_ports] port bits in [llength $declarations] ports"
unset netlist

# Read the abstract's pins, their directions, uses and layers, and the layers of its obstructions
set lef_pins {}
set supplies {}
set obstructions {}
set pin_layers {}
set section ""
foreach line [split [slurp $::env(READBACK_LEF)] "\n"] {
  if { [regexp {^  PIN (\S+)$} $line -> name] } {
    set section pin
    set direction ""
    set use SIGNAL
    set layers {}
  } elseif { [regexp {^  OBS$} $line] } {
    set section obstruction
  } elseif { $section eq "pin" && [regexp {^  END (\S+)$} $line -> ended] && $ended eq $name } {
    if { $use in { POWER GROUND } } {
      dict set supplies $name [list $use [lsort -unique $layers]]
    } else {
      dict set lef_pins $name [string tolower $direction]
    }
    set section ""
  } elseif { $section eq "obstruction" && [regexp {^  END$} $line] } {
    set section ""
  } elseif { $section eq "pin" } {
    regexp {^\s+DIRECTION (\w+) ;} $line -> direction
    regexp {^\s+USE (\w+) ;} $line -> use
    if { [regexp {^\s+LAYER (\S+) ;} $line -> layer] } {
      lappend layers $layer
      lappend pin_layers $layer
    }
  } elseif { $section eq "obstruction" && [regexp {^\s+LAYER (\S+) ;} $line -> layer] } {
    lappend obstructions $layer
  }
}
set obstructions [lsort -unique $obstructions]
set pin_layers [lsort -unique $pin_layers]
puts "Abstract: [dict size $lef_pins] signal pins, supplies [dict keys $supplies], obstructions on $obstructions"

# Check the library's name and supply, which tell its mode and corner
set library_text [slurp $::env(READBACK_LIB)]
set wanted_name [expr { $mode eq "func" ? "${cell}_$corner" : "${cell}_${mode}_$corner" }]
set library_name [expr { [regexp -line {^\s*library\s*\(\s*"?([^\s")]+)"?\s*\)} $library_text -> found] ? $found : "none" }]
check { $library_name eq $wanted_name } "the library is named $wanted_name (found $library_name)"
set nominal [expr { [regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $library_text -> found] ? $found : "none" }]
check { $nominal ne "none" && abs($nominal - [dict get $voltages $corner]) < 1e-6 } "the nominal supply is the $corner corner's [dict get $voltages $corner] V (found $nominal)"
unset library_text

# Read the model alone
read_liberty $::env(READBACK_LIB)
set lib_cells [get_lib_cells -quiet */$cell]
check { [llength $lib_cells] == 1 } "the Liberty file holds one cell $cell"
if { [llength $lib_cells] != 1 } {
  puts "FAIL: $failures of $checks checks failed"
  exit 1
}
set lib_pins {}
foreach pin [get_lib_pins -quiet $cell/*] {
  dict set lib_pins [get_full_name $pin] [get_property $pin direction]
}
set pg_pins [lsort [regexp -all -inline {pg_pin\s*\(\s*"?\w+"?\s*\)} [slurp $::env(READBACK_LIB)]]]
set pg_pins [lmap entry $pg_pins { regsub -all {pg_pin|[\s()"]} $entry "" }]
puts "Model: [dict size $lib_pins] pins, supplies $pg_pins"

# List the names of one dictionary that another lacks
proc lacking { names other } {
  set found {}
  foreach name $names {
    if { ![dict exists $other $name] } {
      lappend found $name
    }
  }
  return $found
}

# Shorten a list for a message
proc some { items } {
  if { [llength $items] == 0 } {
    return ""
  }
  return ": [join [lrange $items 0 7] {, }][expr { [llength $items] > 8 ? ", ..." : "" }]"
}

# Compare the pins of the three views
foreach { view pins } [list abstract $lef_pins netlist $netlist_ports] {
  set absent [lacking [dict keys $pins] $lib_pins]
  set extra [lacking [dict keys $lib_pins] $pins]
  check { [llength $absent] == 0 } "every pin of the $view is in the model ([llength $absent] missing[some $absent])"
  check { [llength $extra] == 0 } "every pin of the model is in the $view ([llength $extra] extra[some $extra])"
  set turned {}
  dict for { name direction } $pins {
    if { [dict exists $lib_pins $name] && [dict get $lib_pins $name] ne $direction } {
      lappend turned "$name ($direction, model [dict get $lib_pins $name])"
    }
  }
  check { [llength $turned] == 0 } "every pin has the $view's direction ([llength $turned] differ[some $turned])"
}

# Compare the supplies of the model and the abstract
check { [lsort [dict keys $supplies]] eq [lsort $pg_pins] } "the abstract's supply pins [lsort [dict keys $supplies]] are the model's [lsort $pg_pins]"
dict for { name entry } $supplies {
  lassign $entry use layers
  check { [llength $layers] > 0 } "supply pin $name ($use) has shapes on [join $layers {, }]"
}
set bare {}
foreach layer $pin_layers {
  if { $layer ni $obstructions } {
    lappend bare $layer
  }
}
check { [llength $obstructions] > 0 && [llength $bare] == 0 } "the abstract obstructs [join $obstructions {, }], which holds every layer of its pins ([join $pin_layers {, }])"

# Wrap the model in a netlist with the same ports
set wrapper $work/${cell}_readback.v
set target [open $wrapper w]
puts $target "module ${cell}_readback ([join [lmap entry $declarations { lindex $entry 2 }] {, }]);"
foreach entry $declarations {
  lassign $entry direction range name
  puts $target "  $direction [string trim "$range $name"];"
}
puts $target "  $cell u_model ([join [lmap entry $declarations { set name [lindex $entry 2]; string cat .$name ( $name ) }] {, }]);"
puts $target "endmodule"
close $target
read_verilog $wrapper
link_design ${cell}_readback
set connected [llength [get_pins -quiet u_model/*]]
check { $connected == [dict size $netlist_ports] } "the wrapper connects $connected model pins for [dict size $netlist_ports] ports"

# Apply the level's constraints to the wrapper's ports
# The model has no register, so each budget counts from the clock edge at the pin, and the timer
# takes the model's own insertion delay off an ideal clock. The slacks therefore come near those of
# the routed level without equalling them.
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(READBACK_SDC)
puts "Constraints read: $::env(READBACK_SDC)"

# Read the clocks of both ends and the slack of one reported path
proc path_of { report } {
  set path {}
  foreach { field end } { Startpoint source Endpoint target } {
    if { [regexp -line "^$field: .*clocked by (\\S+)\\)\\s*\$" $report -> clock] } {
      dict set path $end $clock
    }
  }
  if { [regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack] } {
    dict set path slack $slack
  }
  return $path
}

# Time every port against the model's arcs, and check the clock of each arc
# Resets are bounded by a maximum delay alone, and constants of the mode have no arc.
set groups {}
set slacks {}
set faults {}
dict for { port direction } $netlist_ports {
  set role ""
  foreach { pattern kind clocks } $port_roles {
    if { [string match $pattern $port] } {
      set role $kind
      break
    }
  }
  if { $role eq "" } {
    check 0 "$port has an expected role"
    continue
  }
  if { ![dict exists $lib_pins $port] } {
    continue
  }
  set group [list [regsub {\[\d+\]$} $port {}] $clocks]
  if { ![dict exists $groups $group] } {
    dict set groups $group [list $role $clocks $direction 0]
    dict set faults $group {}
  }
  dict set groups $group [lreplace [dict get $groups $group] 3 3 [expr { [lindex [dict get $groups $group] 3] + 1 }]]
  if { $role eq "clock" } {
    if { ![get_property [get_lib_pins $cell/$port] is_clock] } {
      dict lappend faults $group "$port is no clock pin"
    }
    continue
  }
  if { $role eq "static" } {
    continue
  }
  foreach side [expr { $role eq "reset" ? { max } : { max min } }] {
    if { $direction eq "input" } {
      with_output_to_variable report { report_checks -from [get_ports $port] -path_delay $side -digits 6 }
      set end target
    } else {
      with_output_to_variable report { report_checks -to [get_ports $port] -path_delay $side -digits 6 }
      set end source
    }
    set path [path_of $report]
    set found "no arc"
    if { [dict exists $path slack] } {
      set found [expr { [dict exists $path $end] ? [dict get $path $end] : "no clock" }]
    }
    if { $found ni $clocks } {
      dict lappend faults $group "$port $side: $found"
      continue
    }
    set slack [dict get $path slack]
    dict lappend slacks "$group $side" $slack
    if { $slack < 0 } {
      dict lappend faults $group "$port $side: slack [format %.3f $slack] ns"
    }
  }
}

# Judge each group of ports, and tabulate the worst slacks
set rows {}
dict for { group entry } $groups {
  lassign $entry role clocks direction count
  set clock [join $clocks " or "]
  set name [lindex $group 0]
  set worst {}
  foreach side { max min } {
    if { [dict exists $slacks "$group $side"] } {
      lappend worst [format %.3f [tcl::mathfunc::min {*}[dict get $slacks "$group $side"]]]
    } else {
      lappend worst -
    }
  }
  set wanted [dict get { clock "a clock pin" static "a constant of the mode, no arc" reset "a bounded arc on $clock" data "setup and hold arcs on $clock" } $role]
  set problems [dict get $faults $group]
  check { [llength $problems] == 0 } "$name, $count [expr { $count == 1 ? "bit" : "bits" }] ($direction): [subst $wanted][some $problems]"
  lappend rows [list $name $role $clock $count {*}$worst]
}
puts ""
puts [format "%-16s %-7s %-15s %5s %12s %12s" Port Role Clock Bits "Setup (ns)" "Hold (ns)"]
foreach row $rows {
  puts [format "%-16s %-7s %-15s %5d %12s %12s" {*}$row]
}
puts ""
set timed [llength [concat {*}[dict values $slacks]]]
check { $timed > 0 } "$timed port arcs timed against the constraints, none negative"

if { $failures > 0 } {
  puts "FAIL: $failures of $checks checks failed"
  exit 1
}
puts "PASS: $checks checks, $timed port arcs of $cell timed and met"
