# Settings shared by both levels

export PLATFORM = ihp-sg13g2
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Runs repeat only at a fixed thread count
export NUM_CORES = 8

# Corners and SRAM views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                        $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                        $(ADDITIONAL_FAST_LIBS)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(LIB_FILES) $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_LEFS += $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS += $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Synthesis is run before the flow, which takes its netlist
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/$(DESIGN_NAME).v
export SDC_FILE = $(SYNTH_DIR)/$(DESIGN_NAME).sdc

# Floorplan
export PLACE_SITE = CoreSite
export MAKE_TRACKS = $(FLOW_DIR)make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl

# The floorplan hooks place every macro and draw its keep-out, so the macro placer adds no halo
export MACRO_PLACE_HALO = 0 0

# Placement
# Timing-driven placement is on. The kit's advice against it concerns the flow's own scan insertion,
# which is not used here, and without it the partition's placed slack was over 3 ns worse.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains are stitched by location once global placement has placed the cells, and the spare
# cells go in after them; SCAN_STITCH_TCL names the stitch script
export SCAN_STITCH_TCL ?= $(wildcard $(FLOW_DIR)scan_stitch.tcl)
export SPARE_CELLS_TCL ?= $(FLOW_DIR)spare_cells.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)global_place_hooks.tcl

# Clock tree: the kit's fanout limit of 8 binds the leaves too, and the root buffers stand at most
# 160 um apart
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) $(CTS_TOOL_ARGS)

# Repair margins
# Hold into the SRAMs needs 0.1 ns on this kit.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1

# Margins of the repair on the routed design, which the detailed route stage reads here
# The flow extracts with the kit's nominal rules, and sign-off's slow corner with 12% more
# capacitance, which cost the partition's multiplier paths 0.14 to 0.21 ns of setup. The repair
# adds that capacitance near its target (see the repair script).
export ROUTED_REPAIR_MARGINS = 0.2 $(HOLD_SLACK_MARGIN)

# Port budgets follow the tree, so timing is repaired after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)

# Global route: repair on its parasitics, antenna repair, and a check of its timing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route_check.tcl

# Fill cells go in before detailed routing. Decap cells break the Metal1 spacing rule on this kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)fill_cells.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
