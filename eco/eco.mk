# Release 1.2: the clip flag ECO on the routed top of Release 1.1

ECO = mimetite_clip_flag
ECO_PATCH = eco/clip_flag.patch
ECO_SCRIPT = eco/clip_flag.tcl
ECO_THREADS ?= 8

# The patched sources stand where the ECO's design description names them, whatever BUILD is
ECO_SRC = build/$(ECO)/src
ECO_BUILD = $(BUILD)/$(ECO)
ECO_RESULTS = $(ECO_BUILD)/results/ihp-sg13g2/$(TOP)/base
RTL_$(ECO) := $(call rtl_files,$(ECO))
ECO_START = $(call results_dir,$(TOP))/6_final.odb

.PHONY: eco-sources synth-$(ECO) eco-route final-$(ECO) gds-$(ECO) fill-$(ECO) picture-$(ECO)
eco-sources: $(ECO_SRC)/patched.txt
synth-$(ECO): $(ECO_BUILD)/synth.v
eco-route: $(ECO_RESULTS)/6_1_fill.odb
final-$(ECO): $(ECO_BUILD)/final.def
gds-$(ECO): $(ECO_BUILD)/final.gds
fill-$(ECO): $(ECO_BUILD)/filled.gds
picture-$(ECO): $(ECO_BUILD)/layout.png $(ECO_BUILD)/patch.png

# Copy the frozen sources and apply the patch
$(call stamp,$(ECO),sources): $(ECO_PATCH) $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*.sv)) FORCE
	+@$(call write_stamp,)
$(ECO_SRC)/patched.txt: $(call stamp,$(ECO),sources)
	@echo "== patched sources of $(ECO)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH) | tee $@.new
	mv $@.new $@
$(RTL_$(ECO)): $(ECO_SRC)/patched.txt

# Synthesize the patched RTL as the top was synthesized
$(call stamp,$(ECO),synthesis): $(RTL_$(ECO)) $(SDC_$(TOP)) tools/synth.tcl tools/flow.mk flow/$(TOP)/config.mk FORCE
	+@$(call write_stamp,$(call synth_settings,$(TOP)))
$(ECO_BUILD)/synth.v: $(call stamp,$(ECO),synthesis)
	@echo "== synthesis of $(ECO)"
	mkdir -p $(ECO_BUILD)/synth
	DESIGN_NAME=$(TOP) \
	SYNTH_DIR=$(abspath $(ECO_BUILD)/synth) \
	RTL_FILES="$(RTL_$(ECO))" \
	SYNTH_SDC=$(abspath $(SDC_$(TOP))) \
	$(call synth_settings,$(TOP)) \
	$(SYNTHESIS) 2>&1 | tee $(ECO_BUILD)/synth/synth.log; test $${PIPESTATUS[0]} -eq 0
	cp $(ECO_BUILD)/synth/$(TOP).v $@

# The flow's stages on the patched database, in a work folder of its own
LAYOUT_$(ECO) = $(LAYOUT) DESIGN_CONFIG=$(abspath flow/$(TOP)/config.mk) \
	WORK_HOME=$(abspath $(ECO_BUILD)) \
	SYNTH_DIR=$(abspath $(ECO_BUILD)/synth) \
	ABSTRACT_DIR=$(abspath $(TOP_VIEWS_DIR)) \
	-o $(abspath $(ECO_RESULTS))/1_2_yosys.v \
	-o $(abspath $(ECO_RESULTS))/1_2_yosys.sdc

# Nets of the frozen top that carry the signals the patch taps
.PHONY: eco-taps
eco-taps: $(call results_dir,$(TOP))/6_final.v
	mkdir -p $(BUILD)/records
	python3 eco/find_taps.py --netlist $< --liberty $(SLOW_CELLS) --targets eco/clip_flag_taps.txt \
	  | tee $(BUILD)/records/$(ECO)_taps.txt

