# Hand-off netlists and constraints of one level

source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_LEVEL_DIR)
set mode $::env(HANDOFF_MODE)
file mkdir $out

# Read the cells of this corner alone and the routed level
# With every corner loaded, one reference register had to serve all of them, and it sat up to 3 ps
# off the mean arrival of a corner.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Name the corner only now, since the script that reads the cells unsets a variable of that name
set corner $::env(CORNERS)

# Write the netlists, with and without supply pins
# Fill cells have no signal pin and no timing view, so both netlists leave them out. Antenna diodes
# stay, since the parasitics name their pins.
if { [info exists ::env(HANDOFF_NETLISTS)] } {
  set fillers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap term [$master getMTerms] { expr { [$term getSigType] ni { POWER GROUND } } }]
      if { 1 ni $signals } {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fillers $out/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fillers $out/$design.pg.v
  puts "Netlists written: $out/$design.v, $out/$design.pg.v"
}

# Read the hand-off's parasitics of this corner
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints as sign-off does, once the tree is built
set sdc $::env(HANDOFF_SDC)
set ::clock_tree_built 1
read_sdc $sdc

# Resolve the port budgets' clock references
# The constraints count each port budget from the register nearest the mean clock arrival, which a
# procedure of the sign-off command finds. A chip team has no such procedure, so each call is
# replaced by the reference pin that it gives on this layout at this corner, and the clocks are
# propagated. Each corner therefore has a file of its own.
set source [open $sdc]
set lines [split [string trimright [read $source]] "\n"]
close $source

# Copy in the files that the constraints source from the checkout, so that the result stands alone
set expanded {}
foreach line $lines {
  if { [regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> fragment] } {
    set source [open $fragment]
    lappend expanded "# from $fragment" {*}[split [string trimright [read $source]] "\n"]
    close $source
  } else {
    lappend expanded $line
  }
}
set lines $expanded
set resolved [list "# $design constraints of mode $mode at the $corner corner, resolved on the routed layout by flow/handoff.tcl"]
set references 0
foreach line $lines {
  if { [regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line] } {
    continue
  }
  if { [regexp {^(\s*set\s+\S+\s+)\[at_mean_arrival\s+(\S+)\]\s*$} $line -> head clock] } {
    set words [at_mean_arrival $clock]
    if { [llength $words] != 4 || [lindex $words 2] ne "-reference_pin" } {
      utl::error FLW 940 "at_mean_arrival $clock gave no reference pin: $words"
    }
    set pin [lindex $words 3]
    set name [get_full_name $pin]
    set mean [mean_clock_arrival $clock]
    set arrival [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2 }]
    set offset [expr { round(($arrival - $mean) * 1e4) / 10.0 }]
    set note [format "mean arrival %.3f ns at the %s corner, reference register %+.1f ps from it" $mean $corner $offset]
    lappend resolved "# $clock: $note"
    lappend resolved "${head}\[list -clock $clock -reference_pin \[get_pins {$name}\]\]"
    puts "Reference of $clock: $name, $note"
    incr references
    continue
  }
  lappend resolved $line
}
if { $references == 0 } {
  utl::error FLW 941 "$sdc has no at_mean_arrival to resolve."
}
foreach line $resolved {
  if { ![string match "#*" [string trim $line]] && [regexp {mean_clock_arrival|at_mean_arrival|/sdc\.tcl} $line] } {
    utl::error FLW 942 "$sdc uses the sign-off procedures in a form that is not resolved: $line"
  }
}
lappend resolved "" "# propagate the clocks through the routed trees" "set_propagated_clock \[all_clocks\]"
set file $out/${design}_${mode}_$corner.sdc
set target [open $file w]
puts $target [join $resolved "\n"]
close $target
puts "Constraints written: $file, $references clock references resolved"
