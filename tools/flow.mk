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
