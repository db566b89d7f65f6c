# Timing with metal fill

set step $::env(FILL_STEP)
set out $::env(FILL_DIR)
file mkdir $out
set started [clock milliseconds]

proc elapsed {} {
  return [format %.1f [expr { ([clock milliseconds] - $::started) / 1000.0 }]]
}

# Extract the routed level with and without its fill
if { $step eq "extract" } {
  # Read the routed level from its DEF, as sign-off does
  foreach lef $::env(FILL_LEFS) {
    read_lef $lef
  }
  read_def $::env(FILL_DEF)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  puts "Read [$block getName] in [elapsed] s"

  # Set the cut resistances of the technology LEF, as sign-off's extraction does
  source [file join [file dirname [info script]] extraction_resistances.tcl]

  # Write one SPEF per corner from a nominal extraction
  # Sign-off extracts the rules' only model and scales capacitance by corner in the SPEF header, with
  # resistance left nominal. The same is done here.
  proc write_corners { folder } {
    file mkdir $folder
    write_spef $folder/nominal.spef
    set channel [open $folder/nominal.spef]
    set text [read $channel]
    close $channel
    foreach { corner scale } $::env(FILL_CAPACITANCE_SCALES) {
      if { ![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] } {
        error "$folder/nominal.spef has no capacitance unit of 1 PF"
      }
      set channel [open $folder/$corner.spef w]
      puts -nonewline $channel $scaled
      close $channel
    }
    file delete $folder/nominal.spef
    puts "Parasitics written: $folder ($::env(FILL_CAPACITANCE_SCALES))"
  }

  # Read the fill rectangles on the routing layers
  # Activ and GatPoly fill lies below every wire that the rules know, so it is counted and left out.
  set routing { Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 }
  set ignored { Activ GatPoly }
  set channel [open $::env(FILL_RECTS)]
  set lines [split [read $channel] "\n"]
  close $channel
  set rectangles {}
  set counts {}
  set number 0
  foreach line $lines {
    incr number
    if { [string trim $line] eq "" } continue
    if { [scan $line "%s %d %d %d %d %s" layer xl yl xh yh extra] != 5 || $xl >= $xh || $yl >= $yh } {
      error "$::env(FILL_RECTS):$number: not a rectangle: $line"
    }
    if { $layer in $routing } {
      lappend rectangles $layer $xl $yl $xh $yh
    } elseif { $layer ni $ignored } {
      error "$::env(FILL_RECTS):$number: unknown layer $layer"
    }
    dict incr counts $layer
  }
  if { [llength $rectangles] == 0 } {
    error "$::env(FILL_RECTS) has no rectangle on a routing layer"
  }
  puts "Fill read in [elapsed] s: [join [lmap { name count } $counts { string cat $name " " $count }] {, }]"

  # Extract without fill
  file delete -force $out/no_fill $out/fill $out/extract.txt
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FILL_RULES)
  write_corners $out/no_fill
  puts "Extracted without fill in [elapsed] s"

  # Add every rectangle to one grounded special net
  # The extractor sees special wires of supply nets as grounded conductors, so the fill becomes a
  # bound: floating fill would add less.
  set net [odb::dbNet_create $block FILL_GROUND]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set trimmed 0
  foreach { layer xl yl xh yh } $rectangles {
    # The database refuses a box whose sides are both odd in database units, so such a box loses
    # 1 nm at its right edge.
    if { ($xh - $xl) % 2 && ($yh - $yl) % 2 } {
      incr xh -1
      incr trimmed
    }
    if { [odb::dbSBox_create $wire [$tech findLayer $layer] $xl $yl $xh $yh FILLWIRE] eq "NULL" } {
      error "fill rectangle $layer $xl $yl $xh $yh was refused"
    }
  }
  set added [llength [$wire getWires]]
  if { $added != [llength $rectangles] / 5 } {
    error "$added fill rectangles in the database, against [expr { [llength $rectangles] / 5 }] read"
  }
  puts "Fill added: $added rectangles on routing layers in [elapsed] s, $trimmed of them 1 nm narrower"

  # Extract with fill
  extract_parasitics -ext_model_file $::env(FILL_RULES)
  write_corners $out/fill
  set summary [open $out/extract.txt w]
  puts $summary "rectangles [dict get $counts]"
  puts $summary "added $added"
  puts $summary "trimmed $trimmed"
  close $summary
  puts "Extracted with fill in [elapsed] s"
  exit
}

