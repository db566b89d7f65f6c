# Area by unit of both levels, and trials of the synthesis settings

AREA_DIR ?= $(BUILD)/area
AREA_JOBS ?= 3

# Levels and the design and settings of each
AREA_LEVELS = $(PARTITION) $(TOP)
area_design_$(PARTITION) = $(PARTITION)
area_design_$(TOP) = $(TOP)

# The top counts the partition's own table, times its instances
area_partition_$(PARTITION) =
area_partition_$(TOP) = $(AREA_DIR)/$(PARTITION).csv

.PHONY: area-units
area-units: $(foreach level,$(AREA_LEVELS),$(AREA_DIR)/$(level).csv)

# Each unit is synthesized alone by synth.tcl, with the settings of its level and one thread a run.
# The first NUM_CORES of the settings gives way to the later one.
define area_rules
$(AREA_DIR)/$(1).csv: $$(RTL_$(1)) $$(SDC_$$(area_design_$(1))) $$(wildcard constraints/$$(area_design_$(1))/context.sdc) \
	constraints/units.sdc tools/synth.tcl tools/area_units.py tools/area_units.mk $$(area_partition_$(1))
	@echo "== area by unit of $(1)"
	rm -rf $(AREA_DIR)/$(1)
	mkdir -p $(AREA_DIR)
	$$(call synth_settings,$$(area_design_$(1))) NUM_CORES=1 \
	python3 tools/area_units.py --level $(1) --top $$(area_design_$(1)) --sdc $$(SDC_$$(area_design_$(1))) \
	  --units-sdc constraints/units.sdc --synthesis "$$(SYNTHESIS)" --jobs $(AREA_JOBS) --out $(AREA_DIR) \
	  $$(if $$(area_partition_$(1)),--partition $(AREA_DIR)/$(PARTITION)) $$(RTL_$(1))
endef
$(foreach level,$(AREA_LEVELS),$(eval $(call area_rules,$(level))))

# Trials of the build settings that may save area, on the partition whole and on its array alone
# Each trial gives options of synthesize in place of none (trial_NAME), and may add design rules
# before the link (rules_NAME) or free the registers (register_policy_NAME). Free registers show what
# keeping every register costs, but can't be used, since sign-off pairs the registers by name. The
# manual names no setting that picks the form of a product or a sum: the clock and the library do,
# and the rebuild rule reads back only arithmetic that the RTL writes out in gates.
AREA_TRIAL_UNIT = amp_mac_array
AREA_TRIALS = default effort_high effort_max goal_area goal_area_high tries_high more_forms rebuild_arithmetic \
	free_registers
trial_effort_high = -effort high
trial_effort_max = -effort max
trial_goal_area = -goal area
trial_goal_area_high = -goal area -effort high
trial_tries_high = -effort high -tries 4
trial_more_forms = -more_forms
rules_rebuild_arithmetic = -rebuild {adders products}
register_policy_free_registers = free
AREA_TRIAL_SYNTHESIS = gatesyn $(CURDIR)/tools/synth_trial.tcl

.PHONY: area-trials
area-trials: $(AREA_DIR)/trials.csv
$(AREA_DIR)/trials.csv: $(RTL_$(PARTITION)) $(SDC_$(PARTITION)) constraints/$(PARTITION)/context.sdc constraints/units.sdc \
	tools/synth.tcl tools/synth_trial.tcl tools/area_units.py tools/area_units.mk
	@echo "== synthesis trials"
	rm -rf $(AREA_DIR)/trials
	mkdir -p $(AREA_DIR)
	$(call synth_settings,$(PARTITION)) NUM_CORES=1 \
	python3 tools/area_units.py --level $(PARTITION) --top $(PARTITION) --sdc $(SDC_$(PARTITION)) \
	  --units-sdc constraints/units.sdc --synthesis "$(AREA_TRIAL_SYNTHESIS)" --jobs $(AREA_JOBS) --out $(AREA_DIR) \
	  --trial-unit $(AREA_TRIAL_UNIT) $(foreach trial,$(AREA_TRIALS),--trial '$(trial)=$(trial_$(trial))|$(rules_$(trial))|$(register_policy_$(trial))') $(RTL_$(PARTITION))
