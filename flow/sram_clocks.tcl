# Early SRAM clocks

# An SRAM's clock pin may arrive up to 0.5 ns before the registers that capture its read data. The
# lead gives the read path that time, and the SRAM's long input hold time (up to 1.0 ns at the slow
# corner) then needs fewer hold buffers. The tree builder balances the SRAMs with the registers, so
# each SRAM clock pin is moved up its branch of the tree, past as many buffers as give it a lead of
# about 0.4 ns, and never past an odd number of inverters.
set sram_lead 0.4
set sram_lead_limit 0.5
set scene [lindex $::env(CORNERS) 0]

# Late arrival of a rising clock edge at a pin, at the first corner
proc rising_clock_arrival { pin scene } {
  set clock [lindex [get_property [get_pins $pin] clocks] 0]
  if { $clock eq "" } {
    return ""
  }
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2 } {
    return ""
  }
  return $late
}

# Name of the pin of an instance terminal
proc terminal_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets of the tree above a pin, nearest first: {net inverted input} with the input pin on that net
proc tree_above { iterm } {
  set nets {}
  set inversions 0
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { ![regexp {^sg13g2_(buf|inv)_} $master -> kind] } {
      break
    }
    if { $kind eq "inv" } {
      incr inversions
    }
    set input [$cell findITerm A]
    set net [$input getNet]
    lappend nets [list $net [expr { $inversions % 2 }] $input]
  }
  return $nets
}

# Collect the SRAMs before any tree cell is removed
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    lappend srams $inst
  }
}
set moved 0
set removed 0
foreach sram $srams {

  # Find the mean clock arrival at the registers that capture the read data
  set outputs [get_pins -quiet [$sram getName]/*_DOUT*]
  set captures {}
  foreach endpoint [get_fanout -from $outputs -endpoints_only -flat -levels 3] {
    set clock_pin [[[ord::get_db_block] findInst [get_full_name [get_property $endpoint instance]]] findITerm CLK]
    if { $clock_pin ne "NULL" } {
      dict set captures [terminal_name $clock_pin] 1
    }
  }
  set arrivals {}
  foreach pin [dict keys $captures] {
    set arrival [rising_clock_arrival $pin $scene]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  if { ![llength $arrivals] } {
    puts "SRAM [$sram getName]: no capture registers found, its clock stays"
    continue
  }
  set capture_mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]

  foreach clock_iterm [$sram getITerms] {
    if { ![string match ?_CLK [[$clock_iterm getMTerm] getName]] || [$clock_iterm getNet] eq "NULL" } {
      continue
    }
    set pin [terminal_name $clock_iterm]
    set arrival [rising_clock_arrival $pin $scene]
    if { $arrival eq "" } {
      continue
    }

    # Pick the highest net of the branch whose own arrival leaves the lead under its aim
    # A net whose driver already drives eight pins is passed over, since the kit's fanout limit binds.
    set chosen ""
    foreach level [tree_above $clock_iterm] {
      lassign $level net inverted input
      if { $inverted } {
        continue
      }
      set net_arrival [rising_clock_arrival [terminal_name $input] $scene]
      if { $net_arrival eq "" } {
        continue
      }
      if { $capture_mean - $net_arrival > $sram_lead } {
        break
      }
      if { [llength [$net getITerms]] <= 8 } {
        set chosen $net
      }
    }
    if { $chosen eq "" } {
      puts [format "SRAM clock %s: lead %.3f ns, stays" $pin [expr { $capture_mean - $arrival }]]
      continue
    }

    # Move the pin, and put it back where the lead would pass its limit
    set leaf [$clock_iterm getNet]
    $clock_iterm disconnect
    $clock_iterm connect $chosen
    estimate_parasitics -placement
    set new_arrival [rising_clock_arrival $pin $scene]
    if { $new_arrival eq "" || $capture_mean - $new_arrival > $sram_lead_limit } {
      $clock_iterm disconnect
      $clock_iterm connect $leaf
      estimate_parasitics -placement
      puts [format "SRAM clock %s: a move would lead by more than %.1f ns, stays" $pin $sram_lead_limit]
      continue
    }
    puts [format "SRAM clock %s: lead %.3f ns, was %.3f ns" $pin \
      [expr { $capture_mean - $new_arrival }] [expr { $capture_mean - $arrival }]]
    incr moved

    # Remove the buffers that the move left without a load
    while { [llength [$leaf getITerms]] == 1 } {
      set cell [[lindex [$leaf getITerms] 0] getInst]
      if { ![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]] } {
        break
      }
      set above [[$cell findITerm A] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $leaf
      set leaf $above
      incr removed
    }
  }
}
puts "SRAM clock pins moved up the tree: $moved, tree cells left without a load and removed: $removed"
