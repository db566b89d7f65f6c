# Unit cut from a flat netlist
#
# tclsh equivalence_cut.tcl -netlist FILE -top LEVEL -instance PATH -reference FILE -module NAME
#   -lib FILE.. -port PORT=NET.. [-observe REGISTER..] [-registers FILE] [-scan_enable PINS]
#   [-scan_data PINS] -output FILE -wrapper FILE
#
# The cut holds the flip-flops and clock gates named PATH.* and the fan-in of their pins and of the
# unit's outputs, up to the nets that -port names for the ports of the unit's reference. NET is a net
# or bus of the flat netlist, a slice NAME[msb:lsb], root:PIN (the net at pin PIN of the unit's
# flip-flops) or at:PIN:REGISTER (the net at pin PIN of the flip-flop of REGISTER). The last two are
# followed up through buffers and inverters to the last net of the same sense. NET - leaves an input
# open and takes an output off the cut.
#
# A fan-in that reaches any other register or port stops the cut. A register that the register record
# lists as stored inverted is read through an inverter that the cut adds at its port. -observe
# NAME[msb:lsb] brings the unit's register NAME out to an output observed_NAME of the cut and of the
# wrapper. Scan is cut apart: the scan enable keeps its buffers up to its port, which becomes an input,
# and scan data from outside the unit comes in on a bus scan_data. The wrapper gives the unit the same
# ports as the cut, for its reference.

proc fail { message } {
  puts stderr "equivalence_cut: $message"
  exit 1
}

set usage "usage: tclsh equivalence_cut.tcl -netlist FILE -top LEVEL -instance PATH -reference FILE\
  -module NAME -lib FILE.. -port PORT=NET.. \[-observe REGISTER..\] \[-registers FILE\] \[-scan_enable PINS\]\
  \[-scan_data PINS\] -output FILE -wrapper FILE"

# Read the options
set options [dict create -lib {} -port {} -observe {} -scan_enable {} -scan_data {}]
set words $argv
while { [llength $words] } {
  set words [lassign $words option]
  if { [llength $words] == 0 } {
    fail $usage
  }
  set words [lassign $words value]
  switch -- $option {
    -lib - -port - -observe {
      dict lappend options $option $value
    }
    -netlist - -top - -instance - -reference - -module - -registers - -scan_enable - -scan_data - -output - -wrapper {
      dict set options $option $value
    }
    default {
      fail $usage
    }
  }
}
foreach option {-netlist -top -instance -reference -module -output -wrapper} {
  if { ![dict exists $options $option] } {
    fail $usage
  }
}
set instance [dict get $options -instance]
set prefix "$instance."
set scan_enable_pins [dict get $options -scan_enable]
set scan_data_pins [dict get $options -scan_data]
set scan_pins [concat $scan_enable_pins $scan_data_pins]

# Read the cell libraries
# Pin directions, buffers and sequential cells come from the groups of each cell, one level deep.
set directions [dict create]
set sequential [dict create]
set buffers [dict create]
set inverter_pins [dict create]
foreach library [dict get $options -lib] {
  set channel [open $library]
  set depth 0
  set cell ""
  set pin ""
  set functions {}
  while { [gets $channel line] >= 0 } {
    regsub {/\*.*?\*/} $line "" line
    if { $depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell] } {
      dict set directions $cell [dict create]
      set functions {}
    } elseif { $depth == 2 && $cell ne "" && [regexp {^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> kind pin] } {
    } elseif { $depth == 2 && $cell ne "" && [regexp {^\s*(ff|latch|statetable|memory)\s*\(|clock_gating_integrated_cell} $line] } {
      dict set sequential $cell 1
    } elseif { $depth == 3 && $pin ne "" && [regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction] } {
      dict set directions $cell $pin $direction
    } elseif { $depth == 3 && $pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function] } {
      lappend functions $pin $function
    }
    incr depth [expr { [regexp -all "\{" $line] - [regexp -all "\}" $line] }]
    if { $depth < 3 } {
      set pin ""
    }
    if { $depth < 2 && $cell ne "" } {
      # Keep buffers and inverters, which have one input and one output
      set inputs [dict keys [dict filter [dict get $directions $cell] value input]]
      set outputs [dict keys [dict filter [dict get $directions $cell] value output]]
      if { [llength $inputs] == 1 && [llength $outputs] == 1 && ![dict exists $sequential $cell]
           && [dict exists $functions [lindex $outputs 0]]
           && [string trim [dict get $functions [lindex $outputs 0]] " ()"] eq [lindex $inputs 0] } {
        dict set buffers $cell [list [lindex $inputs 0] [lindex $outputs 0]]
      }
      if { [llength $inputs] == 1 && [llength $outputs] == 1 && ![dict exists $sequential $cell]
           && [dict exists $functions [lindex $outputs 0]]
           && [string map {" " "" "(" "" ")" ""} [dict get $functions [lindex $outputs 0]]] eq "!$inputs" } {
        dict set inverter_pins $cell [list [lindex $inputs 0] [lindex $outputs 0]]
      }
      set cell ""
    }
  }
  close $channel
}
puts "Read [dict size $directions] cells from [llength [dict get $options -lib]] libraries,\
  [dict size $buffers] of them buffers"

