# Netlist copy for the equivalence check
#
# tclsh equivalence_netlist.tcl INPUT OUTPUT MODULE [-remove PORT]..
# -remove takes an output off the header of MODULE and declares it a wire, so the cells driving it stay.

proc fail { message } {
  puts stderr "equivalence_netlist: $message"
  exit 1
}

# Find the parenthesis that closes the one at start
# Escaped names run to the next white space and may hold parentheses.
proc group_end { text start } {
  set depth 0
  set length [string length $text]
  for { set index $start } { $index < $length } { incr index } {
    set character [string index $text $index]
    if { $character eq "\\" } {
      if { ![regexp -indices -start $index {\s} $text space] } {
        return -1
      }
      set index [lindex $space 0]
    } elseif { $character eq "(" } {
      incr depth
    } elseif { $character eq ")" } {
      incr depth -1
      if { $depth == 0 } {
        return $index
      }
    }
  }
  return -1
}

# Read the options
lassign $argv input output module
set removals {}
set words [lrange $argv 3 end]
while { [llength $words] } {
  set words [lassign $words option]
  switch -- $option {
    -remove {
      set words [lassign $words port]
      lappend removals $port
    }
    default {
      fail "usage: tclsh equivalence_netlist.tcl INPUT OUTPUT MODULE \[-remove PORT\].."
    }
  }
}
if { $module eq "" } {
  fail "usage: tclsh equivalence_netlist.tcl INPUT OUTPUT MODULE \[-remove PORT\].."
}

# Read the netlist
set channel [open $input]
set text [read $channel]
close $channel

# Split the module into header and body
if { ![regexp -indices "(?:^|\n)\\s*module\\s+$module\\s*\\(" $text start] } {
  fail "no module $module in $input"
}
set header_start [lindex $start 1]
set header_end [group_end $text $header_start]
set body_end [string first "endmodule" $text $header_end]
if { $header_end < 0 || $body_end < 0 } {
  fail "module $module in $input is cut short"
}
set header [string range $text [expr { $header_start + 1 }] [expr { $header_end - 1 }]]
set body [string range $text [expr { $header_end + 1 }] [expr { $body_end - 1 }]]

# Take the outputs off
foreach port $removals {
  set names {}
  foreach name [split $header ,] {
    if { [string trim $name] ne $port } {
      lappend names $name
    }
  }
  if { [llength $names] != [llength [split $header ,]] - 1 } {
    fail "$port is not a port of $module"
  }
  set header [join $names ,]

  set pattern "(\n\\s*)output(\\s+wire)?(\\s*\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
  if { [regsub $pattern $body "\\1wire\\3 $port;" body] != 1 } {
    fail "$port has no single output declaration in $module"
  }
  puts "Removed output $port of $module"
}

# Write the copy
set channel [open $output w]
puts -nonewline $channel [string range $text 0 $header_start]
puts -nonewline $channel $header
puts -nonewline $channel ")"
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_end end]
close $channel
