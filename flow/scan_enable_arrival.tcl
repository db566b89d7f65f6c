# Scan enable arrival across both levels

# Stop on a missing input, since a check that cannot run fails
foreach name { SCAN_ENABLE_CORNER SCAN_ENABLE_LIBS SCAN_ENABLE_TOP SCAN_ENABLE_TOP_NETLIST SCAN_ENABLE_TOP_SPEF
               SCAN_ENABLE_PARTITION_NETLIST SCAN_ENABLE_PARTITION_SPEF SCAN_ENABLE_PARTITIONS SCAN_ENABLE_SDC
               SCAN_ENABLE_CAPTURE_PERIOD SCAN_ENABLE_REPORT } {
  if { ![info exists ::env($name)] } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(SCAN_ENABLE_LIBS) $::env(SCAN_ENABLE_TOP_NETLIST) $::env(SCAN_ENABLE_TOP_SPEF) \
                $::env(SCAN_ENABLE_PARTITION_NETLIST) $::env(SCAN_ENABLE_PARTITION_SPEF) $::env(SCAN_ENABLE_SDC)] {
  if { ![file exists $path] } {
    puts "FAIL: $path does not exist"
    exit 1
  }
}
set corner $::env(SCAN_ENABLE_CORNER)
set top $::env(SCAN_ENABLE_TOP)
set partitions $::env(SCAN_ENABLE_PARTITIONS)
set capture_period $::env(SCAN_ENABLE_CAPTURE_PERIOD)
if { ![string is double -strict $capture_period] || $capture_period <= 0 } {
  puts "FAIL: the capture period '$capture_period' is no time"
  exit 1
}
set started [clock milliseconds]

# Read the corner's cells and link the top with the partition's netlist in every placement
foreach library $::env(SCAN_ENABLE_LIBS) {
  read_liberty $library
}
read_verilog $::env(SCAN_ENABLE_PARTITION_NETLIST)
read_verilog $::env(SCAN_ENABLE_TOP_NETLIST)
link_design $top
read_spef $::env(SCAN_ENABLE_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(SCAN_ENABLE_PARTITION_SPEF)
}
puts "Linked $top with [llength $partitions] partition placements and read their parasitics"

# Read the hand-off constraints of mode shift, with the tester's driving cell on every input
unset -nocomplain ::env(SDC_NO_DRIVERS)
read_sdc $::env(SCAN_ENABLE_SDC)
puts "Constraints read: $::env(SCAN_ENABLE_SDC)"

