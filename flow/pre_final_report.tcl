# Before the final report: extraction as sign-off's, then the inputs of the IR estimate

source $::env(FLOW_DIR)extraction_resistances.tcl
source $::env(FLOW_DIR)ir_estimate.tcl
