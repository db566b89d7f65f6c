# Timing with metal fill

# Each level is extracted with and without the rectangles of its fill stage, and timed in every mode at
# the slow and fast corners with the effective constraints of their last sign-off run. The fill is tied to
# ground, so the figures are a bound: floating fill adds less capacitance.
FILL_PARASITICS_DIR = $(BUILD)/fill_parasitics
FILL_SIGNOFF_DIR ?= $(BUILD)/signoff
FILL_LEVELS = $(PARTITION) $(TOP)
FILL_CORNERS = slow fast
FILL_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Corners whose slack with fill must not be negative: timing holds at the slow corner, and hold also
# at the fast one
FILL_SETUP_CORNERS = slow
FILL_HOLD_CORNERS = slow fast

# Extraction runs in OpenROAD on the DEF, as sign-off's does. The layout tool's own extraction gave
# 3.9% more wire capacitance than sign-off's on the partition, and 71 ps less setup slack.
FILL_THREADS ?= 3
FILL_EXTRACTOR = openroad -no_init -no_splash -threads $(FILL_THREADS) -exit

# Capacitance of each corner against the nominal extraction, as in sign-off's SPEF headers
FILL_CAPACITANCE_SCALES = slow 1.12 fast 0.88

# Inputs of each level
fill_rects = $(BUILD)/$(1)/fill/fill_rects.txt
fill_def = $(BUILD)/$(1)/final.def
fill_db = $(call results_dir,$(1))/6_final.odb
fill_lefs = $(TECH_LEF) $(SC_LEF) $(foreach sram,$(call srams,$(1)),$(SRAM_DIR)/lef/$(sram).lef) \
	$(if $(filter $(1),$(TOP)),$(TOP_VIEWS_DIR)/$(PARTITION).lef)
fill_libs = $(flat_libs_$(2)) $(if $(filter $(1),$(TOP)),$(TOP_VIEWS_DIR)/$(PARTITION)_$(2).lib)
fill_partitions = $(if $(filter $(1),$(TOP)),$(FLAT_PARTITIONS))

# One timing session: level, variant, mode and corner
fill_timing_session = FILL_STEP=timing FILL_DIR=$(FILL_PARASITICS_DIR)/$(1) FILL_VARIANT=$(2) FILL_MODE=$(3) \
	FILL_CORNER=$(4) FILL_LIBS="$(call fill_libs,$(1),$(4))" FILL_DB=$(call fill_db,$(1)) \
	FILL_SPEF=$(FILL_PARASITICS_DIR)/$(1)/$(2)/$(4).spef \
	FILL_SDC=$(FILL_SIGNOFF_DIR)/$(1)/timing/$(3)/$(flat_spef_$(4))/effective.sdc \
	FILL_PARTITIONS="$(call fill_partitions,$(1))" \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(FILL_THREADS) flow/fill_parasitics.tcl \
	  > $(FILL_PARASITICS_DIR)/$(1)/logs/$(2)_$(3)_$(4).log 2>&1 \
	  || { tail -20 $(FILL_PARASITICS_DIR)/$(1)/logs/$(2)_$(3)_$(4).log; exit 1; }; \
	tail -1 $(FILL_PARASITICS_DIR)/$(1)/logs/$(2)_$(3)_$(4).log;

.PHONY: fill-parasitics $(addprefix fill-parasitics-,$(FILL_LEVELS))
fill-parasitics: $(addprefix fill-parasitics-,$(FILL_LEVELS))

# Each level's routed DEF and database are only tested for, so that no layout stage is started from
# here.
define fill_parasitics_rules
fill-parasitics-$(1): $(call fill_rects,$(1))
	@echo "== fill parasitics of $(1)"
	test -s $(call fill_def,$(1)) && test -s $(call fill_db,$(1))
	mkdir -p $(FILL_PARASITICS_DIR)/$(1)/logs
	@echo "== extraction with and without fill"
	FILL_STEP=extract FILL_DIR=$(FILL_PARASITICS_DIR)/$(1) FILL_DEF=$(call fill_def,$(1)) \
	FILL_LEFS="$(call fill_lefs,$(1))" TECH_LEF=$(TECH_LEF) FILL_RULES=$(FILL_RULES) \
	FILL_RECTS=$(call fill_rects,$(1)) FILL_CAPACITANCE_SCALES="$(FILL_CAPACITANCE_SCALES)" \
	  /usr/bin/time -f "Extraction took %e s" $(FILL_EXTRACTOR) flow/fill_parasitics.tcl \
	  > $(FILL_PARASITICS_DIR)/$(1)/logs/extract.log 2>&1 \
	  || { tail -20 $(FILL_PARASITICS_DIR)/$(1)/logs/extract.log; exit 1; }
	grep -h '^Fill read\|^Fill added\|^Extracted\|^Extraction took' $(FILL_PARASITICS_DIR)/$(1)/logs/extract.log
	@echo "== timing sessions"
	$(foreach variant,no_fill fill,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FILL_CORNERS), \
	  $(call fill_timing_session,$(1),$(variant),$(mode),$(corner)))))
	@echo "== comparison"
	python3 flow/fill_parasitics.py --work $(FILL_PARASITICS_DIR)/$(1) --level $(1) \
	  --modes "$(FLAT_MODES)" --corners "$(FILL_CORNERS)" --signoff $(FILL_SIGNOFF_DIR)/$(1)/report.json \
	  --signoff-corners "$(foreach corner,$(FILL_CORNERS),$(corner)=$(flat_spef_$(corner)))" \
	  --partitions "$(call fill_partitions,$(1))" --setup-corners "$(FILL_SETUP_CORNERS)" \
	  --hold-corners "$(FILL_HOLD_CORNERS)" --output $(FILL_PARASITICS_DIR)/$(1)/comparison.txt
endef
$(foreach level,$(FILL_LEVELS),$(eval $(call fill_parasitics_rules,$(level))))

# Flat timing across both levels with the fill's parasitics, which make fill-parasitics extracts at
# the slow and fast corners, then the clock report's flat sessions on them, which hold the offset
# between the levels' clocks within its tolerance with fill too
FILL_FLAT_DIR = $(BUILD)/flat_fill
.PHONY: flat-timing-fill
flat-timing-fill:
	for level in $(LEVELS); do \
	  mkdir -p $(FILL_FLAT_DIR)/so_$$level/parasitics; \
	  for corner in $(FILL_CORNERS); do \
	    spef=$(FILL_PARASITICS_DIR)/$$level/fill/$$corner.spef; \
	    test -s $$spef || { echo "missing $$spef"; exit 1; }; \
	    name=$$([ $$corner = slow ] && echo $(flat_spef_slow) || echo $(flat_spef_fast)); \
	    ln -sfn $(abspath $(FILL_PARASITICS_DIR))/$$level/fill/$$corner.spef $(FILL_FLAT_DIR)/so_$$level/parasitics/$$name.spef; \
	  done; \
	done
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FILL_FLAT_DIR) FLAT_PARASITICS=given FLAT_CORNERS="$(FILL_CORNERS)"
	$(MAKE) --no-print-directory clock-report CLOCK_LEVELS=flat CLOCK_CORNERS="$(FILL_CORNERS)" FLAT_DIR=$(FILL_FLAT_DIR) \
	  RECORDS_SIGNOFF=$(FILL_FLAT_DIR) CLOCK_SPEF_PREFIX=so_ CLOCK_REPORT_DIR=$(RECORDS_DIR)/clocks_fill
