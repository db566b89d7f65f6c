# Netlist copy for the equivalence check
#
# tclsh equivalence_netlist.tcl INPUT OUTPUT MODULE [-remove PORT].. [-tie CELL.PIN WIDTH]..
# -remove takes an output off the header of MODULE and declares it a wire, so the cells driving it stay.
# -tie drives that input pin of every instance of CELL in MODULE with zeros.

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
set ties {}
set words [lrange $argv 3 end]
while { [llength $words] } {
  set words [lassign $words option]
  switch -- $option {
    -remove {
      set words [lassign $words port]
      lappend removals $port
    }
    -tie {
      set words [lassign $words pin width]
      if { ![regexp {^[A-Za-z_]\w*\.[A-Za-z_]\w*$} $pin] || ![string is integer -strict $width] } {
        fail "-tie takes CELL.PIN WIDTH, not '$pin $width'"
      }
      lappend ties $pin $width
    }
    default {
      fail "usage: tclsh equivalence_netlist.tcl INPUT OUTPUT MODULE \[-remove PORT\].. \[-tie CELL.PIN WIDTH\].."
    }
  }
}
if { $module eq "" } {
  fail "usage: tclsh equivalence_netlist.tcl INPUT OUTPUT MODULE \[-remove PORT\].. \[-tie CELL.PIN WIDTH\].."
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

# Tie the pins
foreach { pin width } $ties {
  lassign [split $pin .] cell name
  set count 0
  set position 0
  while { [regexp -indices -start $position "\n\\s*$cell\\s+(?:\\\\\\S+|\\w+)\\s*\\(" $body match] } {
    set open [lindex $match 1]
    set close [group_end $body $open]
    if { $close < 0 } {
      fail "an instance of $cell in $module is cut short"
    }
    set instance [string range $body $open $close]
    if { ![regexp -indices "\\.$name\\s*\\(" $instance connection] } {
      fail "an instance of $cell in $module leaves $name open"
    }
    set connection_end [group_end $instance [lindex $connection 1]]
    set instance [string replace $instance [lindex $connection 0] $connection_end ".$name\(${width}'b0\)"]
    set body [string replace $body $open $close $instance]
    set position [expr { $open + [string length $instance] }]
    incr count
  }
  if { $count == 0 } {
    fail "no instance of $cell in $module"
  }
  puts "Tied $name of $count instances of $cell to 0"
}

# Write the copy
set channel [open $output w]
puts -nonewline $channel [string range $text 0 $header_start]
puts -nonewline $channel $header
puts -nonewline $channel ")"
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_end end]
close $channel
