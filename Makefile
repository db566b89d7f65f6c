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
ABSTRACT = $(ABSTRACT_DIR)/$(PARTITION).lef $(addprefix $(ABSTRACT_DIR)/$(PARTITION),_slow.lib _typ.lib _fast.lib) \
	$(addprefix $(ABSTRACT_DIR)/$(PARTITION),_slow_insertion.txt _typ_insertion.txt _fast_insertion.txt)

# Hand-off views of the routed partition, which the top is built with
VIEWS_DIR = $(BUILD)/$(PARTITION)/views
VIEWS = $(addprefix $(VIEWS_DIR)/$(PARTITION),.lef .gds _slow.lib _typ.lib _fast.lib) \
	$(addprefix $(VIEWS_DIR)/$(PARTITION),_slow_insertion.txt _typ_insertion.txt _fast_insertion.txt)

# The top takes the partition's routed views. Early work may point it at the placed abstract instead
# (PARTITION_VIEWS=abstract), which has no GDS, so the top then ends at its final DEF.
PARTITION_VIEWS ?= views
ifeq ($(PARTITION_VIEWS),abstract)
TOP_VIEWS_DIR = $(ABSTRACT_DIR)
TOP_VIEWS = $(ABSTRACT)
else
TOP_VIEWS_DIR = $(VIEWS_DIR)
TOP_VIEWS = $(VIEWS)
endif
views_dir_amp_model = $(ABSTRACT_DIR)
views_dir_mimetite = $(TOP_VIEWS_DIR)

# Fill by level: the partition leaves TopMetal2 to the top's grid, so that its four placements are alike
FILL_LAYERS_amp_model = Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_LAYERS_mimetite = $(FILL_LAYERS_amp_model) TopMetal2

# Fill stage: query the final database (argument 1) in the layout tool, then draw the fill into a
# copy of the GDS in folder 2, with the layers of level 3
fill_gds = mkdir -p $(2)/fill && \
	FILL_DB=$(1) FILL_PLAN=$(2)/fill/plan.txt $(LAYOUT_TOOL) -exit -no_init flow/fill_query.tcl && \
	klayout -zz -r flow/fill.py -rd gds_in=$(2)/final.gds -rd plan=$(2)/fill/plan.txt \
	  -rd gds_out=$(2)/fill/filled.gds -rd rects_out=$(2)/fill/fill_rects.txt -rd report=$(2)/fill/fill.txt \
	  -rd layers="$(FILL_LAYERS_$(3))" && \
	mv $(2)/fill/filled.gds $(2)/filled.gds

# Pictures are drawn by OpenROAD, which reads the DEF
PICTURE_TOOL = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# GDS of the cells, and of the hardened blocks that each level places
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
GDS_ALLOW_EMPTY = $(shell sed -n 's/^export GDS_ALLOW_EMPTY = //p' $(PLATFORM_DIR)/config.mk)
gds_blocks_amp_model =
gds_blocks_mimetite = $(TOP_VIEWS_DIR)/$(PARTITION).gds

# Views of the hardened blocks that each level's layout reads, the GDS apart
layout_views_amp_model =
layout_views_mimetite = $(filter-out %.gds,$(TOP_VIEWS))

# Scan chain stitching after global placement; an empty SCAN_STITCH leaves the chains open
SCAN_STITCH ?= $(wildcard flow/scan_stitch.tcl)

# Hooks that each stage reads
FLOORPLAN_HOOKS = flow/make_tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl
PLACE_HOOKS = $(SCAN_STITCH) flow/global_place_hooks.tcl flow/spare_cells.tcl
CTS_HOOKS = flow/post_cts.tcl flow/sram_clocks.tcl $(wildcard flow/$(1)/clock_trunk.tcl flow/$(1)/clock_balance.tcl)
GLOBAL_ROUTE_HOOKS = flow/fastroute.tcl flow/global_route_check.tcl $(wildcard flow/$(1)/antenna_cells.tcl)
DETAILED_ROUTE_HOOKS = flow/fill_cells.tcl tools/routed_repair.tcl flow/extraction_resistances.tcl

# Settings that synthesis takes besides its sources
synth_settings = NUM_CORES=8 SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_LIBS="$(SLOW_CELLS) $(foreach sram,$(call srams,$(1)),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)" \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
	SYNTH_MACRO_LEFS="$(foreach sram,$(call srams,$(1)),$(SRAM_DIR)/lef/$(sram).lef)"

