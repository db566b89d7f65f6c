# Timing repair on the routed design

# Repair setup, hold and limits on extracted parasitics, then route and extract again
# Detailed routing takes long nets round the crowded places, which costs the multiplier paths up
# to 0.3 ns against the global routes. laypnr undoes a round that makes timing worse.
# A fill share of 0.012 puts 12% more wire capacitance on the nets near the target, as sign-off's
# slow corner does, and keeps 0.09 ns in hand on top of the setup margin.
lassign $::env(ROUTED_REPAIR_MARGINS) setup_margin hold_margin
source $::env(FLOW_DIR)extraction_resistances.tcl
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -fill_share 0.012 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Report the repaired slack
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