# Time one mode at one corner on one set of parasitics
set mode $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
set session $out/$::env(FILL_VARIANT)/${mode}_$corner
file delete -force $session
file mkdir $session

# Read the level, its parasitics and sign-off's effective constraints
# Sign-off writes the effective constraints with capacitance in fF, so the same units are set first.
foreach library $::env(FILL_LIBS) {
  read_liberty $library
}
read_db $::env(FILL_DB)
read_spef $::env(FILL_SPEF)
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(FILL_SDC)
report_parasitic_annotation -report_unannotated > $session/annotation.txt
puts "Loaded $::env(FILL_VARIANT) $mode $corner in [elapsed] s"

# List every endpoint's worst setup and hold path
foreach { kind delay } { setup max hold min } {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    error "no $kind path"
  }
  set worst($kind) [get_property [lindex $paths 0] slack]
  set channel [open $session/$kind.txt w]
  foreach path $paths {
    puts $channel [format "%.6f %s %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  close $channel
}
puts "Paths listed in [elapsed] s"

# Find the registers at the ports
# A boundary register has its D fed from an input port, or its output feeding an output port,
# through combinational cells alone. Clock ports are left out, and macros end the walk.
# The walk runs over the database, whose names keep the escapes that the timer's names drop.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
proc walk { block direction } {
  set queue {}
  foreach port [$block getBTerms] {
    if { [$port getIoType] eq $direction && [$port getName] ni $::clock_ports && [$port getNet] ne "NULL" } {
      lappend queue [$port getNet]
    }
  }
  set seen {}
  set found {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } continue
    dict set seen [$net getName] 1
    foreach pin [$net getITerms] {
      if { $direction eq "INPUT" ? ![$pin isInputSignal] : ![$pin isOutputSignal] } continue
      set instance [$pin getInst]
      set name [$instance getName]
      if { [dict exists $::registers $name] } {
        if { $direction eq "OUTPUT" || [[$pin getMTerm] getName] eq "D" } {
          dict set found $name 1
        }
        continue
      }
      if { [[$instance getMaster] isBlock] } continue
      foreach other [$instance getITerms] {
        set next [$other getNet]
        if { $next eq "NULL" || [$next getSigType] in { POWER GROUND } } continue
        if { $direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal] } {
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $found]
}
set boundary {}
foreach name [concat [walk $block INPUT] [walk $block OUTPUT]] {
  dict set boundary $name 1
}
if { [dict size $boundary] == 0 } {
  error "no boundary register found"
}

# Write the clock arrivals at the registers, the boundary registers and the partition pins
# Macros and clock gates are left out of the registers.
set channel [open $session/clocks.txt w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if { [get_property $cell is_macro] || [get_property $cell is_memory]
         || [get_property $cell is_clock_gate] } continue
    set kind [expr { [dict exists $boundary [[sta::sta_to_db_inst $cell] getName]] ? "boundary" : "register" }]
    puts $channel [format "%s %s %s %.6f %.6f" $kind $clock_name [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
foreach instance $::env(FILL_PARTITIONS) {
  foreach clock_name { clk ring_clk } {
    set pin [get_pins $instance/$clock_name]
    puts $channel [format "partition %s %s %.6f %.6f" $clock_name [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
close $channel

# Write the slew of every pin
set channel [open $session/slews.txt w]
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if { $slew ne "" } {
    puts $channel [format "%.6f %s" $slew [get_full_name $pin]]
  }
}
close $channel

# Close the session with its worst slacks
set channel [open $session/summary.txt w]
puts $channel [format "setup %.6f" $worst(setup)]
puts $channel [format "hold %.6f" $worst(hold)]
close $channel
puts [format "Timed %s %s %s in %s s: setup %.4f, hold %.4f" $::env(FILL_VARIANT) $mode $corner [elapsed] \
  $worst(setup) $worst(hold)]