# Settings that every flow stage reads
# The stamps hold the flow's command line without the make program and the checkout's path, so that
# neither of them redoes the layout.
flow_settings = flow/common.mk flow/$(1)/config.mk tools/flow.mk
flow_command = $(subst $(CURDIR)/,,$(filter-out $(MAKE),$(LAYOUT_$(1))))

# Content stamps
# Each stage depends on a stamp that lists the checksums of its input files and the settings passed
# with them. A stamp keeps its date until that list changes, so that a new date on a source (as in a
# fresh checkout) redoes nothing, and a missing stamp counts as changed. The stamps are also checked
# under make -n and -q ('+'), but then into a folder of their own, so that a dry run leaves the real
# ones as they were.
dry_run := $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))
stamp = $(BUILD)/$(1)/stamps/$(if $(dry_run),dry_run/)$(2).sum
recorded_stamp = $(subst /dry_run/,/,$@)

# Inputs that a dry run finds not yet written are left out, so that they count as changed
hash_inputs = md5sum $(filter-out FORCE,$^)$(if $(dry_run), 2>/dev/null || true)
write_stamp = mkdir -p $(@D) && { $(hash_inputs) && printf '%s\n' '$(1)'; } > $@.new && \
	if cmp -s $@.new $(recorded_stamp); then touch -r $(recorded_stamp) $@.new; fi && mv $@.new $@

.PHONY: FORCE
FORCE:

.PHONY: signoff check-layout lms-latency four-state scan-shift flat-timing
.PHONY: all synth floorplan place cts grt route final gds fill abstract views pictures timing check ci clean \
	$(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) cts-$(level) grt-$(level) congestion-$(level) \
	  route-$(level) final-$(level) gds-$(level) fill-$(level) picture-$(level) timing-$(level) routed-timing-$(level) \
	  check-$(level))
