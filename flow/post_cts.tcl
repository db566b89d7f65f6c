# Timing repair after the clock tree

source $::env(FLOW_DIR)sram_clocks.tcl

# Read the constraints again
# Port budgets count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Balance the clock between the levels, at the top
if { [info exists ::env(CLOCK_BALANCE_TCL)] } {
  estimate_parasitics -placement
  source $::env(CLOCK_BALANCE_TCL)
}

# Time both modes at once
# The scan enable and the test mode are left free, so that repair also sees the hold paths of the
# scan chains and the raw resets that test_mode passes to every register's clear pin. Sign-off
# times each mode with its own case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the repaired slack
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
