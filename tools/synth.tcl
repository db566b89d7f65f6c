# Synthesis of one level

set design $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(NUM_CORES)

# Read cells, SRAMs and technology
# The standard cells come first, since the first library sets the units.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(SYNTH_MACRO_LEFS)

# Keep every register of the source
# The sign-off check pairs registers by name, so none may be joined, dropped or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Tie and port buffer cells
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer sg13g2_buf_1

# Read the source
set options {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl -top $design -ignore_assertions {*}$options {*}$::env(RTL_FILES)
set_flatten_separator .
link_design

# Keep the instantiated clock gates
# An enable that is constant from reset on would otherwise let the gate go.
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if { [llength $gates] } {
  set_dont_touch $gates
}
puts "Clock gates kept: [llength $gates]"

# Constrain and build
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize

# Write the reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# Count cells and area by unit
# Flat names keep the instance path before the first separator.
set cells {}
set areas {}
set total_cells 0
set total_area 0.0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr { [string first . $name] > 0 ? [lindex [split $name .] 0] : "(top level and flat logic)" }]
  if { [get_property $cell is_macro] } {
    set unit "(macros)"
  }
  # A black box has no area
  set area [get_property $cell area]
  if { ![string is double -strict $area] } {
    set unit "(black boxes)"
    set area 0.0
  }
  dict incr cells $unit
  if { ![dict exists $areas $unit] } {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr { [dict get $areas $unit] + $area }]
  incr total_cells
  set total_area [expr { $total_area + $area }]
}
set table [open $out/units.txt w]
puts $table [format "%-28s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $cells]] {
  puts $table [format "%-28s %8d %12.1f" $unit [dict get $cells $unit] [dict get $areas $unit]]
}
puts $table [format "%-28s %8d %12.1f" total $total_cells $total_area]
close $table

# Write the netlist, register record and constraints for layout
write_netlist $out/$design.v
write_register_record $out/registers.tsv
set source [open $::env(SYNTH_SDC)]
set text [netlist_names [read $source]]
close $source
set sdc [open $out/$design.sdc w]
puts -nonewline $sdc $text
close $sdc
