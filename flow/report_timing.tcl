# Placed timing at one corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_timing_$::env(CORNERS).txt

# Summarize setup and hold
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report

# List the worst paths, each with its start, end and kind
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock >> $report
puts "Timing report written: $report"
