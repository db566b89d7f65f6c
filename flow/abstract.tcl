# Partition abstract

source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set out $::env(ABSTRACT_DIR)
file mkdir $out

# Drop the driving cells from the constraints
# The model would count the clock port's driver into every arc, and hide hold misses at the top.
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set lines [split [read $source] \n]
close $source
set target [open $::env(RESULTS_DIR)/3_place_abstract.sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $target

# Time the placed partition at one corner
# The port context that the constraints source leaves its driving cells out under SDC_NO_DRIVERS.
set ::env(SDC_NO_DRIVERS) 1
load_design 3_place.odb 3_place_abstract.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner $out/${design}_$corner.lib
puts "Timing view written: $out/${design}_$corner.lib"

# Write the clock insertion table, which the top balances with: zero, since the clocks are ideal here
source $::env(FLOW_DIR)clock_insertion.tcl
write_insertion_table $out/${design}_${corner}_insertion.txt $corner

# Write the outline, pins and blocked layers once
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "Abstract written: $out/$design.lef"
}