all: gds views pictures

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
cts: $(foreach level,$(LEVELS),cts-$(level))
grt: $(foreach level,$(LEVELS),grt-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
final: $(foreach level,$(LEVELS),final-$(level))
gds: $(foreach level,$(LEVELS),gds-$(level))
fill: $(foreach level,$(LEVELS),fill-$(level))
pictures: $(foreach level,$(LEVELS),picture-$(level))
abstract: $(ABSTRACT)
views: $(VIEWS)
timing: $(foreach level,$(LEVELS),timing-$(level))
check: $(foreach level,$(LEVELS),check-$(level))

# Continuous integration: both levels through placement, the top on the partition's placed abstract,
# held to the floorplan and scan targets. It builds in a folder of its own, so that it leaves the
# routed levels alone.
CI_BUILD = $(BUILD)/ci
CI_STEPS = function-amp_model function-mimetite ring-crossing lms-latency four-state \
	check scan-shift equivalence-amp_model early-amp_model early-mimetite
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== ci: $$step"; \
	  if $(MAKE) --no-print-directory BUILD=$(CI_BUILD) PARTITION_VIEWS=abstract $$step; then \
	    passed=$$((passed + 1)); echo "== ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "== ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The top's sign-off reads the partition's views of this build
views_option = $(if $(filter $(1),$(TOP)),-D views=$(TOP_VIEWS_DIR))

# Function checks of sign-off: the bench, coverage and mutants of one level
SIGNOFF_JOBS ?= 8
function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/$*.function

# Constraints and taps of one placed level
early-%: $(BUILD)/%/placed.def
	signoff run signoff/$*.toml --early $< $(call views_option,$*) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/$*.early

# Whole sign-off of one level from the routed build; SIGNOFF_FLAGS may add --release
SIGNOFF_FLAGS ?=
signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(call views_option,$*) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*

# Record the main figures of the routed levels in runs/signoff.csv, in runs of their own
# A release run compares its figures with the committed record, so record after each layout change
# and commit the file. The top's power takes the partition's from the partition's last whole run, so
# the partition is recorded first, in a whole run, and the top with the checks behind its figures.
RECORD_CHECKS = bench,size,structure,placement,routing,parasitics,corners,slack,power,constrained,exceptions,sdc,clocks,electrical,goals
.PHONY: record
record:
	$(MAKE) signoff-$(PARTITION) SIGNOFF_FLAGS=--record
	$(MAKE) record-$(TOP)
record-%:
	signoff run signoff/$*.toml --record --only $(RECORD_CHECKS) -j $(SIGNOFF_JOBS) $(call views_option,$*) \
	  --out $(BUILD)/signoff/$*

# The project's own simulations
# The ring crossing's stability properties are bound into the benches of both levels here, since
# sign-off's bench may not reach inside the design.
.PHONY: ring-crossing
ring-crossing:
	BUILD=$(BUILD) bash tb/ring_crossing_checks.sh
lms-latency:
	bash tests/run_lms_latency.sh
four-state:
	bash tools/four_state.sh

# Four-state check of the final netlists, with the data inputs at zero when idle. It is not part of
# make signoff, because the top's scan_out[6] stays unknown until the first carrier beat (run X1).
.PHONY: four-state-netlist
four-state-netlist: $(call results_dir,$(PARTITION))/6_final.v $(call results_dir,$(TOP))/6_final.v
	mkdir -p $(BUILD)/four_state
	echo $(abspath $(call results_dir,$(PARTITION))/6_final.v) > $(BUILD)/four_state/$(PARTITION).list
	echo $(abspath $(call results_dir,$(TOP))/6_final.v) > $(BUILD)/four_state/$(TOP).list
	echo $(abspath $(call results_dir,$(PARTITION))/6_final.v) >> $(BUILD)/four_state/$(TOP).list
	status=0; \
	for level in $(PARTITION) $(TOP); do \
	  bash tools/four_state.sh --netlist $(BUILD)/four_state/$$level.list --known-data $$level || status=1; \
	done; \
	exit $$status
scan-shift: $(call results_dir,$(PARTITION))/3_place.odb $(call results_dir,$(TOP))/3_place.odb
	BUILD=$(BUILD) bash tools/scan_shift.sh --work $(BUILD)/scan_shift/$(PARTITION) $(PARTITION)
	BUILD=$(BUILD) bash tools/scan_shift.sh --work $(BUILD)/scan_shift/$(TOP) $(TOP)

# DRC of the filled partition alone with the kit's density rules
# Only the top's grid and fill can meet the TopMetal2 rule there, which is pending for that reason.
# The top's own sign-off runs the density rules over the whole block.
.PHONY: density-amp_model
density-amp_model: $(BUILD)/amp_model/filled.gds
	signoff run signoff/amp_model.density.toml --only drc -j 4 --out $(BUILD)/density/amp_model

# The project's own checks of the routed top: outline, and no top wire over a partition
check-layout: $(BUILD)/$(TOP)/final.def $(TOP_VIEWS)
	CHECK_LAYOUT=$< PARTITION=$(PARTITION) \
	CHECK_LEFS="$(TECH_LEF) $(SC_LEF) $(foreach sram,$(call srams,$(TOP)),$(SRAM_DIR)/lef/$(sram).lef) $(TOP_VIEWS_DIR)/$(PARTITION).lef" \
	$(LAYOUT_TOOL) -exit -no_init tests/check_top_layout.tcl

# Current density of every supply segment, from a whole sign-off run of the level
current-density-%: $(BUILD)/%/final.def
	python3 tests/check_current_density.py --def $< --lef $(TECH_LEF) --lef $(SC_LEF) \
	  $(foreach sram,$(call srams,$*),--lef $(SRAM_DIR)/lef/$(sram).lef) \
	  $(if $(filter $*,$(TOP)),--lef $(TOP_VIEWS_DIR)/$(PARTITION).lef) $(BUILD)/signoff/$*

# Release sign-off: every level from a clean build to its filled GDS and its views, the command with
# the release bars (its figures within 2% of the committed record), then the project's own checks
# (the partition's context among them), flat timing, the hand-off and the run's records. Last come
# the fill's effect on timing and the density of the filled GDS. RELEASE_RUN names the run in the
# records.
RELEASE_RUN ?= unnamed
signoff:
	$(MAKE) gds fill views pictures handoff-views
	$(MAKE) signoff-$(PARTITION) SIGNOFF_FLAGS=--release
	$(MAKE) density-$(PARTITION)
	$(MAKE) signoff-$(TOP) SIGNOFF_FLAGS=--release
	$(MAKE) current-density-$(PARTITION) current-density-$(TOP) check-layout partition-context-check scan-shift lms-latency \
	  four-state flat-timing
	$(MAKE) handoff HANDOFF_RUN=$(RELEASE_RUN)
	$(MAKE) path-records clock-report RUN_NAME=$(RELEASE_RUN)
	$(MAKE) fill-parasitics
	$(MAKE) flat-timing-fill fill-density fill-picture

# Routed timing may take the cut resistances from another script, and names its report
ROUTED_TIMING_RESISTANCES ?= flow/extraction_resistances.tcl
ROUTED_TIMING_NAME ?= routed_timing

# Stages of one level
define level_rules
synth-$(1): $(call synth_dir,$(1))/$(1).v
floorplan-$(1): $(call results_dir,$(1))/2_floorplan.odb
place-$(1): $(call results_dir,$(1))/3_place.odb
cts-$(1): $(call results_dir,$(1))/4_cts.odb
grt-$(1): $(call results_dir,$(1))/5_1_grt.odb
route-$(1): $(call results_dir,$(1))/5_route.odb
final-$(1): $(BUILD)/$(1)/final.def
gds-$(1): $(BUILD)/$(1)/final.gds
picture-$(1): $(BUILD)/$(1)/layout.png

# Stamps of the stages
# A layout stage takes the previous stage's database by date, as that changes nearly every time its
# stage runs. The floorplan holds the netlist and the partition's views by content, and the GDS merge
# the partition's GDS, because synthesis and the partition's layout often write them again unchanged.
# A dry run can't know that content yet, so it stops at the stage that writes it.
$(BUILD)/$(1)/stamps/%.sum: $(call flow_settings,$(1)) FORCE
	+@$$(call write_stamp,$$(call flow_command,$(1)))
$(call stamp,$(1),synthesis): $$(RTL_$(1)) $$(SDC_$(1)) $$(wildcard constraints/$(1)/context.sdc) tools/synth.tcl tools/flow.mk flow/$(1)/config.mk FORCE
	+@$$(call write_stamp,$$(call synth_settings,$(1)))
$(call stamp,$(1),floorplan): $(call synth_dir,$(1))/$(1).v $(call synth_dir,$(1))/$(1).sdc $$(layout_views_$(1)) \
	$$(wildcard constraints/$(1)/context.sdc) \
	$$(FLOORPLAN_HOOKS) $$(filter-out %/antenna_cells.tcl %/clock_trunk.tcl %/clock_balance.tcl,$$(wildcard flow/$(1)/*.tcl))
$(call stamp,$(1),placement): $$(PLACE_HOOKS)
$(call stamp,$(1),clock_tree): $(call CTS_HOOKS,$(1))
$(call stamp,$(1),global_route): $(call GLOBAL_ROUTE_HOOKS,$(1))
$(call stamp,$(1),detailed_route): $$(DETAILED_ROUTE_HOOKS) flow/congestion_map.tcl
$(call stamp,$(1),final): flow/pre_final_report.tcl flow/extraction_resistances.tcl flow/ir_estimate.tcl flow/ir_strap_ends.tcl
$(call stamp,$(1),gds): flow/merge_gds.py $$(gds_blocks_$(1))
$(call stamp,$(1),picture): flow/picture.tcl FORCE
	+@$$(call write_stamp,)
$(call stamp,$(1),fill): flow/fill_query.tcl flow/fill.py FORCE
	+@$$(call write_stamp,$$(FILL_LAYERS_$(1)))

# Synthesize, then keep the netlist and the constraints for layout
$(call synth_dir,$(1))/$(1).v: $(call stamp,$(1),synthesis)
	@echo "== synthesis of $(1)"
	mkdir -p $$(dir $$@)
	DESIGN_NAME=$(1) \
	SYNTH_DIR=$$(abspath $$(dir $$@)) \
	RTL_FILES="$$(RTL_$(1))" \
	SYNTH_SDC=$$(abspath $$(SDC_$(1))) \
	$$(call synth_settings,$(1)) \
	$$(SYNTHESIS) 2>&1 | tee $$(dir $$@)synth.log; test $$$${PIPESTATUS[0]} -eq 0
	cp $$@ $$(BUILD)/$(1)/synth.v
$(call synth_dir,$(1))/$(1).sdc: $(call synth_dir,$(1))/$(1).v

# Layout of one level in the flow's own folders
LAYOUT_$(1) = $$(LAYOUT) DESIGN_CONFIG=$$(abspath flow/$(1)/config.mk) \
	WORK_HOME=$$(abspath $$(BUILD)/$(1)) \
	SYNTH_DIR=$$(abspath $$(call synth_dir,$(1))) \
	RTL_FILES="$$(abspath $$(RTL_$(1)))" \
	ABSTRACT_DIR=$$(abspath $$(views_dir_$(1))) \
	SCAN_STITCH_TCL=$$(abspath $$(SCAN_STITCH)) \
	-o $$(abspath $$(call results_dir,$(1)))/1_2_yosys.v \
	-o $$(abspath $$(call results_dir,$(1)))/1_2_yosys.sdc

# Floorplan from a fresh copy of the netlist
$(call results_dir,$(1))/2_floorplan.odb: $(call stamp,$(1),floorplan)
	@echo "== floorplan of $(1)"
	rm -rf $$(addprefix $$(BUILD)/$(1)/,logs objects reports results)
	mkdir -p $$(dir $$@)
	cp $(call synth_dir,$(1))/$(1).v $$(dir $$@)1_2_yosys.v
	cp $(call synth_dir,$(1))/$(1).sdc $$(dir $$@)1_2_yosys.sdc
	$$(LAYOUT_$(1)) floorplan

# Placement, up to a legal placement
$(call results_dir,$(1))/3_place.odb: $(call results_dir,$(1))/2_floorplan.odb $(call stamp,$(1),placement)
	@echo "== placement of $(1)"
	$$(LAYOUT_$(1)) clean_place
	$$(LAYOUT_$(1)) place
	EXPORT_DB=$$(abspath $$@) EXPORT_DEF=$$(abspath $$(BUILD)/$(1)/placed.def) \
		EXPORT_NETLIST=$$(abspath $$(BUILD)/$(1)/placed.v) \
		$$(LAYOUT_TOOL) -exit -no_init flow/export_def.tcl

# The placed netlist is written with the placed database
$(BUILD)/$(1)/placed.v $(BUILD)/$(1)/placed.def: $(call results_dir,$(1))/3_place.odb

# Clock trees, then timing repair against the constraints read again
$(call results_dir,$(1))/4_cts.odb: $(call results_dir,$(1))/3_place.odb $(call stamp,$(1),clock_tree)
	@echo "== clock trees of $(1)"
	$$(LAYOUT_$(1)) clean_cts
	$$(LAYOUT_$(1)) do-4_1_cts do-4_cts

# Global route, with repair on its parasitics and antenna repair
$(call results_dir,$(1))/5_1_grt.odb: $(call results_dir,$(1))/4_cts.odb $(call stamp,$(1),global_route)
	@echo "== global route of $(1)"
	$$(LAYOUT_$(1)) clean_route
	$$(LAYOUT_$(1)) do-5_1_grt

# Fill cells, then detailed route
$(call results_dir,$(1))/5_2_route.odb: $(call results_dir,$(1))/5_1_grt.odb $(call stamp,$(1),detailed_route)
	@echo "== detailed route of $(1)"
	CONGESTION_DB=$$(abspath $$<) CONGESTION_MAP=$(BUILD)/$(1)/congestion.csv CONGESTION_LIMIT=0 \
	MIN_ROUTING_LAYER=$$$$(sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/$(1)/config.mk) \
	MAX_ROUTING_LAYER=$$$$(sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/$(1)/config.mk) \
	  $$(LAYOUT_TOOL) -exit -no_init flow/congestion_map.tcl
	$$(LAYOUT_$(1)) do-5_2_route

# Routed database
$(call results_dir,$(1))/5_route.odb: $(call results_dir,$(1))/5_2_route.odb $(call stamp,$(1),routed)
	$$(LAYOUT_$(1)) do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist and parasitics
$(call results_dir,$(1))/6_final.odb: $(call results_dir,$(1))/5_route.odb $(call stamp,$(1),final)
	@echo "== final database of $(1)"
	$$(LAYOUT_$(1)) clean_finish
	$$(LAYOUT_$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
$(BUILD)/$(1)/final.def: $(call results_dir,$(1))/6_final.odb
	cp $(call results_dir,$(1))/6_final.def $$@

# GDS, merged from the DEF and the cells' and macros' GDS
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $(call stamp,$(1),gds)
	@echo "== GDS of $(1)"
	$$(LAYOUT_$(1)) do-klayout_tech do-klayout
	klayout -zz -r flow/merge_gds.py \
	  -rd tech_file=$(BUILD)/$(1)/objects/ihp-sg13g2/$(1)/base/klayout.lyt \
	  -rd in_def=$(call results_dir,$(1))/6_final.def -rd design_name=$(1) \
	  -rd libraries="$$(CELL_GDS) $$(foreach sram,$$(call srams,$(1)),$$(SRAM_DIR)/gds/$$(sram).gds)" \
	  -rd blocks="$$(gds_blocks_$(1))" -rd allow_empty='$$(GDS_ALLOW_EMPTY)' -rd out_file=$$@

# Fill of the GDS, with the keep-outs that the final database gives
$(BUILD)/$(1)/filled.gds: $(BUILD)/$(1)/final.gds $(call stamp,$(1),fill)
	@echo "== fill of $(1)"
	$$(call fill_gds,$(call results_dir,$(1))/6_final.odb,$(BUILD)/$(1),$(1))
fill-$(1): $(BUILD)/$(1)/filled.gds

# Layout picture
$(BUILD)/$(1)/layout.png: $(BUILD)/$(1)/final.def $(call stamp,$(1),picture)
	PICTURE_DEF=$$< PICTURE=$$@ \
	PICTURE_LEFS="$$(TECH_LEF) $$(SC_LEF) $$(foreach sram,$$(call srams,$(1)),$$(SRAM_DIR)/lef/$$(sram).lef) \
	  $$(if $$(filter $(1),$$(TOP)),$$(TOP_VIEWS_DIR)/$$(PARTITION).lef)" \
	$$(PICTURE_TOOL) flow/picture.tcl

# Global-route congestion map and picture
$(BUILD)/$(1)/congestion.png: $(call results_dir,$(1))/5_1_grt.odb flow/congestion_map.tcl flow/congestion_picture.py
	CONGESTION_DB=$$< CONGESTION_MAP=$(BUILD)/$(1)/congestion.csv \
	MIN_ROUTING_LAYER=$$$$(sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/$(1)/config.mk) \
	MAX_ROUTING_LAYER=$$$$(sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/$(1)/config.mk) \
	  $$(LAYOUT_TOOL) -exit -no_init flow/congestion_map.tcl
	python3 flow/congestion_picture.py $(BUILD)/$(1)/congestion.csv $$@
congestion-$(1): $(BUILD)/$(1)/congestion.png

# Hold the placed design and the flow settings to the floorplan and scan targets
check-$(1): $(call results_dir,$(1))/3_place.odb
	LEVEL=$(1) CHECK_DB=$$(abspath $$<) $$(LAYOUT_TOOL) -exit -no_init tests/check_floorplan.tcl

# Placed timing at the slow corner alone
timing-$(1): $(call results_dir,$(1))/3_place.odb
	$$(LAYOUT_$(1)) run RUN_SCRIPT=$$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=timing_slow CORNERS=slow

# Routed timing as the final report extracts it, setup at the slow corner and hold at the fast one
routed-timing-$(1): $(call results_dir,$(1))/6_final.odb
	$$(LAYOUT_$(1)) run RUN_SCRIPT=$$(abspath flow/routed_timing.tcl) RUN_LOG_NAME_STEM=$$(ROUTED_TIMING_NAME) \
	  ROUTED_TIMING_RESISTANCES=$$(abspath $$(ROUTED_TIMING_RESISTANCES)) \
	  ROUTED_TIMING_SPEF=$$(abspath $$(BUILD)/$(1)/$$(ROUTED_TIMING_NAME).spef) \
	  ROUTED_TIMING_REPORT=$$(abspath $$(BUILD)/$(1)/$$(ROUTED_TIMING_NAME).txt)
	cat $$(BUILD)/$(1)/$$(ROUTED_TIMING_NAME).txt
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Equivalence of the placed netlists with the RTL
include tools/equivalence.mk
include tools/equivalence_units.mk

# Partition abstract: LEF and placed-stage timing views, each corner in a run of its own
$(call stamp,$(PARTITION),abstract): flow/abstract.tcl flow/clock_insertion.tcl
$(ABSTRACT) &: $(call results_dir,$(PARTITION))/3_place.odb $(call stamp,$(PARTITION),abstract)
	@echo "== abstract of $(PARTITION)"
	mkdir -p $(ABSTRACT_DIR)
	$(LAYOUT_$(PARTITION)) run RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow
	$(LAYOUT_$(PARTITION)) run RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast
	$(LAYOUT_$(PARTITION)) run RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=abstract_typ CORNERS=typ
	test -s $(ABSTRACT_DIR)/$(PARTITION).lef
	test -s $(ABSTRACT_DIR)/$(PARTITION)_slow.lib
	test -s $(ABSTRACT_DIR)/$(PARTITION)_fast.lib
	test -s $(ABSTRACT_DIR)/$(PARTITION)_typ.lib

# Partition hand-off: the routed LEF abstract, its GDS, and a timing view of each corner, each corner
# in a session of its own and from constraints without driving cells
$(call stamp,$(PARTITION),views): flow/views.tcl flow/clock_insertion.tcl
$(VIEWS) &: $(BUILD)/$(PARTITION)/final.def $(BUILD)/$(PARTITION)/filled.gds $(call stamp,$(PARTITION),views)
	@echo "== views of $(PARTITION)"
	rm -f $(VIEWS)
	mkdir -p $(VIEWS_DIR)
	for corner in slow typ fast; do \
	  $(LAYOUT_$(PARTITION)) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(abspath $(VIEWS_DIR)) SDC_NO_DRIVERS=1 VIEWS_INSERTION_TABLE=1 || exit 1; \
	done
	cp $(BUILD)/$(PARTITION)/filled.gds $(VIEWS_DIR)/$(PARTITION).gds
	for view in $(VIEWS); do test -s $$view || { echo "missing view: $$view"; exit 1; }; done


# Flat timing across both levels with sign-off's parasitics, each mode and corner in a session of its own
FLAT_DIR ?= $(BUILD)/flat
FLAT_PARTITIONS = u_amp0 u_amp1 u_amp2 u_amp3
FLAT_MODES = func shift
flat_db_amp_model ?= $(call results_dir,amp_model)/6_final.odb
flat_db_mimetite ?= $(call results_dir,mimetite)/6_final.odb
FLAT_CORNERS ?= slow typ fast

# Parasitics from a sign-off run of each level, or SPEFs already in place in FLAT_DIR/so_LEVEL
FLAT_PARASITICS ?= signoff
flat_srams = $(sort $(call srams,$(TOP)) $(call srams,$(PARTITION)))
flat_libs_slow = $(SLOW_CELLS) $(foreach sram,$(flat_srams),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
flat_libs_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,$(flat_srams),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
flat_libs_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(flat_srams),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
flat_spef_slow = slow_1p08V_125C
flat_spef_typ = typ_1p20V_25C
flat_spef_fast = fast_1p32V_m40C

flat-timing:
	@echo "== flat timing"
	mkdir -p $(FLAT_DIR)
	for level in $(LEVELS); do \
	  FLAT_STEP=netlist FLAT_DIR=$(FLAT_DIR) FLAT_NETLIST=$(FLAT_DIR)/$$level.v \
	    FLAT_DB=$$([ $$level = $(TOP) ] && echo $(flat_db_mimetite) || echo $(flat_db_amp_model)) \
	    $(LAYOUT_TOOL) -exit -no_init flow/flat_timing.tcl || exit 1; \
	  if [ $(FLAT_PARASITICS) = signoff ]; then \
	    signoff run signoff/$$level.toml --only parasitics -j 3 --out $(FLAT_DIR)/so_$$level || exit 1; \
	  fi; \
	done
	failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  libs="$(flat_libs_slow)"; spef=$(flat_spef_slow); \
	  if [ $$corner = typ ]; then libs="$(flat_libs_typ)"; spef=$(flat_spef_typ); fi; \
	  if [ $$corner = fast ]; then libs="$(flat_libs_fast)"; spef=$(flat_spef_fast); fi; \
	  FLAT_STEP=timing FLAT_DIR=$(FLAT_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	  FLAT_TOP=$(TOP) FLAT_PARTITIONS="$(FLAT_PARTITIONS)" \
	  FLAT_TOP_NETLIST=$(FLAT_DIR)/$(TOP).v FLAT_PARTITION_NETLIST=$(FLAT_DIR)/$(PARTITION).v \
	  FLAT_TOP_SPEF=$(FLAT_DIR)/so_$(TOP)/parasitics/$$spef.spef \
	  FLAT_PARTITION_SPEF=$(FLAT_DIR)/so_$(PARTITION)/parasitics/$$spef.spef \
	  FLAT_SDC=constraints/$(TOP)/$$mode.sdc FLAT_PARTITION_SDC=constraints/$(PARTITION)/$$mode.sdc \
	  $(LAYOUT_TOOL) -exit -no_init -threads 8 flow/flat_timing.tcl || failed=$$((failed + 1)); \
	done; done; \
	FLAT_STEP=table FLAT_DIR=$(FLAT_DIR) FLAT_MODES="$(FLAT_MODES)" \
	  $(LAYOUT_TOOL) -exit -no_init flow/flat_timing.tcl || failed=$$((failed + 1)); \
	echo "flat timing: $$failed of $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS)) table) steps failed"; \
	test $$failed -eq 0

# Partition port context: the loads and driving cells that the routed top gives the partition's ports,
# written into its constraints and sign-off entries. The top is read as sign-off extracted it, with the
# partition's view and netlist that it was built with.
.PHONY: partition-context
CONTEXT_RUN ?= $(RELEASE_RUN)
CONTEXT_TOP_DIR ?= $(BUILD)/signoff/$(TOP)
CONTEXT_VIEW ?= $(TOP_VIEWS_DIR)/$(PARTITION)_slow.lib
CONTEXT_PARTITION_NETLIST ?= $(call results_dir,$(PARTITION))/6_final.v
CONTEXT_TABLE ?= $(BUILD)/context/$(PARTITION).csv
CONTEXT_MARGIN_PCT = 10
CONTEXT_SDC_OUT ?= constraints/$(PARTITION)/context.sdc
CONTEXT_TOML_OUT ?= signoff/$(PARTITION).context.toml
partition-context:
	mkdir -p $(dir $(CONTEXT_TABLE))
	CONTEXT_TOP=$(TOP) CONTEXT_PARTITION=$(PARTITION) CONTEXT_INSTANCES="$(FLAT_PARTITIONS)" \
	CONTEXT_LIBS="$(flat_libs_slow)" CONTEXT_VIEW=$(CONTEXT_VIEW) \
	CONTEXT_PARTITION_NETLIST=$(CONTEXT_PARTITION_NETLIST) \
	CONTEXT_NETLIST=$(CONTEXT_TOP_DIR)/layout/final.v CONTEXT_SPEF=$(CONTEXT_TOP_DIR)/parasitics/$(flat_spef_slow).spef \
	CONTEXT_SDC=$(SDC_$(TOP)) CONTEXT_RUN=$(CONTEXT_RUN) CONTEXT_MARGIN_PCT=$(CONTEXT_MARGIN_PCT) \
	CONTEXT_TABLE=$(CONTEXT_TABLE) CONTEXT_PREVIOUS=constraints/$(PARTITION)/context.sdc \
	CONTEXT_SDC_OUT=$(CONTEXT_SDC_OUT) CONTEXT_TOML_OUT=$(CONTEXT_TOML_OUT) \
	  $(LAYOUT_TOOL) -exit -no_init flow/partition_context.tcl

# Check that the committed context covers the routed top: measured again, no entry may get worse
.PHONY: partition-context-check
partition-context-check:
	$(MAKE) --no-print-directory partition-context CONTEXT_SDC_OUT=$(BUILD)/context/context.sdc \
	  CONTEXT_TOML_OUT=$(BUILD)/context/context.toml
	diff <(grep -v '^#' constraints/$(PARTITION)/context.sdc | sed 's/ *;#.*//') <(grep -v '^#' $(BUILD)/context/context.sdc | sed 's/ *;#.*//') && \
	diff <(grep -v '^#' signoff/$(PARTITION).context.toml) <(grep -v '^#' $(BUILD)/context/context.toml) && \
	echo "partition context: the committed context covers the routed top"

# Density of each layer of the filled partition and top, for the hand-off notes
.PHONY: fill-density
fill-density: $(BUILD)/$(PARTITION)/fill/density.txt $(BUILD)/$(TOP)/fill/density.txt
$(BUILD)/%/fill/density.txt: $(BUILD)/%/filled.gds flow/density.py
	klayout -zz -r flow/density.py -rd gds=$< -rd report=$@ -rd blocks="$(filter-out $*,$(PARTITION))"

# Fill in a 60 by 40 um window of the partition, Metal2 and Metal3
.PHONY: fill-picture
fill-picture: $(BUILD)/amp_model/fill.png
$(BUILD)/amp_model/fill.png: $(BUILD)/amp_model/filled.gds flow/fill_picture.py
	klayout -zz -r flow/fill_picture.py -rd gds=$< -rd window="600 400 660 440" -rd layers="10 30" \
	  -rd picture=$@ -rd size=900

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
include tests/records.mk
include flow/handoff.mk
include flow/fill_parasitics.mk

# Area by unit of both levels (make area-units)
include tools/area_units.mk