# Wire the patch into the spare cells of the routed top and route it
# The routed top of Release 1.1 is copied first as the start that sign-off compares with.
$(call stamp,$(ECO),eco): $(ECO_SCRIPT) flow/fastroute.tcl FORCE
	+@$(call write_stamp,ECO_THREADS=$(ECO_THREADS))
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START) $(BUILD)/$(TOP)/final.def $(call stamp,$(ECO),eco)
	@echo "== clip flag ECO on the routed top"
	rm -rf $(addprefix $(ECO_BUILD)/,logs objects reports results)
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/reports
	cp $(BUILD)/$(TOP)/final.def $(ECO_BUILD)/start.def
	cp $(call results_dir,$(TOP))/6_1_fill.sdc $(call results_dir,$(TOP))/6_final.sdc $(ECO_RESULTS)/
	ECO_START_DB=$(abspath $(ECO_START)) ECO_RESULTS=$(abspath $(ECO_RESULTS)) \
	ECO_REPORT=$(abspath $(ECO_BUILD))/reports/eco.rpt ECO_THREADS=$(ECO_THREADS) ECO_FLOW_DIR=$(abspath flow) \
	MIN_ROUTING_LAYER=$$(sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/$(TOP)/config.mk) \
	MAX_ROUTING_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/$(TOP)/config.mk) \
	  $(LAYOUT_TOOL) -exit -no_init $(ECO_SCRIPT) 2>&1 | tee $(ECO_BUILD)/reports/eco.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Final database, DEF, netlist and parasitics, by the flow's final step, with the frozen constraints
$(call stamp,$(ECO),final): $(call flow_settings,$(TOP)) flow/pre_final_report.tcl flow/extraction_resistances.tcl \
	flow/ir_estimate.tcl flow/ir_strap_ends.tcl FORCE
	+@$(call write_stamp,$(call flow_command,$(ECO)))
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(call stamp,$(ECO),final)
	@echo "== final database of $(ECO)"
	$(LAYOUT_$(ECO)) do-6_report
$(ECO_BUILD)/final.def: $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.def $@

# GDS, merged as the top's
$(call stamp,$(ECO),gds): flow/merge_gds.py $(gds_blocks_$(TOP)) FORCE
	+@$(call write_stamp,)
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(call stamp,$(ECO),gds)
	@echo "== GDS of $(ECO)"
	$(LAYOUT_$(ECO)) do-klayout_tech do-klayout
	klayout -zz -r flow/merge_gds.py \
	  -rd tech_file=$(ECO_BUILD)/objects/ihp-sg13g2/$(TOP)/base/klayout.lyt \
	  -rd in_def=$(ECO_RESULTS)/6_final.def -rd design_name=$(TOP) \
	  -rd libraries="$(CELL_GDS) $(foreach sram,$(call srams,$(TOP)),$(SRAM_DIR)/gds/$(sram).gds)" \
	  -rd blocks="$(gds_blocks_$(TOP))" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$@

# Fill of the patched top, after the patch's wiring, so that no fill shape comes near it
$(call stamp,$(ECO),fill): flow/fill_query.tcl flow/fill.py FORCE
	+@$(call write_stamp,$(FILL_LAYERS_$(TOP)))
$(ECO_BUILD)/filled.gds: $(ECO_BUILD)/final.gds $(call stamp,$(ECO),fill)
	@echo "== fill of $(ECO)"
	$(call fill_gds,$(ECO_RESULTS)/6_final.odb,$(ECO_BUILD),$(TOP))

# Layout picture, and one of the patch, whose selection needs the viewer's own session
ECO_PICTURE_LEFS = $(TECH_LEF) $(SC_LEF) $(foreach sram,$(call srams,$(TOP)),$(SRAM_DIR)/lef/$(sram).lef) \
	$(TOP_VIEWS_DIR)/$(PARTITION).lef
