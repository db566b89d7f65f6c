# Hand-off netlists and constraints of one level

source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_LEVEL_DIR)
set mode $::env(HANDOFF_MODE)
file mkdir $out

# Read the cells of every corner and the routed level
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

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

# Read the hand-off's parasitics of every corner
foreach { corner spef } $::env(HANDOFF_SPEFS) {
  read_spef -corner $corner $spef
}

# Read the mode's constraints as sign-off does, once the tree is built
set sdc $::env(HANDOFF_SDC)
set ::clock_tree_built 1
read_sdc $sdc

# Resolve the port budgets' clock references
# The constraints count each port budget from the register nearest the mean clock arrival, which a
# procedure of the sign-off command finds. A chip team has no such procedure, so each call is
# replaced by the reference pin that it gives on this layout, and the clocks are propagated. With
# every corner loaded, the pin is the register nearest the mean at all of them, since one file
# serves every corner.
set source [open $sdc]
set lines [split [string trimright [read $source]] "\n"]
close $source
set resolved [list "# $design constraints of mode $mode, resolved on the routed layout by flow/handoff.tcl"]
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
    set pin [get_full_name [lindex $words 3]]
    lappend resolved "${head}\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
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
set target [open $out/${design}_$mode.sdc w]
puts $target [join $resolved "\n"]
close $target
puts "Constraints written: $out/${design}_$mode.sdc, $references clock references resolved"