# Read the unit's ports from its reference
set channel [open [dict get $options -reference]]
set text [read $channel]
close $channel
if { ![regexp -indices "(?:^|\n)\\s*module\\s+[dict get $options -module]\\s*\\(" $text start] } {
  fail "no module [dict get $options -module] in [dict get $options -reference]"
}
set body [string range $text [lindex $start 1] [string first "endmodule" $text [lindex $start 1]]]
set ports {}
foreach {-> direction msb lsb name} [regexp -all -inline \
    {\n\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $body] {
  lappend ports $name $direction $msb $lsb
}
if { [llength $ports] == 0 } {
  fail "module [dict get $options -module] has no ports in [dict get $options -reference]"
}

# Tokenize the netlist
set channel [open [dict get $options -netlist]]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text " " text
regsub -all {//[^\n]*} $text " " text
set tokens [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]} $text]
unset text
set count [llength $tokens]

# Net names: an escaped name keeps its backslash, a bit of a bus is NAME[INDEX]
proc net_at { position } {
  global tokens
  set token [lindex $tokens $position]
  if { [lindex $tokens [expr { $position + 1 }]] eq "\[" && ![string match "\\\\*" $token] } {
    return [list "$token\[[lindex $tokens [expr { $position + 2 }]]\]" [expr { $position + 4 }]]
  }
  return [list $token [expr { $position + 1 }]]
}

# Find the level
set position 0
while { $position < $count && !([lindex $tokens $position] eq "module"
                                 && [lindex $tokens [expr { $position + 1 }]] eq [dict get $options -top]) } {
  incr position
}
if { $position >= $count } {
  fail "no module [dict get $options -top] in [dict get $options -netlist]"
}
while { [lindex $tokens $position] ne ";" } {
  incr position
}
incr position

