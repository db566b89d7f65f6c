# Hand-off views of both levels

# Output folder: one folder per level and the manifest. Logs and scratch files of the sessions go
# to a folder beside it, so that the hand-off holds the views alone.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR).work

# Threads of each session
HANDOFF_THREADS ?= 4

# Run whose routed builds are handed off, as the manifest names it
HANDOFF_RUN ?= unnamed

# Corners, modes and levels
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_LEVELS = $(PARTITION) $(TOP)

# Constraints of each mode, by level, as sign-off reads them
HANDOFF_CONSTRAINTS ?= constraints

# Committed copies of the abstracts and timing views, which sign-off holds to the hand-off
COMMITTED_VIEWS_DIR = views

# GDS of the top that is handed off, with its fill
HANDOFF_TOP_GDS = $(BUILD)/$(TOP)/filled.gds

# Sign-off's parasitics of each corner
signoff_corner_slow = slow_1p08V_125C
signoff_corner_typ = typ_1p20V_25C
signoff_corner_fast = fast_1p32V_m40C
signoff_spef = $(BUILD)/signoff/$(1)/parasitics/$(signoff_corner_$(2)).spef

# Files of one level
# A timing view of mode func keeps the name that the committed views have, and one of another mode
# takes the mode into its name.
handoff_lib_name = $(1)_$(if $(filter-out func,$(2)),$(2)_)$(3)
handoff_mode_libs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(call handoff_lib_name,$(1),$(2),$(corner)).lib)
handoff_libs = $(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_libs,$(1),$(mode)))
handoff_views = $(HANDOFF_DIR)/$(1)/$(1).lef $(call handoff_libs,$(1))
handoff_netlists = $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))
handoff_files = $(HANDOFF_DIR)/$(1)/$(1).gds $(call handoff_views,$(1)) $(call handoff_netlists,$(1)) \
	$(call handoff_spefs,$(1)) $(call handoff_sdcs,$(1))
handoff_readbacks = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_WORK)/readback/$(1)_$(mode)_$(corner).log))

# A session of the flow on one level's final database, with its logs and scratch files in the work folder
handoff_session = $(LAYOUT_$(1)) run NUM_CORES=$(HANDOFF_THREADS) \
	LOG_DIR=$(abspath $(HANDOFF_WORK)/$(1)) OBJECTS_DIR=$(abspath $(HANDOFF_WORK)/$(1)) \
	REPORTS_DIR=$(abspath $(HANDOFF_WORK)/$(1))

# Put a first line that names the generator in place of the tool's own
# A LEF takes a '#' comment and Liberty a '/* */' one. Commas in the line are written $(comma).
comma := ,
handoff_header = sed -i -e "1i $(2)" -e '1{/^\(\#.*\|\/\*.*\*\/\s*\)$$/d}' $(1)

.PHONY: handoff handoff-views handoff-readback handoff-copies
handoff: $(HANDOFF_DIR)/MANIFEST.txt
handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))
handoff-readback: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_readbacks,$(level)))

# Put the header of a timing view on each of one level's views of the modes given
# The header names the mode of a view that is not of mode func.
handoff_lib_headers = for mode in $(2); do for corner in $(HANDOFF_CORNERS); do \
	  name=$(1)_$$corner; of=; \
	  if [ $$mode != func ]; then name=$(1)_$${mode}_$$corner; of="of mode $$mode "; fi; \
	  $(call handoff_header,$(HANDOFF_DIR)/$(1)/$$name.lib,/* $(1) timing model $${of}at the $$corner corner$(comma) written by flow/views.tcl through $(3) */) || exit 1; \
	done; done

