# Run records: worst paths and clock report

# The rules take the Makefile's folders and its flat timing libraries and corners, so this file is
# read after them.

RECORDS_DIR ?= $(BUILD)/records
RECORDS_SIGNOFF ?= $(BUILD)/signoff
RECORDS_THREADS ?= 4
FLAT_DIR ?= $(BUILD)/flat

# Worst setup and hold paths of the sign-off and flat timing reports
PATH_RECORDS ?= $(RECORDS_DIR)/paths.rst
RUN_NAME ?=
.PHONY: path-records clock-report
path-records:
	python3 flow/path_records.py --signoff $(RECORDS_SIGNOFF) --flat $(FLAT_DIR) \
	  $(if $(RUN_NAME),--run $(RUN_NAME)) $(PATH_RECORDS)

# Clock insertion, skew and SRAM clock lead of the routed levels and of flat timing, with sign-off's
# parasitics, at the slow and fast corners
CLOCK_REPORT_DIR ?= $(RECORDS_DIR)/clocks
CLOCK_LEVELS = $(PARTITION) $(TOP) flat
CLOCK_CORNERS = slow fast
clock_db_amp_model ?= $(call results_dir,amp_model)/6_final.odb
clock_db_mimetite ?= $(call results_dir,mimetite)/6_final.odb
clock_sdc_amp_model ?= constraints/amp_model/func.sdc
clock_sdc_mimetite ?= constraints/mimetite/func.sdc
CLOCK_SPEF_PREFIX ?=
clock_spef = $(RECORDS_SIGNOFF)/$(CLOCK_SPEF_PREFIX)$(1)/parasitics/$(flat_spef_$(2)).spef
clock_libs = $(flat_libs_$(2)) $(if $(filter $(1),$(TOP)),$(TOP_VIEWS_DIR)/$(PARTITION)_$(2).lib)
clock_inputs_amp_model = CLOCK_DB=$(clock_db_amp_model) CLOCK_SPEF=$(call clock_spef,amp_model,$(1)) \
	CLOCK_SDC="$(clock_sdc_amp_model)"
clock_inputs_mimetite = CLOCK_DB=$(clock_db_mimetite) CLOCK_SPEF=$(call clock_spef,mimetite,$(1)) \
	CLOCK_SDC="$(clock_sdc_mimetite)" CLOCK_PARTITION=$(PARTITION)
clock_inputs_flat = CLOCK_TOP=$(TOP) CLOCK_PARTITION=$(PARTITION) \
	CLOCK_TOP_NETLIST=$(FLAT_DIR)/$(TOP).v CLOCK_PARTITION_NETLIST=$(FLAT_DIR)/$(PARTITION).v \
	CLOCK_SPEF=$(call clock_spef,mimetite,$(1)) CLOCK_PARTITION_SPEF=$(call clock_spef,amp_model,$(1)) \
	CLOCK_SDC="$(clock_sdc_mimetite)"

clock-report:
	mkdir -p $(CLOCK_REPORT_DIR)
	@failed=0; \
	$(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CLOCK_CORNERS), \
	  echo "== clock report: $(level), $(corner)"; \
	  CLOCK_LEVEL=$(level) CLOCK_CORNER=$(corner) CLOCK_LIBS="$(call clock_libs,$(level),$(corner))" \
	    $(call clock_inputs_$(level),$(corner)) \
	    $(LAYOUT_TOOL) -exit -no_init -threads $(RECORDS_THREADS) tests/clock_report.tcl \
	    2>&1 | tee $(CLOCK_REPORT_DIR)/$(level)_$(corner).log; \
	  test $${PIPESTATUS[0]} -eq 0 || failed=$$((failed + 1));)) \
	echo "clock report: $$failed of $(words $(foreach level,$(CLOCK_LEVELS),$(CLOCK_CORNERS))) sessions failed"; \
	test $$failed -eq 0
