# Partition hand-off views of one corner

source $::env(SCRIPTS_DIR)/util.tcl
set view_corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set out $::env(VIEWS_DIR)
file mkdir $out

# Name a view of mode shift by its mode as well, and keep the plain names for mode func
set view_mode [expr { [info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func" }]
set view_name ${design}_$view_corner
if { $view_mode ne "func" } {
  set view_name ${design}_${view_mode}_$view_corner
}

# Read the cells of this corner alone and the routed partition
# With several corners loaded, a view would take the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Scale the extracted capacitance to the corner
# The kit's extraction rules are nominal. The slow corner takes 12% more capacitance and the fast one
# 12% less, as the spread of the kit's other rule sets.
set scale [dict get { slow 1.12 typ 1 fast 0.88 } $view_corner]
set source [open $::env(RESULTS_DIR)/6_final.spef]
set parasitics [read $source]
close $source
if { ![regsub {\*C_UNIT 1 PF} $parasitics "*C_UNIT $scale PF" parasitics] } {
  utl::error FLW 930 "6_final.spef has no capacitance unit of 1 PF."
}
set scaled $::env(OBJECTS_DIR)/6_final_$view_corner.spef
set target [open $scaled w]
puts -nonewline $target $parasitics
close $target
unset parasitics
read_spef $scaled

# Read the constraints once the tree is built, without driving cells
# Port budgets then count from the mean clock arrival. A model would count the clock port's driving
# cell into every arc, which hides hold misses at the top.
if { ![info exists ::env(SDC_NO_DRIVERS)] } {
  utl::error FLW 931 "Timing views need SDC_NO_DRIVERS, so that the constraints leave out the driving cells."
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the timing view
# The model includes the source latency, which the top's own tree gives.
set_clock_latency -source 0 [all_clocks]
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/views_latency_${view_mode}_$view_corner.rpt
write_timing_model -scene $view_corner -library_name $view_name $out/$view_name.lib
puts "Timing view written: $out/$view_name.lib"

# Write the clock insertion against the transition at the clock pins, which the top balances with
# Only the partition's views, which the top is built with, carry it (VIEWS_INSERTION_TABLE).
if { $view_mode eq "func" && [info exists ::env(VIEWS_INSERTION_TABLE)] } {
  source $::env(FLOW_DIR)clock_insertion.tcl
  write_insertion_table $out/${design}_${view_corner}_insertion.txt $view_corner
}

# Write the abstract once
if { $view_corner eq "slow" && $view_mode eq "func" } {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "Abstract written: $out/$design.lef"
}
