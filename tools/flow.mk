# Tool commands of the flow

# Synthesis: gatesyn runs the team's script, with its inputs in the environment
SYNTHESIS = gatesyn $(CURDIR)/tools/synth.tcl

# Layout: OpenROAD-flow-scripts, with laypnr in place of openroad
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_TOOL = /usr/local/bin/laypnr
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYOUT_TOOL)

# Platform views for synthesis
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_CELLS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Bound the clock tree's skew
# The tree builder spends skew on timing unless it is bounded, and the port registers must stay
# near the mean clock arrival.
CTS_TOOL_ARGS = -max_skew 0.25
LAYOUT += CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"

# Trees behind the top's clock gates, built ahead of the trunk taps' tree: unbalanced, and without
# inverters, which the tree step would copy out to their loads
CTS_GATED_TOOL_ARGS = -no_tree_balance -no_inverters
LAYOUT += CTS_GATED_TOOL_ARGS="$(CTS_GATED_TOOL_ARGS)"

# Repair timing on the routed design, after detailed routing
POST_DETAIL_ROUTE_TCL = $(CURDIR)/tools/routed_repair.tcl
LAYOUT += POST_DETAIL_ROUTE_TCL=$(POST_DETAIL_ROUTE_TCL)