# Find each clock's port reference, which the shift budgets count from
# The constraints give every tester input 20 ns after the arrival at one register of the top.
set budget 20.0
set references {}
foreach variable { sample_arrival ring_arrival } {
  if { ![info exists ::$variable] || [llength [set ::$variable]] != 4 } {
    puts "FAIL: $::env(SCAN_ENABLE_SDC) sets no resolved $variable"
    exit 1
  }
  lassign [set ::$variable] -> clock -> pin
  dict set references $clock [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  puts [format "Shift budget on %s counts from %s, %.3f ns (early %.3f ns) after the clock pin" $clock \
    [get_full_name $pin] {*}[dict get $references $clock]]
}

# Collect every scan enable pin: the SCE pin of each scan flop and of each clock gate
set enables {}
foreach pin [get_pins -hierarchical */SCE] {
  set instance [get_property $pin instance]
  set clock_pin [get_pins -quiet [get_full_name $instance]/CLK]
  set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
  if { [llength $clocks] != 1 || ![dict exists $references [lindex $clocks 0]] } {
    puts "FAIL: [get_full_name $pin] is clocked by '$clocks', not by one shift clock"
    exit 1
  }
  set level $top
  set name [get_full_name $pin]
  foreach partition $partitions {
    if { [string match $partition/* $name] } {
      set level $partition
    }
  }
  dict set enables $name [list $pin $level [lindex $clocks 0] [get_property $instance is_clock_gate]]
}
puts "Scan enable pins: [dict size $enables]"

# Check that scan_en reaches every one of them, once the mode's case analysis is lifted
unset_case_analysis [get_ports scan_en]
set reached {}
foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only] {
  dict set reached [get_full_name $pin] 1
}
set missed {}
foreach name [dict keys $enables] {
  if { ![dict exists $reached $name] } {
    lappend missed $name
  }
}
if { [llength $missed] > 0 } {
  puts "FAIL: scan_en does not reach [llength $missed] scan enable pins: [join [lrange $missed 0 7] {, }]"
  exit 1
}
puts "scan_en reaches all [dict size $enables] of them"

# Time scan_en from its pin against each clock in turn
# Each pass keeps the pins that its clock captures, because a pass on clk would time the ring flops
# under the bound of the clock crossings. The delay is set without a reference pin, so arrivals count
# from the change at the pin and the edge at the clock pin.
set figures {}
foreach clock [dict keys $references] {
  set_input_delay 0.0 -clock $clock [get_ports scan_en]
  dict for { name entry } $enables {
    lassign $entry pin level pin_clock gate
    if { $pin_clock ne $clock } {
      continue
    }
    set values {}
    foreach property { arrival_max_rise arrival_max_fall slack_max arrival_min_rise arrival_min_fall slack_min } {
      set value [get_property $pin $property]
      if { ![string is double -strict $value] || abs($value) > 1e6 } {
        puts "FAIL: $name has no timed $property ($value)"
        exit 1
      }
      lappend values $value
    }
    lassign $values late_rise late_fall setup_slack early_rise early_fall hold_slack
    dict set figures $name [list $level $clock $gate [expr { max($late_rise, $late_fall) }] $setup_slack \
      [expr { min($early_rise, $early_fall) }] $hold_slack]
  }
}
set level_pins {}
foreach partition $partitions {
  set pin [get_pins $partition/scan_en]
  dict set level_pins $partition [expr { max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
}
if { [dict size $figures] != [dict size $enables] } {
  puts "FAIL: [dict size $figures] of [dict size $enables] scan enable pins timed"
  exit 1
}

# Summarize each level and clock
# The setup slack is against the next edge of the 40 ns shift clock. Less the clock latency, the
# setup time and the uncertainty, 40 ns less that slack is how long before a capture edge at the
# clock pin scan_en must change at its own pin. The shift budget of the other tester inputs, from 0
# to 20 ns after the reference register's clock, moves the arrivals by that register's latency and
# the late ones by 20 ns more. The timer does the same with the reference pin itself.
set period [get_property [get_clocks clk] period]
set picks { latest max earliest min lead max hold min budgeted max budgeted_setup min budgeted_hold min }
set rows {}
set worst {}
dict for { name entry } $figures {
  lassign $entry level clock gate late setup_slack early hold_slack
  lassign [dict get $references $clock] reference_late reference_early
  set values [dict create latest $late earliest $early lead [expr { $period - $setup_slack }] hold $hold_slack \
    budgeted [expr { $late + $budget + $reference_late }] \
    budgeted_setup [expr { $setup_slack - $budget - $reference_late }] \
    budgeted_hold [expr { $hold_slack + $reference_early }]]
  set key [list $level $clock]
  if { ![dict exists $rows $key] } {
    dict set rows $key [dict merge { flops 0 gates 0 } $values]
  }
  set kind [expr { $gate ? "gates" : "flops" }]
  dict set rows $key $kind [expr { [dict get $rows $key $kind] + 1 }]
  dict for { field pick } $picks {
    set value [dict get $values $field]
    dict set rows $key $field [tcl::mathfunc::$pick $value [dict get $rows $key $field]]
    if { ![dict exists $worst $field] || [tcl::mathfunc::$pick $value [dict get $worst $field]] != [dict get $worst $field] } {
      dict set worst $field $value
      dict set worst ${field}_pin $name
    }
  }
}

# Write the report
set lines [list "Scan enable of $top at the $corner corner, across both levels" ""]
lappend lines "Times are in ns. Latest and earliest count from a change of scan_en at its pin, which the"
lappend lines "constraints' driving cell drives. Lead is how long before a capture edge at the clock pin"
lappend lines "scan_en must change at its pin, and hold the slack if it changes at that edge. Budgeted times"
lappend lines "take the shift budget of the tester inputs instead, 0 to 20 ns after the reference register's"
lappend lines "clock: the latest arrival after the shift edge at the clock pin, and the slacks of setup against"
lappend lines "the next shift edge and of hold."
lappend lines ""
set format "%-9s %-9s %6s %6s %10s %8s %9s %7s %7s %9s %7s %7s"
lappend lines [format $format "" "" "" "" "" "" "" "" "" Budgeted Budgeted Budgeted]
lappend lines [format $format Level Clock Flops Gates "Level pin" Latest Earliest Lead Hold Latest Setup Hold]
foreach level [concat $top $partitions] {
  foreach clock [dict keys $references] {
    set key [list $level $clock]
    if { ![dict exists $rows $key] } {
      continue
    }
    set cells [list $level $clock [dict get $rows $key flops] [dict get $rows $key gates]]
    lappend cells [expr { [dict exists $level_pins $level] ? [format %.3f [dict get $level_pins $level]] : "-" }]
    foreach field { latest earliest lead hold budgeted budgeted_setup budgeted_hold } {
      lappend cells [format %.3f [dict get $rows $key $field]]
    }
    lappend lines [format $format {*}$cells]
  }
}

# State the tester's figures
set shift_cycles [expr { max(1, int(ceil(($period - [dict get $worst budgeted_setup]) / $period))) }]
set capture_cycles [expr { max(1, int(ceil([dict get $worst lead] / $capture_period))) }]
lappend lines ""
foreach { field text } {
  latest          "ns after the change at the pin, at"
  earliest        "ns after the change at the pin, at"
  lead            "ns before the capture edge at the clock pin, at"
  hold            "ns of hold slack with the change at the clock edge at the pin, at"
  budgeted        "ns after the shift edge within the budget, at"
  budgeted_setup  "ns of setup slack within the budget, at"
  budgeted_hold   "ns of hold slack within the budget, at"
} {
  lappend lines [format "%-16s %7.3f %s %s" $field [dict get $worst $field] $text [dict get $worst ${field}_pin]]
}
lappend lines [format "%-16s %7d shift periods of %.3f ns from a change within the budget to the capture edge" \
  shift_cycles $shift_cycles $period]
lappend lines [format "%-16s %7d periods of %.3f ns from a change at the clock edge to the capture edge" \
  capture_cycles $capture_cycles $capture_period]
set report [open $::env(SCAN_ENABLE_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
puts [format "Report written: %s, %.1f s" $::env(SCAN_ENABLE_REPORT) [expr { ([clock milliseconds] - $started) / 1000.0 }]]
