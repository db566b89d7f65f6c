# Mimetite-IMD implementation

SHELL = /bin/bash
BUILD ?= build
include tools/flow.mk

PARTITION = amp_model
TOP = mimetite
LEVELS = $(PARTITION) $(TOP)

# Sources, as each level's design description lists them
rtl_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))
RTL_amp_model := $(call rtl_files,amp_model)
RTL_mimetite := $(call rtl_files,mimetite)

# The top sees the hardened partition as a black box
BLACKBOXES_amp_model =
BLACKBOXES_mimetite = $(PARTITION)

# Constraints of the functional mode
SDC_amp_model ?= constraints/amp_model/func.sdc
SDC_mimetite ?= constraints/mimetite/func.sdc

# Cells that the platform bars; the clock gates that the RTL instantiates stay
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# SRAMs of each level, as the flow settings name them
srams = $(shell sed -n 's/^export SRAMS = //p' flow/$(1)/config.mk)

# Folders of each level
synth_dir = $(BUILD)/$(1)/synth
results_dir = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
ABSTRACT_DIR = $(BUILD)/$(PARTITION)/abstract
ABSTRACT = $(ABSTRACT_DIR)/$(PARTITION).lef $(ABSTRACT_DIR)/$(PARTITION)_slow.lib $(ABSTRACT_DIR)/$(PARTITION)_fast.lib

FLOORPLAN_HOOKS = flow/common.mk flow/make_tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl

.PHONY: all synth floorplan place abstract timing check ci clean \
	$(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) timing-$(level) check-$(level))
all: place

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
abstract: $(ABSTRACT)
timing: $(foreach level,$(LEVELS),timing-$(level))
check: $(foreach level,$(LEVELS),check-$(level))

# Continuous integration: both levels through placement, held to the floorplan and scan targets
ci: check

# Stages of one level
define level_rules
synth-$(1): $(call synth_dir,$(1))/$(1).v
floorplan-$(1): $(call results_dir,$(1))/2_floorplan.odb
place-$(1): $(call results_dir,$(1))/3_place.odb

# Synthesize, then keep the netlist and the constraints for layout
$(call synth_dir,$(1))/$(1).v: $$(RTL_$(1)) $$(SDC_$(1)) tools/synth.tcl flow/$(1)/config.mk
	@echo "== synthesis of $(1)"
	mkdir -p $$(dir $$@)
	DESIGN_NAME=$(1) \
	SYNTH_DIR=$$(abspath $$(dir $$@)) \
	NUM_CORES=8 \
	RTL_FILES="$$(RTL_$(1))" \
	SYNTH_SDC=$$(abspath $$(SDC_$(1))) \
	SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" \
	SYNTH_DONT_USE="$$(DONT_USE)" \
	SYNTH_LIBS="$$(SLOW_CELLS) $$(foreach sram,$$(call srams,$(1)),$$(SRAM_DIR)/lib/$$(sram)_slow_1p08V_125C.lib)" \
	TECH_LEF=$$(TECH_LEF) SC_LEF=$$(SC_LEF) \
	SYNTH_MACRO_LEFS="$$(foreach sram,$$(call srams,$(1)),$$(SRAM_DIR)/lef/$$(sram).lef)" \
	$$(SYNTHESIS) 2>&1 | tee $$(dir $$@)synth.log; test $$$${PIPESTATUS[0]} -eq 0
	cp $$@ $$(BUILD)/$(1)/synth.v

# Layout of one level in the flow's own folders
LAYOUT_$(1) = $$(LAYOUT) DESIGN_CONFIG=$$(abspath flow/$(1)/config.mk) \
	WORK_HOME=$$(abspath $$(BUILD)/$(1)) \
	SYNTH_DIR=$$(abspath $$(call synth_dir,$(1))) \
	RTL_FILES="$$(abspath $$(RTL_$(1)))" \
	ABSTRACT_DIR=$$(abspath $$(ABSTRACT_DIR)) \
	-o $$(abspath $$(call results_dir,$(1)))/1_2_yosys.v \
	-o $$(abspath $$(call results_dir,$(1)))/1_2_yosys.sdc

# Floorplan from a fresh copy of the netlist
$(call results_dir,$(1))/2_floorplan.odb: $(call synth_dir,$(1))/$(1).v flow/$(1)/config.mk \
		$$(FLOORPLAN_HOOKS) $$(wildcard flow/$(1)/*.tcl)
	@echo "== floorplan of $(1)"
	rm -rf $$(addprefix $$(BUILD)/$(1)/,logs objects reports results)
	mkdir -p $$(dir $$@)
	cp $(call synth_dir,$(1))/$(1).v $$(dir $$@)1_2_yosys.v
	cp $(call synth_dir,$(1))/$(1).sdc $$(dir $$@)1_2_yosys.sdc
	$$(LAYOUT_$(1)) floorplan

# Placement, up to a legal placement
$(call results_dir,$(1))/3_place.odb: $(call results_dir,$(1))/2_floorplan.odb
	@echo "== placement of $(1)"
	$$(LAYOUT_$(1)) clean_place
	$$(LAYOUT_$(1)) place
	EXPORT_DB=$$(abspath $$@) EXPORT_DEF=$$(abspath $$(BUILD)/$(1)/placed.def) \
		$$(LAYOUT_TOOL) -exit -no_init flow/export_def.tcl

# Hold the placed design and the flow settings to the floorplan and scan targets
check-$(1): $(call results_dir,$(1))/3_place.odb
	LEVEL=$(1) CHECK_DB=$$(abspath $$<) $$(LAYOUT_TOOL) -exit -no_init tests/check_floorplan.tcl

# Placed timing at the slow corner alone
timing-$(1): $(call results_dir,$(1))/3_place.odb
	$$(LAYOUT_$(1)) run RUN_SCRIPT=$$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=timing_slow CORNERS=slow
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The top floorplan needs the partition's abstract
$(call results_dir,$(TOP))/2_floorplan.odb: $(ABSTRACT)

# Partition abstract: LEF and placed-stage timing views, each corner in a run of its own
$(ABSTRACT) &: $(call results_dir,$(PARTITION))/3_place.odb flow/abstract.tcl
	@echo "== abstract of $(PARTITION)"
	mkdir -p $(ABSTRACT_DIR)
	$(LAYOUT_$(PARTITION)) run RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow
	$(LAYOUT_$(PARTITION)) run RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast
	test -s $(ABSTRACT_DIR)/$(PARTITION).lef
	test -s $(ABSTRACT_DIR)/$(PARTITION)_slow.lib
	test -s $(ABSTRACT_DIR)/$(PARTITION)_fast.lib

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