# Top abstract and timing views, each mode and corner in a session of its own and from constraints
# without driving cells, as the partition's views are written
$(call handoff_views,$(TOP)) &: $(BUILD)/$(TOP)/final.def $(TOP_VIEWS) flow/views.tcl \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CONSTRAINTS)/$(TOP)/$(mode).sdc)
	@echo "== hand-off views of $(TOP)"
	rm -f $(call handoff_views,$(TOP))
	mkdir -p $(HANDOFF_DIR)/$(TOP) $(HANDOFF_WORK)/$(TOP)
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  start=$$SECONDS; \
	  $(call handoff_session,$(TOP)) RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$${mode}_$$corner \
	    CORNERS=$$corner VIEWS_MODE=$$mode SDC_FILE=$(abspath $(HANDOFF_CONSTRAINTS)/$(TOP))/$$mode.sdc \
	    VIEWS_DIR=$(abspath $(HANDOFF_DIR)/$(TOP)) SDC_NO_DRIVERS=1 || exit 1; \
	  echo "== views of $(TOP) in mode $$mode at the $$corner corner: $$((SECONDS - start)) s"; \
	done; done
	for view in $(call handoff_views,$(TOP)); do test -s $$view || { echo "missing view: $$view"; exit 1; }; done
	$(call handoff_header,$(HANDOFF_DIR)/$(TOP)/$(TOP).lef,# $(TOP) abstract$(comma) written by flow/views.tcl through make handoff-views from the routed top)
	$(call handoff_lib_headers,$(TOP),$(HANDOFF_MODES),make handoff-views from the routed top)

# Partition abstract and timing views of mode func, as the top was built with them
$(HANDOFF_DIR)/$(PARTITION)/$(PARTITION).lef: $(VIEWS_DIR)/$(PARTITION).lef
	mkdir -p $(dir $@)
	cp $< $@
	$(call handoff_header,$@,# $(PARTITION) abstract$(comma) written by flow/views.tcl through make views from the routed partition)
$(call handoff_mode_libs,$(PARTITION),func): $(HANDOFF_DIR)/$(PARTITION)/$(PARTITION)_%.lib: $(VIEWS_DIR)/$(PARTITION)_%.lib
	mkdir -p $(dir $@)
	cp $< $@
	$(call handoff_header,$@,/* $(PARTITION) timing model at the $* corner$(comma) written by flow/views.tcl through make views from the routed partition */)

# Partition timing views of mode shift, written here as the top's are
$(call handoff_mode_libs,$(PARTITION),shift) &: $(BUILD)/$(PARTITION)/final.def flow/views.tcl \
		$(HANDOFF_CONSTRAINTS)/$(PARTITION)/shift.sdc
	@echo "== hand-off views of $(PARTITION) in mode shift"
	rm -f $(call handoff_mode_libs,$(PARTITION),shift)
	mkdir -p $(HANDOFF_DIR)/$(PARTITION) $(HANDOFF_WORK)/$(PARTITION)
	for corner in $(HANDOFF_CORNERS); do \
	  start=$$SECONDS; \
	  $(call handoff_session,$(PARTITION)) RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_shift_$$corner \
	    CORNERS=$$corner VIEWS_MODE=shift SDC_FILE=$(abspath $(HANDOFF_CONSTRAINTS)/$(PARTITION))/shift.sdc \
	    VIEWS_DIR=$(abspath $(HANDOFF_DIR)/$(PARTITION)) SDC_NO_DRIVERS=1 || exit 1; \
	  echo "== views of $(PARTITION) in mode shift at the $$corner corner: $$((SECONDS - start)) s"; \
	done
	for view in $(call handoff_mode_libs,$(PARTITION),shift); do test -s $$view || { echo "missing view: $$view"; exit 1; }; done
	$(call handoff_lib_headers,$(PARTITION),shift,make handoff-views from the routed partition)

# GDS of each level: the partition's as the top merged it, and the top's with every placement of
# the partition checked against it
$(HANDOFF_DIR)/$(PARTITION)/$(PARTITION).gds: $(VIEWS_DIR)/$(PARTITION).gds
	mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF_DIR)/$(TOP)/$(TOP).gds: $(HANDOFF_TOP_GDS) $(BUILD)/$(TOP)/final.def $(VIEWS_DIR)/$(PARTITION).gds \
		tests/check_gds_blocks.py
	@echo "== GDS of $(TOP)"
	mkdir -p $(dir $@)
	cp $(HANDOFF_TOP_GDS) $@.part
	klayout -zz -r tests/check_gds_blocks.py -rd gds=$@.part -rd def_file=$(BUILD)/$(TOP)/final.def \
	  -rd design_name=$(TOP) -rd block=$(PARTITION) -rd block_gds=$(VIEWS_DIR)/$(PARTITION).gds
	mv $@.part $@

# Sign-off's parasitics of each corner
define handoff_spef_rule
$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef: $(call signoff_spef,$(1),$(2))
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_spef_rule,$(level),$(corner)))))

