# Amplifier-model partition

export DESIGN_NAME = amp_model
export SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export VERILOG_FILES = $(RTL_FILES)

# Outline
# The outline is that of Release 1.3, which the top's floorplan is built around. The core holds the
# placed cells of Release 2.0 (about 454,000 um2 with their scan flops, port and repair buffers) and the
# SRAM (49,489 um2) at 56% utilization: it lies one row and six sites inside the outline, which carries
# nothing but the pins, and is 896,300 um2, where 868,600 um2 left the cells at 57.4%.
export DIE_AREA = 0 0 981.6 926.1
export CORE_AREA = 2.88 3.78 978.72 922.32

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
# Keep a site free beside each cell in global placement
# Without it the global route of the array ended one to three tracks over its derated capacity at
# scattered gcells in four placements, and detailed routing may only start from none.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1

# Final report: IR estimate with the workload's activity and the kit's resistances
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)pre_final_report.tcl