# Read declarations and cells
set widths [dict create]
set drivers [dict create]
set cells [dict create]
set connections [dict create]
while { $position < $count } {
  set word [lindex $tokens $position]
  if { $word eq "endmodule" } {
    break
  }
  if { $word in {input output inout wire} } {
    incr position
    set range {}
    if { [lindex $tokens $position] eq "\[" } {
      set range [list [lindex $tokens [expr { $position + 1 }]] [lindex $tokens [expr { $position + 3 }]]]
      incr position 5
    }
    while { [lindex $tokens $position] ne ";" } {
      set name [lindex $tokens $position]
      if { $name ne "," } {
        if { [llength $range] } {
          dict set widths $name $range
        }
        if { $word eq "input" } {
          if { [llength $range] } {
            lassign $range msb lsb
            for { set bit [expr { min($msb, $lsb) }] } { $bit <= max($msb, $lsb) } { incr bit } {
              dict set drivers "$name\[$bit\]" [list port $name]
            }
          } else {
            dict set drivers $name [list port $name]
          }
        }
      }
      incr position
    }
    incr position
    continue
  }
  if { $word eq "assign" } {
    while { [lindex $tokens $position] ne ";" } {
      incr position
    }
    incr position
    continue
  }

  # A cell: CELL NAME ( .PIN ( NETS ) , .. ) ;
  set cell $word
  set name [lindex $tokens [expr { $position + 1 }]]
  if { [lindex $tokens [expr { $position + 2 }]] ne "(" } {
    fail "cannot read the netlist near $cell $name"
  }
  set position [expr { $position + 3 }]
  set pins {}
  while { [lindex $tokens $position] eq "." } {
    set pin [lindex $tokens [expr { $position + 1 }]]
    set position [expr { $position + 3 }]
    set nets {}
    if { [lindex $tokens $position] eq "\{" } {
      incr position
      while { [lindex $tokens $position] ne "\}" } {
        if { [lindex $tokens $position] eq "," } {
          incr position
          continue
        }
        lassign [net_at $position] net position
        lappend nets $net
      }
      incr position
    } elseif { [lindex $tokens $position] ne ")" } {
      lassign [net_at $position] net position
      if { [dict exists $widths $net] } {
        lassign [dict get $widths $net] msb lsb
        set step [expr { $msb >= $lsb ? -1 : 1 }]
        set bus $net
        set nets {}
        for { set bit $msb } { $bit != $lsb + $step } { incr bit $step } {
          lappend nets "$bus\[$bit\]"
        }
      } else {
        set nets [list $net]
      }
    }
    if { [lindex $tokens $position] ne ")" } {
      fail "cannot read pin $pin of $name"
    }
    incr position
    if { [lindex $tokens $position] eq "," } {
      incr position
    }

    # Bits of a bus pin are named from the most significant down
    set width [llength $nets]
    set index [expr { $width - 1 }]
    set direction unknown
    if { [dict exists $directions $cell $pin] } {
      set direction [dict get $directions $cell $pin]
    }
    foreach net $nets {
      set bit_pin [expr { $width > 1 ? "$pin\[$index\]" : $pin }]
      lappend pins $bit_pin $net $direction
      if { $direction eq "output" } {
        dict set drivers $net [list cell $name $bit_pin]
      }
      incr index -1
    }
  }
  if { [lindex $tokens $position] ne ")" || [lindex $tokens [expr { $position + 1 }]] ne ";" } {
    fail "cannot read cell $name"
  }
  incr position 2
  dict set cells $name $cell
  dict set connections $name $pins
}
unset tokens
puts "Read [dict size $cells] cells of [dict get $options -top] from [dict get $options -netlist]"

# Pick the unit's flip-flops and clock gates
set unit [dict create]
set prefixed 0
dict for {name cell} $cells {
  if { [string first $prefix [string trimleft $name "\\"]] == 0 } {
    incr prefixed
    if { [dict exists $sequential $cell] } {
      dict set unit $name 1
    }
  }
}
if { [dict size $unit] == 0 } {
  fail "no flip-flop or clock gate named $prefix* in [dict get $options -netlist]"
}

# Read the register record
set inverted [dict create]
if { [dict exists $options -registers] } {
  set channel [open [dict get $options -registers]]
  while { [gets $channel line] >= 0 } {
    lassign [split $line "\t"] source fate register_instance pin polarity
    if { $fate eq "kept" && $polarity eq "inverted" } {
      dict set inverted $source [list $register_instance $pin]
    }
  }
  close $channel
}

# Name a net as the netlist spells it, escaped or a bit of a bus
# A register stored inverted is named by the output of its flip-flop, with a ~ before it.
proc find_net { name } {
  global drivers connections inverted
  foreach candidate [list "\\$name" $name] {
    if { [dict exists $drivers $candidate] } {
      return $candidate
    }
  }
  if { [dict exists $inverted $name] } {
    lassign [dict get $inverted $name] register_instance register_pin
    foreach candidate [list "\\$register_instance" $register_instance] {
      if { [dict exists $connections $candidate] } {
        foreach {pin net pin_direction} [dict get $connections $candidate] {
          if { $pin eq $register_pin } {
            return "~$net"
          }
        }
      }
    }
  }
  return ""
}