# Netlists and constraints of one level, each mode and corner in a session of its own
# The netlists are written once, in the session of mode func at the slow corner.
define handoff_level_rules
$(call handoff_netlists,$(1)) $(call handoff_sdcs,$(1)) &: $(BUILD)/$(1)/final.def \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CONSTRAINTS)/$(1)/$(mode).sdc) $(call handoff_spefs,$(1)) \
		flow/handoff.tcl $(if $(filter $(1),$(TOP)),$(TOP_VIEWS))
	@echo "== hand-off netlists and constraints of $(1)"
	rm -f $(call handoff_netlists,$(1)) $(call handoff_sdcs,$(1))
	mkdir -p $(HANDOFF_WORK)/$(1)
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  start=$$$$SECONDS; \
	  $$(call handoff_session,$(1)) RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=handoff_$$$${mode}_$$$$corner \
	    CORNERS=$$$$corner HANDOFF_LEVEL_DIR=$(abspath $(HANDOFF_DIR)/$(1)) HANDOFF_MODE=$$$$mode \
	    HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(1))/$(1)_$$$$corner.spef \
	    HANDOFF_SDC=$(abspath $(HANDOFF_CONSTRAINTS)/$(1))/$$$$mode.sdc \
	    $$$$([ $$$$mode = func ] && [ $$$$corner = slow ] && echo HANDOFF_NETLISTS=1) || exit 1; \
	  echo "== netlists and constraints of $(1) in mode $$$$mode at the $$$$corner corner: $$$$((SECONDS - start)) s"; \
	done; done
	for file in $(call handoff_netlists,$(1)) $(call handoff_sdcs,$(1)); do \
	  test -s $$$$file || { echo "missing file: $$$$file"; exit 1; }; \
	done
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))

# Read each timing model back against its own ports, the abstract, the netlist and its mode's constraints
define handoff_readback_rule
$(HANDOFF_WORK)/readback/$(1)_$(2)_%.log: $(HANDOFF_DIR)/$(1)/$(call handoff_lib_name,$(1),$(2),%).lib \
		$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_CONSTRAINTS)/$(1)/$(2).sdc \
		tests/liberty_readback.tcl
	@echo "== read-back of $(1) in mode $(2) at the $$* corner"
	mkdir -p $$(dir $$@)
	READBACK_CELL=$(1) READBACK_MODE=$(2) READBACK_CORNER=$$* READBACK_LIB=$$< \
	READBACK_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef READBACK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	READBACK_SDC=$(HANDOFF_CONSTRAINTS)/$(1)/$(2).sdc READBACK_WORK=$$(dir $$@)$(1)_$(2)_$$* \
	  $$(LAYOUT_TOOL) -exit -no_init -threads $(HANDOFF_THREADS) tests/liberty_readback.tcl 2>&1 | tee $$@.part; \
	  test $$$${PIPESTATUS[0]} -eq 0
	mv $$@.part $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(eval $(call handoff_readback_rule,$(level),$(mode)))))

