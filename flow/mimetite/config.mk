# Mimetite-IMD top level

export DESIGN_NAME = mimetite
export SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export VERILOG_FILES = $(RTL_FILES)

# The hardened partition, by its abstract, timing views and GDS
export PARTITION = amp_model
export ADDITIONAL_LEFS += $(ABSTRACT_DIR)/$(PARTITION).lef
export ADDITIONAL_SLOW_LIBS = $(ABSTRACT_DIR)/$(PARTITION)_slow.lib
export ADDITIONAL_FAST_LIBS = $(ABSTRACT_DIR)/$(PARTITION)_fast.lib
export ADDITIONAL_TYP_LIBS = $(ABSTRACT_DIR)/$(PARTITION)_typ.lib
export ADDITIONAL_GDS += $(ABSTRACT_DIR)/$(PARTITION).gds

# Outline
# A 945 um column of SRAMs in the west, the 2 by 2 partitions with their 80 um channels, and 50 um
# strips on the north, south and east edges.
export DIE_AREA = 0 0 3038.4 2032.38
export CORE_AREA = 10.08 11.34 3028.32 2018.52

# Floorplan hooks
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)mimetite/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)mimetite/rows.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)mimetite/pins.tcl
export PDN_TCL = $(FLOW_DIR)mimetite/pdn.tcl

# Channels between partitions, and the strips that hold the port registers
export PARTITION_CHANNEL = 80
export TOP_STRIP = 50

# SRAM column, and a halo on every side
# The pin side gets no more than the halo, since two facing macros share one channel of logic.
export SRAM_COLUMN_INSET = 40
export SRAM_HALO = 20
export SRAM_PIN_KEEP_OUT = 20

# Top signals use Metal2 to TopMetal1, in the channels and the top's own area
# TopMetal1 adds a third vertical layer between the supply straps, for the reference streams through
# the hub and the routes in the strip east of the SRAMs. The partitions block it over themselves.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
export PLACE_DENSITY = 0.60

# Clock trunks from the north pins down the vertical channel to the hub, where one driver feeds the
# four partition clock pins and another the taps of the top's own trees
# The root buffers stand up to 600 um apart: at 160 um the tree below a tap became a long chain of
# single buffers, and the top's registers arrived 1.6 ns after the partitions'.
export PRE_CTS_TCL = $(FLOW_DIR)mimetite/clock_trunk.tcl

# After the tree: buffers behind the hub that bring the partitions' registers and the top's
# registers that talk to them to one mean arrival
export CLOCK_BALANCE_TCL = $(FLOW_DIR)mimetite/clock_balance.tcl
# Allowance of each clock, in ns at the slow and the fast corner: how much later the routed tree
# reaches the top's boundary registers, against the partitions' registers, than the estimate after
# the tree. In the layouts of runs N1 and N2 (runs/clock-balance-1.rst) the routed clk tree came
# 0.062 and 0.082 ns later at the slow corner and 0.026 and 0.033 ns later at the fast one, most of it
# on the hub's registers that capture the partition outputs. ring_clk's tree came from 0.035 ns
# earlier to 0.020 ns later in runs N1 to N4, and takes none.
export CLOCK_BALANCE_ALLOWANCE = clk 0.07 0.03 ring_clk 0 0
export CTS_BUF_DISTANCE = 600
export CTS_ARGS += -clk_nets {clk_tap ring_clk_tap}

# Global route: antenna diodes at the partitions' edges first
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)mimetite/antenna_cells.tcl

# Final report: IR estimate with the workload's activity, the kit's resistances and each partition at
# the 29.84 mW of its own workload (run S3), fed at the ends of the TopMetal2 straps
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)ir_strap_ends.tcl
export IR_PARTITION_POWER = 0.02984
export IR_FEED_LAYER = TopMetal2
