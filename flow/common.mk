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

# Clock tree: the kit's fanout limit of 8 binds the leaves too
export CTS_CLUSTER_SIZE = 8

# Hold into the SRAMs needs this margin on this kit
export HOLD_SLACK_MARGIN = 0.1

# Port budgets follow the tree, so timing is repaired after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
