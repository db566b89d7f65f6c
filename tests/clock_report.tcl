# Clock insertion, skew and SRAM clock lead

# Tolerance of equal insertion at the partition clock pins
# The top balances its hub registers to one mean arrival, which the partition's timing views give for
# all four placements, and every partition port budget takes a minimum delay of zero from that mean.
# A partition whose clock pin is late by some amount therefore sees the hub's data that much early,
# and the only allowance that the constraints keep for it is the hold uncertainty of 0.05 ns. The four
# pins must agree within 0.05 ns, at early and at late arrival.
set pin_tolerance 0.05

# The top's registers that launch into or capture from the partitions are balanced to the partitions'
# registers. Their mean arrivals must agree within the hold uncertainty, since each partition's port
# budgets count from its own mean arrival and take a minimum delay of zero.
set level_tolerance 0.05

# SRAM clock pins may arrive up to 0.5 ns before the registers that capture their read data
set sram_lead_limit 0.5

set clocks { clk ring_clk }
set failures 0

# Report one judged figure
proc judge { passed message } {
  if { $passed } {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

# Read one arrival of a pin, which must be a finite time
proc arrival { pin side edge } {
  set value [get_property $pin arrival_${side}_$edge]
  if { ![string is double -strict $value] || abs($value) > 1e3 } {
    error "no $side arrival at [get_full_name $pin]"
  }
  return $value
}

# Print the insertion and skew of one group of register clock pins, given as {pin edge} pairs
proc insertion { clock group pins } {
  if { ![llength $pins] } {
    error "no register of $group on $clock"
  }
  set early {}
  set late {}
  foreach item $pins {
    lassign $item pin edge
    lappend early [arrival $pin min $edge]
    lappend late [arrival $pin max $edge]
  }
  set late_min [tcl::mathfunc::min {*}$late]
  set late_max [tcl::mathfunc::max {*}$late]
  puts [format "  %-9s %-10s %6d %9.3f %9.3f %9.3f %9.3f" $clock $group [llength $pins] \
    [tcl::mathfunc::min {*}$early] $late_max [expr { $late_max - $late_min }] \
    [expr { ([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pins]) }]]
  return [list [expr { [tcl::mathop::+ {*}$early] / [llength $pins] }] \
    [expr { [tcl::mathop::+ {*}$late] / [llength $pins] }]]
}

# Judge the spread of early and late figures over the four partitions
proc spread { clock what figures } {
  set early [dict values [dict map { name pair } $figures { lindex $pair 0 }]]
  set late [dict values [dict map { name pair } $figures { lindex $pair 1 }]]
  set early_spread [expr { [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early] }]
  set late_spread [expr { [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late] }]
  judge [expr { [llength $early] == 4 && $early_spread <= $::pin_tolerance && $late_spread <= $::pin_tolerance }] \
    [format "%s: %s of the %d partitions agree within %.3f ns (spread %.3f ns early, %.3f ns late)" \
      $clock $what [llength $early] $::pin_tolerance $early_spread $late_spread]
}

if { [catch {
  set level $::env(CLOCK_LEVEL)
  set corner $::env(CLOCK_CORNER)
  puts "Clock report of $level at the $corner corner"

  # Read the cells and SRAMs of the corner, the design and its parasitics
  foreach library $::env(CLOCK_LIBS) {
    read_liberty $library
  }
  set partition_master [expr { [info exists ::env(CLOCK_PARTITION)] ? $::env(CLOCK_PARTITION) : "" }]
  if { $level eq "flat" } {
    read_verilog $::env(CLOCK_PARTITION_NETLIST)
    read_verilog $::env(CLOCK_TOP_NETLIST)
    link_design $::env(CLOCK_TOP)
  } else {
    read_db $::env(CLOCK_DB)
  }
  read_spef $::env(CLOCK_SPEF)
  set partitions {}
  if { $partition_master ne "" } {
    set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_master" *] { get_full_name $cell }]]
    if { [llength $partitions] != 4 } {
      error "[llength $partitions] placements of $partition_master, not 4"
    }
  }
  if { $level eq "flat" } {
    foreach instance $partitions {
      read_spef -path $instance $::env(CLOCK_PARTITION_SPEF)
    }
  }

  # Read the constraints with the tree built
  set ::clock_tree_built 1
  foreach constraints $::env(CLOCK_SDC) {
    read_sdc $constraints
  }
  set_propagated_clock [all_clocks]
  puts "Read [current_design] with $::env(CLOCK_SDC)"

  # Check that every driver in a clock network has parasitics
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach line [split $annotation "\n"] {
    if { [string match " *" $line] } {
      set pin [get_pins -quiet [string trim $line]]
      if { $pin ne "" && [llength [get_property $pin clocks]] } {
        lappend bare [get_full_name $pin]
      }
    }
  }
  judge [expr { [llength $bare] == 0 }] \
    [string trim "clock network drivers without parasitics: [llength $bare] [lrange $bare 0 4]"]

  # Collect the flops of each clock, leaving out SRAMs and partitions
  set registers {}
  foreach clock $clocks {
    if { [get_clocks -quiet $clock] eq "" } {
      error "no clock $clock in the constraints"
    }
    dict set registers $clock {}
    foreach edge { rise fall } {
      foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        set master [get_property $cell ref_name]
        if { [get_property $cell is_macro] || [string match RM_IHPSG13_* $master] || $master eq $partition_master } {
          continue
        }
        dict lappend registers $clock [list $pin $edge]
      }
    }
  }

  # Print the insertion at the registers
  puts "Insertion at the registers, in ns: earliest early arrival, latest late arrival, spread of late arrivals (skew), mean"
  puts [format "  %-9s %-10s %6s %9s %9s %9s %9s" clock group count min max skew mean]
  foreach clock $clocks {
    set pins [dict get $registers $clock]
    insertion $clock all $pins
    if { $level eq "flat" } {
      set groups {}
      foreach item $pins {
        set name [get_full_name [lindex $item 0]]
        set group top
        foreach instance $partitions {
          if { [string match $instance/* $name] } {
            set group $instance
          }
        }
        dict lappend groups $group $item
      }
      insertion $clock top [dict get $groups top]
      foreach instance $partitions {
        if { ![dict exists $groups $instance] } {
          error "no register of $instance on $clock"
        }
        dict set register_means $clock $instance [insertion $clock $instance [dict get $groups $instance]]
      }
    }
  }

  # Judge the offset between the top's boundary registers and the partitions' registers
  # The boundary registers are the top's flops that launch into a partition input or capture from a
  # partition output, through buffers alone or any logic.
  if { $level eq "flat" } {
    puts "Offset between the levels, in ns: mean arrival of the top's boundary registers less that of the partitions' registers"
    foreach clock $clocks {
      set top_pins [dict create]
      foreach item [dict get $registers $clock] {
        set owner [get_full_name [get_property [lindex $item 0] instance]]
        if { [lindex [split $owner /] 0] ni $partitions } {
          dict set top_pins $owner $item
        }
      }
      set boundary [dict create]
      foreach instance $partitions {
        foreach pin [get_pins $instance/*] {
          set direction [get_property $pin direction]
          if { $direction eq "input" } {
            set found [get_fanin -to $pin -startpoints_only -flat]
          } elseif { $direction eq "output" } {
            set found [get_fanout -from $pin -endpoints_only -flat]
          } else {
            continue
          }
          foreach point $found {
            set owner [get_full_name [get_property $point instance]]
            if { [dict exists $top_pins $owner] } {
              dict set boundary $owner [dict get $top_pins $owner]
            }
          }
        }
      }
      if { ![dict size $boundary] } {
        error "no top register on $clock talks to a partition"
      }
      lassign [insertion $clock boundary [dict values $boundary]] boundary_early boundary_late
      set means [dict values [dict get $register_means $clock]]
      set partition_early [expr { [tcl::mathop::+ {*}[lmap pair $means { lindex $pair 0 }]] / [llength $means] }]
      set partition_late [expr { [tcl::mathop::+ {*}[lmap pair $means { lindex $pair 1 }]] / [llength $means] }]
      set offset [expr { ($boundary_early + $boundary_late - $partition_early - $partition_late) / 2.0 }]
      judge [expr { abs($offset) <= $level_tolerance }] \
        [format "%s: the top's %d boundary registers arrive %+.3f ns after the partitions' registers, within %.3f ns" \
          $clock [dict size $boundary] $offset $level_tolerance]
    }
  }

  # Judge the insertion at the four partition clock pins
  if { [llength $partitions] } {
    puts "Insertion at the partition clock pins, in ns: early, late"
    foreach clock $clocks {
      set figures {}
      foreach instance $partitions {
        set pin [get_pins $instance/$clock]
        if { [lsearch -exact [lmap item [get_property $pin clocks] { get_name $item }] $clock] < 0 } {
          error "$instance/$clock is not reached by $clock"
        }
        dict set figures $instance [list [arrival $pin min rise] [arrival $pin max rise]]
        puts [format "  %-9s %-14s %9.3f %9.3f" $clock $instance/$clock {*}[dict get $figures $instance]]
      }
      spread $clock "insertion at the clock pins" $figures
      if { $level eq "flat" } {
        spread $clock "mean insertion at the registers" [dict get $register_means $clock]
      }
    }
  }

  # Judge the lead of each SRAM clock pin over its capture registers
  if { $level ne "flat" } {
    set clock_pins {}
    foreach clock $clocks {
      foreach item [dict get $registers $clock] {
        dict set clock_pins [get_full_name [get_property [lindex $item 0] instance]] $item
      }
    }
    set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
    if { ![llength $srams] } {
      error "no SRAM in $level"
    }
    puts "Lead of each SRAM clock pin over its capture registers, in ns: least and most, at late and at early arrival"
    foreach sram [lsort [lmap cell $srams { get_full_name $cell }]] {
      set captures {}
      foreach path [find_timing_paths -from [get_cells $sram] -path_delay max -group_path_count 10000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_property $path endpoint]
        if { ![regexp {/([A-Z])_DOUT\[\d+\]$} $start -> port] } {
          error "path from $sram starts at $start, not at a read data pin"
        }
        set register [get_full_name [get_property $end instance]]
        if { ![dict exists $clock_pins $register] } {
          error "read data of $sram reaches [get_full_name $end], which is not a flop"
        }
        dict lappend captures $port [dict get $clock_pins $register]
      }
      if { ![dict size $captures] } {
        error "no register captures the read data of $sram"
      }
      dict for { port items } $captures {
        set pin [get_pins $sram/${port}_CLK]
        if { ![llength [get_property $pin clocks]] } {
          error "no clock reaches $sram/${port}_CLK"
        }
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        set leads {}
        foreach side { max min } {
          set own [arrival $pin $side rise]
          set values [lmap item $items { expr { [arrival [lindex $item 0] $side [lindex $item 1]] - $own } }]
          lappend leads [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
        }
        lassign $leads late_least late_most early_least early_most
        judge [expr { max($late_most, $early_most) <= $sram_lead_limit }] \
          [format "%s %s_CLK (%s): %d capture registers, lead %.3f to %.3f late, %.3f to %.3f early, at most %.1f" \
            $sram $port $clock [llength $items] $late_least $late_most $early_least $early_most $sram_lead_limit]
      }
    }
  }
} message] } {
  puts "FAIL  $message"
  exit 1
}

puts "Clock report of $level at the $corner corner: $failures failed"
if { $failures } {
  exit 1
}