# Follow a net up through buffers and inverters, to the last net of the same sense
proc repeater_input { net kinds } {
  global drivers cells unit connections
  if { ![dict exists $drivers $net] } {
    return ""
  }
  lassign [dict get $drivers $net] kind name
  if { $kind ne "cell" || [dict exists $unit $name] || ![dict exists $kinds [dict get $cells $name]] } {
    return ""
  }
  set input [lindex [dict get $kinds [dict get $cells $name]] 0]
  foreach {pin source direction} [dict get $connections $name] {
    if { $pin eq $input } {
      return $source
    }
  }
  return ""
}
proc root_of { net } {
  global buffers inverter_pins
  set root $net
  set inverted 0
  while { 1 } {
    set source [repeater_input $net $buffers]
    if { $source eq "" } {
      set source [repeater_input $net $inverter_pins]
      if { $source eq "" } {
        return $root
      }
      set inverted [expr { !$inverted }]
    }
    set net $source
    if { !$inverted } {
      set root $net
    }
  }
}

# Bits of a port, least significant first
proc port_bits { name msb lsb } {
  if { $msb eq "" } {
    return [list $name]
  }
  set bits {}
  for { set bit $lsb } { $bit <= $msb } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Map every port bit to its net
set port_nets [dict create]
foreach mapping [dict get $options -port] {
  if { ![regexp {^([A-Za-z_][A-Za-z0-9_]*)=(.+)$} $mapping -> port net] } {
    fail "cannot read -port $mapping"
  }
  dict set port_nets $port $net
}
set stops [dict create]
set outputs [dict create]
set output_ports {}
set removed {}
set adapters [dict create]
foreach {port direction msb lsb} $ports {
  if { ![dict exists $port_nets $port] } {
    fail "port $port of [dict get $options -module] has no -port"
  }
  set spec [dict get $port_nets $port]
  set bits [port_bits $port $msb $lsb]
  set nets {}
  if { $spec eq "-" } {
    if { $direction eq "output" } {
      lappend removed $port
    }
    continue
  }
  if { [regexp {^at:([^:]+):(.+)$} $spec -> pin register] } {
    set register_net [find_net $register]
    set driver [expr { $register_net ne "" ? [dict get $drivers $register_net] : {none} }]
    if { [lindex $driver 0] ne "cell" || ![dict exists $sequential [dict get $cells [lindex $driver 1]]] } {
      fail "-port $port=$spec: no flip-flop drives $register"
    }
    foreach {register_pin net pin_direction} [dict get $connections [lindex $driver 1]] {
      if { $register_pin eq $pin } {
        lappend nets [root_of $net]
      }
    }
  } elseif { [regexp {^root:(\S+)$} $spec -> pin] } {
    set roots [dict create]
    foreach name [dict keys $unit] {
      foreach {unit_pin net pin_direction} [dict get $connections $name] {
        if { $unit_pin ne $pin } {
          continue
        }
        # A clock behind the unit's own clock gate stays inside the cut
        set root [root_of $net]
        if { !([dict exists $drivers $root] && [lindex [dict get $drivers $root] 0] eq "cell"
               && [dict exists $unit [lindex [dict get $drivers $root] 1]]) } {
          dict set roots $root 1
        }
      }
    }
    if { [dict size $roots] != 1 } {
      fail "pins $pin of $prefix* have [dict size $roots] roots, not one: [lrange [dict keys $roots] 0 3]"
    }
    set nets [dict keys $roots]
  } elseif { [regexp {^(.+)\[(\d+):(\d+)\]$} $spec -> base high low] } {
    for { set bit $low } { $bit <= $high } { incr bit } {
      lappend nets [find_net "$base\[$bit\]"]
    }
  } elseif { $msb ne "" } {
    for { set bit $lsb } { $bit <= $msb } { incr bit } {
      lappend nets [find_net "$spec\[$bit\]"]
    }
  } else {
    lappend nets [find_net $spec]
  }
  if { [llength $nets] != [llength $bits] || "" in $nets } {
    fail "-port $port=$spec names [llength $nets] nets of the netlist for [llength $bits] bits, or a missing one"
  }
  if { [regexp {^(root|at):} $spec] } {
    puts "Port $port is net [lindex $nets 0] ($spec)"
  }
  foreach bit $bits net $nets {
    if { $direction eq "input" && [string match "~*" $net] } {
      set net [string range $net 1 end]
      dict set stops $net $bit
      dict set adapters $net $bit
    } elseif { [string match "~*" $net] } {
      fail "output $bit of [dict get $options -module] is a register stored inverted"
    } elseif { $direction eq "input" } {
      dict set stops $net $bit
    } else {
      dict lappend outputs $net $bit
      lappend output_ports $bit $net
    }
  }
}

# Show the observed registers at outputs of their own
set observed {}
foreach register [dict get $options -observe] {
  if { [regexp {^([A-Za-z_][A-Za-z0-9_.]*)\[(\d+):(\d+)\]$} $register -> base high low] } {
    set names {}
    for { set bit $low } { $bit <= $high } { incr bit } {
      lappend names "$base\[$bit\]"
    }
    set width [expr { $high - $low + 1 }]
  } elseif { [regexp {^[A-Za-z_][A-Za-z0-9_.]*$} $register] } {
    set base $register
    set names [list $register]
    set width 1
  } else {
    fail "cannot read -observe $register"
  }
  set port "observed_[string map {. _} $base]"
  if { [dict exists $port_nets $port] } {
    fail "-observe $register: the unit has a port $port"
  }
  set index 0
  foreach name $names {
    set net [find_net "$prefix$name"]
    if { $net eq "" || [string match "~*" $net] } {
      fail "-observe $register: no flip-flop stores $prefix$name as it is"
    }
    set bit [expr { $width > 1 ? "$port\[$index\]" : $port }]
    dict lappend outputs $net $bit
    lappend output_ports $bit $net
    incr index
  }
  lappend observed $port $width $register
}

# Collect the fan-in, up to the port nets and the unit's own cells
set gates [dict create]
set leaks [dict create]
proc collect { net } {
  global drivers cells sequential stops unit gates leaks connections
  set stack [list $net]
  while { [llength $stack] } {
    set stack [lassign $stack net]
    if { [dict exists $stops $net] } {
      continue
    }
    if { ![dict exists $drivers $net] } {
      dict set leaks $net "no driver"
      continue
    }
    lassign [dict get $drivers $net] kind name
    if { $kind eq "port" } {
      dict set leaks $net "port $name"
      continue
    }
    if { [dict exists $unit $name] || [dict exists $gates $name] } {
      continue
    }
    set cell [dict get $cells $name]
    if { [dict exists $sequential $cell] } {
      dict set leaks $net "$cell $name"
      continue
    }
    dict set gates $name 1
    foreach {pin source direction} [dict get $connections $name] {
      if { $direction eq "input" } {
        lappend stack $source
      } elseif { $direction ne "output" } {
        dict set leaks $source "pin $pin of $cell $name has no direction"
      }
    }
  }
}
foreach name [dict keys $unit] {
  foreach {pin net direction} [dict get $connections $name] {
    if { $direction eq "input" && $pin ni $scan_pins } {
      collect $net
    }
  }
}
foreach {bit net} $output_ports {
  collect $net
}
if { [dict size $leaks] } {
  set examples {}
  foreach net [lrange [dict keys $leaks] 0 7] {
    lappend examples "$net ([dict get $leaks $net])"
  }
  set sources [dict create]
  foreach net [dict keys $leaks] {
    dict incr sources [lindex [split [string trimleft $net "\\"] .\[] 0]
  }
  fail "the fan-in of $prefix* reaches [dict size $leaks] nets outside the unit that no -port names:\
    [join $examples {, }]; by source: [join [lmap {source number} $sources { string cat "$source $number" }] {, }]"
}

# Cut the scan pins apart
# The enable keeps its buffers up to its port. Scan data from outside the unit comes in on a bus of its own.
set scan_inputs [dict create]
set scan_data {}
foreach name [lsort [dict keys $unit]] {
  set pins {}
  foreach {pin net direction} [dict get $connections $name] {
    if { $pin in $scan_enable_pins && $direction eq "input" && ![dict exists $stops $net] } {
      set root [root_of $net]
      if { ![dict exists $stops $root] } {
        if { ![dict exists $drivers $root] || [lindex [dict get $drivers $root] 0] ne "port" } {
          fail "scan enable $pin of $name comes from $root, which is no port"
        }
        dict set scan_inputs $root 1
        dict set stops $root $root
      }
      collect $net
    } elseif { $pin in $scan_data_pins && $direction eq "input" && ![dict exists $stops $net] } {
      set driver [expr { [dict exists $drivers $net] ? [dict get $drivers $net] : {none} }]
      if { !([lindex $driver 0] eq "cell" && ([dict exists $unit [lindex $driver 1]]
                                              || [dict exists $gates [lindex $driver 1]])) } {
        set net "scan_data\[[llength $scan_data]\]"
        lappend scan_data $name
      }
    }
    lappend pins $pin $net $direction
  }
  dict set connections $name $pins
}
if { [dict size $leaks] } {
  fail "the scan enable of $prefix* reaches [dict size $leaks] nets outside the unit: [lrange [dict keys $leaks] 0 7]"
}
foreach port [dict keys $scan_inputs] {
  if { [dict exists $port_nets $port] } {
    fail "scan input $port is also a port of [dict get $options -module]"
  }
}
puts "Cut $prefix*: [dict size $unit] flip-flops and clock gates, [dict size $gates] other cells,\
  [dict size $scan_inputs] scan enables, [llength $scan_data] scan data inputs"
if { [llength $removed] } {
  puts "Outputs taken off the cut: [join $removed {, }]"
}
set reached 0
foreach name [dict keys $gates] {
  if { [string first $prefix [string trimleft $name "\\"]] == 0 } {
    incr reached
  }
}
if { $prefixed > [dict size $unit] + $reached } {
  puts "Note: [expr { $prefixed - [dict size $unit] - $reached }] cells named $prefix* are in no fan-in of the unit\
    and stay out of the cut"
}

# Spell a net in the cut
proc spelling { net } {
  global stops outputs adapters
  if { [dict exists $stops $net] && ![dict exists $adapters $net] } {
    return [dict get $stops $net]
  }
  if { [dict exists $outputs $net] } {
    return [lindex [dict get $outputs $net] 0]
  }
  if { [string match "scan_data\\\[*" $net] } {
    return $net
  }
  if { [string match "\\\\*" $net] } {
    return "$net "
  }
  if { [regexp {^(.+)\[(\d+)\]$} $net -> base bit] } {
    return "\\$net "
  }
  return $net
}

# Write the cut
set cut_module "[dict get $options -module]_cut"
set header {}
set declarations {}
foreach {port direction msb lsb} $ports {
  if { $port in $removed } {
    continue
  }
  lappend header $port
  lappend declarations "  $direction [expr { $msb eq "" ? "" : "\[$msb:$lsb\] " }]$port;"
}
foreach {port width register} $observed {
  lappend header $port
  lappend declarations "  output [expr { $width > 1 ? "\[[expr { $width - 1 }]:0\] " : "" }]$port;"
}
foreach port [lsort [dict keys $scan_inputs]] {
  lappend header $port
  lappend declarations "  input $port;"
}
if { [llength $scan_data] } {
  lappend header scan_data
  lappend declarations "  input \[[expr { [llength $scan_data] - 1 }]:0\] scan_data;"
}
set wires [dict create]
set instances {}
foreach name [concat [lsort [dict keys $unit]] [lsort [dict keys $gates]]] {
  set pins {}
  set last ""
  set bus {}
  foreach {pin net direction} [dict get $connections $name] {
    set spelled [spelling $net]
    if { [string match "\\\\*" $spelled] } {
      dict set wires $spelled 1
    } elseif { [regexp {^[A-Za-z_][A-Za-z0-9_]*$} $spelled] && $spelled ni $header } {
      dict set wires $spelled 1
    } elseif { [regexp {^[A-Za-z_][A-Za-z0-9_]*$} $spelled] && ![dict exists $stops $net]
               && ![dict exists $outputs $net] } {
      fail "net $net of the netlist has the name of a port of the cut"
    }
    if { [regexp {^(.+)\[\d+\]$} $pin -> base] } {
      if { $base ne $last && [llength $bus] } {
        lappend pins ".$last\({[join $bus {, }]}\)"
        set bus {}
      }
      set last $base
      lappend bus $spelled
    } else {
      if { [llength $bus] } {
        lappend pins ".$last\({[join $bus {, }]}\)"
        set bus {}
        set last ""
      }
      lappend pins ".$pin\($spelled\)"
    }
  }
  if { [llength $bus] } {
    lappend pins ".$last\({[join $bus {, }]}\)"
  }
  set spelled_name [expr { [string match "\\\\*" $name] ? "$name " : $name }]
  lappend instances "  [dict get $cells $name] $spelled_name ([join $pins {, }]);"
}

# Read a register stored inverted through an inverter at the port
if { [dict size $adapters] } {
  if { [dict size $inverter_pins] == 0 } {
    fail "no inverter in the libraries, for [dict size $adapters] registers stored inverted"
  }
  set inverter [lindex [lsort [dict keys $inverter_pins]] 0]
  lassign [dict get $inverter_pins $inverter] input output
  set index 0
  dict for {net bit} $adapters {
    dict set wires [spelling $net] 1
    lappend instances "  $inverter cut_inverter_$index (.$input\($bit\), .$output\([spelling $net]\));"
    incr index
  }
  puts "Inverters added at the ports, for registers stored inverted: [join [dict values $adapters] {, }]"
}

# An output that shares its net with another port is driven by an assignment
set assignments {}
dict for {net bits} $outputs {
  foreach bit [lrange $bits 1 end] {
    lappend assignments "  assign $bit = [spelling $net];"
  }
}

set channel [open [dict get $options -output] w]
puts $channel "// Cut of $prefix* from [file tail [dict get $options -netlist]], written by equivalence_cut.tcl"
puts $channel "module $cut_module ([join $header {, }]);"
puts $channel [join $declarations "\n"]
foreach wire [lsort [dict keys $wires]] {
  puts $channel "  wire $wire;"
}
puts $channel [join $instances "\n"]
if { [llength $assignments] } {
  puts $channel [join $assignments "\n"]
}
puts $channel "endmodule"
close $channel

# Write the wrapper that gives the unit the cut's scan inputs
set channel [open [dict get $options -wrapper] w]
puts $channel "// Unit with the scan inputs of its cut, written by equivalence_cut.tcl"
puts $channel ""
puts $channel "module $cut_module ("
set lines {}
foreach {port direction msb lsb} $ports {
  if { $port in $removed } {
    continue
  }
  lappend lines "  $direction logic [expr { $msb eq "" ? "" : "\[$msb:$lsb\] " }]$port"
}
foreach {port width register} $observed {
  lappend lines "  output logic [expr { $width > 1 ? "\[[expr { $width - 1 }]:0\] " : "" }]$port"
}
foreach port [lsort [dict keys $scan_inputs]] {
  lappend lines "  input logic $port"
}
if { [llength $scan_data] } {
  lappend lines "  input logic \[[expr { [llength $scan_data] - 1 }]:0\] scan_data"
}
puts $channel "[join $lines ",\n"]\n);"
puts $channel ""
puts $channel "  [dict get $options -module] u_unit ("
puts $channel [join [lmap {port direction msb lsb} $ports {
  expr { $port in $removed ? "    .$port\(\)" : "    .$port\($port\)" } }] ",\n"]
puts $channel "  );"
puts $channel ""
foreach {port width register} $observed {
  puts $channel "  assign $port = u_unit.$register;"
}
if { [llength $observed] } {
  puts $channel ""
}
puts $channel "endmodule"
close $channel
puts "Wrote $cut_module to [dict get $options -output] and [dict get $options -wrapper]"