$(ECO_BUILD)/layout.png: $(ECO_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_LEFS="$(ECO_PICTURE_LEFS)" $(PICTURE_TOOL) flow/picture.tcl
$(ECO_BUILD)/patch.png: $(ECO_BUILD)/final.def eco/clip_flag_picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_LEFS="$(ECO_PICTURE_LEFS)" $(PICTURE_TOOL:-exit=-gui -exit) eco/clip_flag_picture.tcl

# The project's own checks of the patched top
# The chains are those of the frozen top, since the patch puts no flop on a chain.
.PHONY: check-layout-$(ECO) current-density-$(ECO) scan-shift-$(ECO) four-state-$(ECO) eco-checks
eco-checks: check-layout-$(ECO) current-density-$(ECO) scan-shift-$(ECO) four-state-$(ECO)
check-layout-$(ECO): $(ECO_BUILD)/final.def $(TOP_VIEWS)
	CHECK_LAYOUT=$< PARTITION=$(PARTITION) \
	CHECK_LEFS="$(TECH_LEF) $(SC_LEF) $(foreach sram,$(call srams,$(TOP)),$(SRAM_DIR)/lef/$(sram).lef) $(TOP_VIEWS_DIR)/$(PARTITION).lef" \
	$(LAYOUT_TOOL) -exit -no_init tests/check_top_layout.tcl
current-density-$(ECO): $(ECO_BUILD)/final.def
	python3 tests/check_current_density.py --def $< --lef $(TECH_LEF) --lef $(SC_LEF) \
	  $(foreach sram,$(call srams,$(TOP)),--lef $(SRAM_DIR)/lef/$(sram).lef) \
	  --lef $(TOP_VIEWS_DIR)/$(PARTITION).lef $(BUILD)/signoff/$(ECO)
scan-shift-$(ECO): $(ECO_RESULTS)/6_final.odb $(call results_dir,$(PARTITION))/6_final.odb
	BUILD=$(BUILD) bash tools/scan_shift.sh --work $(BUILD)/scan_shift/$(ECO) $(TOP) \
	  $(ECO_RESULTS)/6_final.odb $(BUILD)/$(TOP)/reports/ihp-sg13g2/$(TOP)/base/scan_chains.rpt \
	  $(call results_dir,$(PARTITION))/6_final.odb $(BUILD)/$(PARTITION)/reports/ihp-sg13g2/$(PARTITION)/base/scan_chains.rpt
four-state-$(ECO): $(ECO_SRC)/patched.txt
	bash tools/four_state.sh --design designs/$(ECO).json $(TOP)

# Worst setup and hold paths through the patch and elsewhere, in each mode at the slow and fast
# corners, with the parasitics and the constraints (derates and port budgets included) of the last
# sign-off run, and the same paths of the frozen top from its own run
ECO_PATHS_DIR = $(BUILD)/records/$(ECO)_paths
eco_paths_session = PATHS_MODE=$(2) PATHS_CORNER=$(3) PATHS_PATCH=$(if $(filter $(1),$(ECO)),1,0) \
	PATHS_DB=$(if $(filter $(1),$(ECO)),$(ECO_RESULTS),$(call results_dir,$(TOP)))/6_final.odb \
	PATHS_LIBS="$(flat_libs_$(3)) $(TOP_VIEWS_DIR)/$(PARTITION)_$(3).lib" \
	PATHS_SPEF=$(BUILD)/signoff/$(1)/parasitics/$(flat_spef_$(3)).spef \
	PATHS_SDC=$(BUILD)/signoff/$(1)/timing/$(2)/$(flat_spef_$(3))/effective.sdc \
	PATHS_REPORT=$(ECO_PATHS_DIR)/$(1)_$(2)_$(3).txt \
	  $(LAYOUT_TOOL) -exit -no_init -threads 4 eco/clip_flag_paths.tcl > $(ECO_PATHS_DIR)/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(ECO_PATHS_DIR)/$(1)_$(2)_$(3).log; exit 1; }; \
	cat $(ECO_PATHS_DIR)/$(1)_$(2)_$(3).txt;
.PHONY: eco-paths
eco-paths:
	mkdir -p $(ECO_PATHS_DIR)
	$(foreach level,$(TOP) $(ECO),$(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast, \
	  $(call eco_paths_session,$(level),$(mode),$(corner)))))