# Arrival of scan_en at every scan flop and clock gate, flat across both levels, from the hand-off's
# netlists, parasitics and constraints of mode shift: the slow corner for setup, the fast one for hold
HANDOFF_SCAN_ENABLE_CORNERS = slow fast
handoff_scan_enable = $(foreach corner,$(HANDOFF_SCAN_ENABLE_CORNERS),$(HANDOFF_WORK)/scan_enable_$(corner).txt)
handoff_capture_period = $(shell sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' \
	$(HANDOFF_CONSTRAINTS)/$(TOP)/func.sdc)
.PHONY: handoff-scan-enable
handoff-scan-enable: $(handoff_scan_enable)
$(HANDOFF_WORK)/scan_enable_%.txt: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).v \
		$(HANDOFF_DIR)/$(level)/$(level)_%.spef) $(HANDOFF_DIR)/$(TOP)/$(TOP)_shift_%.sdc \
		$(HANDOFF_CONSTRAINTS)/$(TOP)/func.sdc flow/scan_enable_arrival.tcl
	@echo "== scan_en arrival at the $* corner"
	mkdir -p $(dir $@)
	SCAN_ENABLE_CORNER=$* SCAN_ENABLE_LIBS="$(flat_libs_$*)" SCAN_ENABLE_TOP=$(TOP) \
	SCAN_ENABLE_TOP_NETLIST=$(HANDOFF_DIR)/$(TOP)/$(TOP).v SCAN_ENABLE_TOP_SPEF=$(HANDOFF_DIR)/$(TOP)/$(TOP)_$*.spef \
	SCAN_ENABLE_PARTITION_NETLIST=$(HANDOFF_DIR)/$(PARTITION)/$(PARTITION).v \
	SCAN_ENABLE_PARTITION_SPEF=$(HANDOFF_DIR)/$(PARTITION)/$(PARTITION)_$*.spef \
	SCAN_ENABLE_PARTITIONS="$(FLAT_PARTITIONS)" SCAN_ENABLE_SDC=$(HANDOFF_DIR)/$(TOP)/$(TOP)_shift_$*.sdc \
	SCAN_ENABLE_CAPTURE_PERIOD=$(handoff_capture_period) SCAN_ENABLE_REPORT=$@.part \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(HANDOFF_THREADS) flow/scan_enable_arrival.tcl 2>&1 \
	  | tee $(HANDOFF_WORK)/scan_enable_$*.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.part $@

# Manifest: each file with its size, checksum and origin, a file or a script of the flow
handoff_origins = \
	$(1)/$(1).gds=$(if $(filter $(1),$(TOP)),$(HANDOFF_TOP_GDS),$(VIEWS_DIR)/$(1).gds) \
	$(1)/$(1).lef=$(if $(filter $(1),$(TOP)),flow/views.tcl,$(VIEWS_DIR)/$(1).lef) \
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(1)/$(1)_$(corner).lib=$(if $(filter $(1),$(TOP)),flow/views.tcl:$(corner),$(VIEWS_DIR)/$(1)_$(corner).lib)) \
	$(foreach mode,$(filter-out func,$(HANDOFF_MODES)),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(1)/$(call handoff_lib_name,$(1),$(mode),$(corner)).lib=flow/views.tcl:$(mode):$(corner))) \
	$(1)/$(1).v=flow/handoff.tcl $(1)/$(1).pg.v=flow/handoff.tcl \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).spef=$(call signoff_spef,$(1),$(corner))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(1)/$(1)_$(mode)_$(corner).sdc=flow/handoff.tcl:$(HANDOFF_CONSTRAINTS)/$(1)/$(mode).sdc:$(corner)))
$(HANDOFF_DIR)/MANIFEST.txt: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)) \
		$(call handoff_readbacks,$(level))) $(handoff_scan_enable) flow/manifest.py
	@echo "== hand-off manifest"
	python3 flow/manifest.py $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" --output $@ \
	  $(foreach level,$(HANDOFF_LEVELS),--signoff $(level)=$(BUILD)/signoff/$(level)/report.json \
	    $(addprefix --source ,$(call handoff_origins,$(level))))

# Copy the abstracts and timing views into the committed folders
handoff-copies: handoff-views
	for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(COMMITTED_VIEWS_DIR)/$$level; \
	  cp $(HANDOFF_DIR)/$$level/$$level.lef $(HANDOFF_DIR)/$$level/$${level}_*.lib $(COMMITTED_VIEWS_DIR)/$$level/; \
	done
