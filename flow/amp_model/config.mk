# Amplifier-model partition

export DESIGN_NAME = amp_model
export SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export VERILOG_FILES = $(RTL_FILES)

# Outline
# The core holds the first synthesis' cells (409,118 um2), their scan twins (1,915 flops at 14.5 um2
# more each) and the SRAM (49,489 um2) at 56% utilization: about 868,600 um2. Its width and height are a
# whole number of sites and rows, in the ratio that gives the top a 3:2 outline. The placed cells of
# Release 2.0 stand at 57.4%, inside the floorplan check's tolerance. A core that held them at 56%
# within this outline took the margin where the fill brings Activ, Metal2 and Metal3 to their global
# minimum of 35%, and those rules then failed (run V1).
export DIE_AREA = 0 0 981.6 926.1
export CORE_AREA = 10.08 11.34 971.52 914.76

# Floorplan hooks
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)amp_model/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)amp_model/rows.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)amp_model/pins.tcl
export PDN_TCL = $(FLOW_DIR)amp_model/pdn.tcl

# SRAM halo, and a wider keep-out on its pin side
# All of the SRAM's pins sit on its south edge, and some 150 of them must reach the logic below.
export SRAM_HALO = 20
export SRAM_PIN_KEEP_OUT = 40

# Signals stay on Metal2 to Metal5, below the TopMetal1 supply pins
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.70

# Final report: IR estimate with the workload's activity and the kit's resistances
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)pre_final_report.tcl