# Hand-off of Release 1.2: the partition as before and the patched top, in a folder of its own
ECO_HANDOFF_DIR = $(BUILD)/handoff_$(ECO)
eco_handoff = $(MAKE) --no-print-directory HANDOFF_TOP_FROM=$(ECO) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	HANDOFF_TOP_GDS=$(ECO_BUILD)/filled.gds
.PHONY: handoff-eco handoff-views-eco handoff-copies-eco
handoff-eco:
	$(eco_handoff) handoff
handoff-views-eco:
	$(eco_handoff) handoff-views
handoff-copies-eco: handoff-views-eco
	mkdir -p $(COMMITTED_VIEWS_DIR)/$(ECO)
	cp $(ECO_HANDOFF_DIR)/$(TOP)/$(TOP).lef $(ECO_HANDOFF_DIR)/$(TOP)/$(TOP)_*.lib $(COMMITTED_VIEWS_DIR)/$(ECO)/

# Flat timing across the patched top and the partition
ECO_FLAT_DIR = $(BUILD)/flat_$(ECO)
.PHONY: flat-timing-eco
flat-timing-eco: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO_FLAT_DIR) flat_db_mimetite=$(ECO_RESULTS)/6_final.odb \
	  FLAT_TOP_CONFIG=$(ECO)

# Flat timing across the patched top and the partition with the fill's parasitics, which make
# fill-parasitics extracts at the slow and fast corners
FILL_FLAT_DIR = $(BUILD)/flat_fill
.PHONY: flat-timing-fill
flat-timing-fill:
	for level in $(PARTITION) $(TOP); do \
	  source=$$([ $$level = $(TOP) ] && echo $(ECO) || echo $$level); \
	  mkdir -p $(FILL_FLAT_DIR)/so_$$level/parasitics; \
	  for corner in slow fast; do \
	    spef=$(FILL_PARASITICS_DIR)/$$source/fill/$$corner.spef; \
	    test -s $$spef || { echo "missing $$spef"; exit 1; }; \
	    name=$$([ $$corner = slow ] && echo $(flat_spef_slow) || echo $(flat_spef_fast)); \
	    ln -sfn $(abspath $(FILL_PARASITICS_DIR))/$$source/fill/$$corner.spef $(FILL_FLAT_DIR)/so_$$level/parasitics/$$name.spef; \
	  done; \
	done
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FILL_FLAT_DIR) flat_db_mimetite=$(ECO_RESULTS)/6_final.odb \
	  FLAT_TOP_CONFIG=$(ECO) FLAT_PARASITICS=given FLAT_CORNERS="slow fast"

# Path and clock records of the patched top, from its sign-off run beside the partition's
ECO_RECORDS_DIR = $(BUILD)/records/$(ECO)
.PHONY: records-eco
records-eco:
	mkdir -p $(ECO_RECORDS_DIR)/signoff
	ln -sfn $(abspath $(BUILD)/signoff/$(PARTITION)) $(ECO_RECORDS_DIR)/signoff/$(PARTITION)
	ln -sfn $(abspath $(BUILD)/signoff/$(ECO)) $(ECO_RECORDS_DIR)/signoff/$(TOP)
	$(MAKE) --no-print-directory path-records clock-report RUN_NAME=$(RELEASE_RUN) \
	  RECORDS_DIR=$(ECO_RECORDS_DIR) RECORDS_SIGNOFF=$(ECO_RECORDS_DIR)/signoff FLAT_DIR=$(ECO_FLAT_DIR) \
	  clock_db_mimetite=$(ECO_RESULTS)/6_final.odb

# Release sign-off of the ECO, after the levels of Release 1.1
.PHONY: eco-signoff
eco-signoff:
	$(MAKE) gds-$(ECO) fill-$(ECO) synth-$(ECO) picture-$(ECO) handoff-views-eco
	$(MAKE) signoff-$(ECO) SIGNOFF_FLAGS=--release
	$(MAKE) eco-checks eco-paths flat-timing-eco
	$(MAKE) handoff-eco HANDOFF_RUN=$(RELEASE_RUN)
	$(MAKE) records-eco
