# Equivalence of the multiplier units with their RTL, unit by unit
#
# Include this after equivalence.mk, since it takes the level settings of the Makefile and the commands
# and libraries of the level proofs from there.
#
# Each unit is proved in two ways. Its RTL alone is synthesized with the team's script and proved against
# the RTL. Then each placement of the unit is cut out of the level's placed and final netlists at the nets
# of its ports (equivalence_cut.tcl) and proved against the RTL too. A unit whose inputs have no net in a
# flat netlist cannot be cut, and is proved alone only.

EQUIVALENCE_UNITS_DIR ?= $(BUILD)/equivalence_units
EQUIVALENCE_UNITS_BUDGET_S ?= 600
EQUIVALENCE_UNITS_THREADS ?= 4

# Units and the RTL module of each
EQUIVALENCE_UNITS = drive_scaling basis_generator lms_updater mac_array fading_multiplier
unit_module_drive_scaling = amp_drive_scaling
unit_module_basis_generator = amp_basis_generator
unit_module_lms_updater = amp_lms_updater
unit_module_mac_array = amp_mac_array
unit_module_fading_multiplier = fading_multiplier
unit_level_drive_scaling = $(PARTITION)
unit_level_basis_generator = $(PARTITION)
unit_level_lms_updater = $(PARTITION)
unit_level_mac_array = $(PARTITION)
unit_level_fading_multiplier = $(TOP)

# Sources of each unit: the package, the clock gate wrapper, and the unit's own file
unit_rtl = rtl/common/mimetite_pkg.sv rtl/common/clock_gate.sv $(filter %/$(unit_module_$(1)).sv,$(RTL_$(unit_level_$(1))))

# Placements of each unit that are cut out of the flat netlists
# The array's coefficient registers load from the updater's combinational write port, which has no net
# in a flat netlist, so the array is proved alone only.
unit_instances_drive_scaling = u_drive_scaling
unit_instances_basis_generator = u_basis_generator
unit_instances_lms_updater = u_lms_updater
unit_instances_mac_array =
unit_instances_fading_multiplier = $(foreach lane,0 1 2 3 4 5,$(foreach part,i q,u_lane$(lane).u_multiply_$(part)))

# Flat netlists of each level, and the register record of its synthesis
# They are read as they stand and are no prerequisites, so that no proof starts a layout run.
EQUIVALENCE_UNITS_NETLISTS = placed final
$(foreach level,$(LEVELS),$(eval EQUIVALENCE_UNITS_NETLIST_$(level)_placed ?= $(BUILD)/$(level)/placed.v))
$(foreach level,$(LEVELS),$(eval EQUIVALENCE_UNITS_NETLIST_$(level)_final ?= $(call results_dir,$(level))/6_final.v))
$(foreach level,$(LEVELS),$(eval EQUIVALENCE_UNITS_REGISTERS_$(level) ?= $(call synth_dir,$(level))/registers.tsv))

# Port nets of each placement, as the flat netlist names them
# The clock and the reset are the roots of the trees at the unit's flip-flops. The updater's step_valid
# is the AND of two registers of the reference buffer, so it is taken at the pin that the updater reads.
# The updater's outputs are combinational and have no net of their own, so they are taken off the cut
# and its registers are shown at outputs of their own instead.
unit_cut_clock = -port clk=root:CLK -port reset_n=root:RESET_B
unit_ports_drive_scaling = $(unit_cut_clock) \
	-port drive_gain=u_register_block.drive_gain -port sample=u_slot_scheduler.stage_sample \
	-port sample_slot_a=u_slot_scheduler.stage_slot_a -port sample_slot_b=u_slot_scheduler.stage_slot_b \
	-port scaled=$(1).scaled -port scaled_slot_a=$(1).scaled_slot_a -port scaled_slot_b=$(1).scaled_slot_b
unit_ports_basis_generator = $(unit_cut_clock) \
	-port sample=u_drive_scaling.scaled \
	-port sample_slot_a=u_drive_scaling.scaled_slot_a -port sample_slot_b=u_drive_scaling.scaled_slot_b \
	-port basis=$(1).basis -port 'basis_slot_a=$(1).slot_a_stages[2]' -port 'basis_slot_b=$(1).slot_b_stages[2]' \
	-observe 'magnitude_2[12:0]' -observe 'magnitude_4[13:0]'
unit_ports_lms_updater = $(unit_cut_clock) -port scan_en=scan_en \
	-port mu_shift=u_register_block.mu_shift -port error=u_reference_buffer.error \
	-port snapshot=u_reference_buffer.snapshot -port step_valid=at:D:$(1).sweep_valid \
	$(foreach port,lms_enable ring_write ring_write_data coefficient_read_data capture_window sweep_start \
	  coefficient_index coefficient_write coefficient_write_data,-port $(port)=-) \
	-observe 'phase[2:0]' -observe 'product_i[24:8]' -observe 'product_q[24:8]' \
	-observe 'delta_i[15:0]' -observe 'delta_q[15:0]' -observe delta_valid
unit_lane = $(firstword $(subst ., ,$(1)))
unit_ports_fading_multiplier = $(unit_cut_clock) \
	-port 'component=$(unit_lane).captured[$(if $(filter %_i,$(1)),23:12,11:0)]' \
	-port clear=$(unit_lane).unwritten_captured -port gain=$(unit_lane).gain -port faded=$(1).faded \
	-observe 'high_product_held[19:0]' -observe 'low_product_top[11:0]'

# Scan pins of the flip-flops and clock gates
EQUIVALENCE_UNITS_SCAN_ENABLE = SCE
EQUIVALENCE_UNITS_SCAN_DATA = SCD

# Proofs: UNIT-alone, and UNIT-NETLIST-INSTANCE for each cut
unit_proofs = $(1)-alone $(foreach netlist,$(EQUIVALENCE_UNITS_NETLISTS),$(foreach instance,$(unit_instances_$(1)),$(1)-$(netlist)-$(instance)))
EQUIVALENCE_UNIT_PROOFS = $(foreach unit,$(EQUIVALENCE_UNITS),$(call unit_proofs,$(unit)))

# Job file of one proof: folder, unit, top module and constants
# The checker refuses paths through symbolic links, so the libraries are given by their real paths.
define unit_job
	libraries=$$$$(readlink -e $(call equivalence_libs,$(unit_level_$(2)))) && \
	libraries=$$$$(printf '"%s", ' $$$$libraries) && \
	printf '%s\n' \
		'input_paths:' \
		'  - ["inputs/reference.v", "inputs/reference.v.boxes"]' \
		'  - ["inputs/netlist.v", "inputs/reference.v.boxes"]' \
		'verilog_design1_top: $(3)' \
		'verilog_design2_top: $(3)' \
		"liberty_files: [$$$${libraries%, }]" \
		'mode: replace' \
		'golden_x: free' \
		'coarse_cells: true' \
		'clock: ["clk"]' \
		$(if $(4),'constants: $(4)') \
		'threads: $(EQUIVALENCE_UNITS_THREADS)' \
		'budget_wall_s: $(EQUIVALENCE_UNITS_BUDGET_S)' \
		'report_json: report.json' \
		'log_file: equivalence.log' \
		> $(1)/job.yaml
endef

# Run the checker in the real folder, with the inputs one folder below
# Exit 2 is no answer and can hide a real difference, so every exit but 0 fails.
define unit_check
	cd $$$$(readlink -e $(1)) && $(EQUIVALENCE) --config job.yaml > checker.out 2>&1; \
	status=$$$$?; grep -h "Verdict" $(1)/checker.out; \
	if [ $$$$status -ne 0 ]; then echo "Equivalence of $(2) failed with exit $$$$status; see $(1)/equivalence.log"; exit 1; fi
endef

.PHONY: equivalence-units $(addprefix equivalence-unit-,$(EQUIVALENCE_UNIT_PROOFS))

# Every proof, then the table; one failure fails the whole
equivalence-units:
	@mkdir -p $(EQUIVALENCE_UNITS_DIR); passed=0; failed=0; \
	for proof in $(EQUIVALENCE_UNIT_PROOFS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-unit-$$proof; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "== equivalence of $$proof FAILED"; \
	  fi; \
	done; \
	tclsh tools/equivalence_table.tcl $(EQUIVALENCE_UNITS_DIR) $(EQUIVALENCE_UNIT_PROOFS) \
	  | tee $(EQUIVALENCE_UNITS_DIR)/table.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The unit alone: synthesis with the team's script and the level's clock, then the proof
define unit_alone_rules
equivalence-unit-$(1)-alone: $$(call unit_rtl,$(1)) tools/synth.tcl tools/equivalence_units.mk
	@echo "== equivalence of $(1), synthesized alone"
	rm -rf $$(EQUIVALENCE_UNITS_DIR)/$(1)/alone
	mkdir -p $$(EQUIVALENCE_UNITS_DIR)/$(1)/alone/inputs
	sed -n '/^create_clock -name clk /p; /^set_clock_uncertainty /p' constraints/$$(unit_level_$(1))/func.sdc \
		> $$(EQUIVALENCE_UNITS_DIR)/$(1)/alone/clock.sdc
	DESIGN_NAME=$$(unit_module_$(1)) \
	SYNTH_DIR=$$(abspath $$(EQUIVALENCE_UNITS_DIR)/$(1)/alone/synth) \
	NUM_CORES=$$(EQUIVALENCE_UNITS_THREADS) \
	RTL_FILES="$$(call unit_rtl,$(1))" \
	SYNTH_SDC=$$(abspath $$(EQUIVALENCE_UNITS_DIR)/$(1)/alone/clock.sdc) \
	SYNTH_BLACKBOXES= \
	SYNTH_DONT_USE="$$(DONT_USE)" \
	SYNTH_LIBS="$$(SLOW_CELLS)" \
	TECH_LEF=$$(TECH_LEF) SC_LEF=$$(SC_LEF) SYNTH_MACRO_LEFS= \
	$$(SYNTHESIS) > $$(EQUIVALENCE_UNITS_DIR)/$(1)/alone/synth.log 2>&1 || \
		{ tail -n 20 $$(EQUIVALENCE_UNITS_DIR)/$(1)/alone/synth.log; exit 1; }
	cp $$(EQUIVALENCE_UNITS_DIR)/$(1)/alone/synth/$$(unit_module_$(1)).v $$(EQUIVALENCE_UNITS_DIR)/$(1)/alone/inputs/netlist.v

# Write the reference of the unit
	$$(REFERENCE) --top $$(unit_module_$(1)) $$(addprefix --lib ,$$(SLOW_CELLS)) \
		--findings $$(EQUIVALENCE_UNITS_DIR)/$(1)/alone/inputs/findings.txt \
		-o $$(EQUIVALENCE_UNITS_DIR)/$(1)/alone/inputs/reference.v $$(call unit_rtl,$(1))
	$(call unit_job,$$(EQUIVALENCE_UNITS_DIR)/$(1)/alone,$(1),$$(unit_module_$(1)))
	$(call unit_check,$$(EQUIVALENCE_UNITS_DIR)/$(1)/alone,$(1) alone)
	@echo "== $(1), synthesized alone, is equivalent to its RTL"
endef
$(foreach unit,$(EQUIVALENCE_UNITS),$(eval $(call unit_alone_rules,$(unit))))

# One placement cut out of one flat netlist: the unit's reference gives the ports, the cut and its
# wrapper follow, then the reference of the wrapper and the proof
define unit_cut_rules
equivalence-unit-$(1)-$(2)-$(3): $$(call unit_rtl,$(1)) tools/equivalence_cut.tcl tools/equivalence_units.mk
	@echo "== equivalence of $(3) in the $(2) netlist of $$(unit_level_$(1))"
	test -s $$(EQUIVALENCE_UNITS_NETLIST_$$(unit_level_$(1))_$(2))
	rm -rf $$(EQUIVALENCE_UNITS_DIR)/$(1)/$(2)/$(3)
	mkdir -p $$(EQUIVALENCE_UNITS_DIR)/$(1)/$(2)/$(3)/inputs $$(EQUIVALENCE_UNITS_DIR)/$(1)/$(2)/$(3)/cut
	$$(REFERENCE) --top $$(unit_module_$(1)) $$(addprefix --lib ,$$(SLOW_CELLS)) \
		-o $$(EQUIVALENCE_UNITS_DIR)/$(1)/$(2)/$(3)/cut/unit.v $$(call unit_rtl,$(1))
	tclsh tools/equivalence_cut.tcl -netlist $$(EQUIVALENCE_UNITS_NETLIST_$$(unit_level_$(1))_$(2)) \
		-top $$(unit_level_$(1)) -instance $(3) -module $$(unit_module_$(1)) \
		-reference $$(EQUIVALENCE_UNITS_DIR)/$(1)/$(2)/$(3)/cut/unit.v \
		$$(addprefix -lib ,$$(call equivalence_libs,$$(unit_level_$(1)))) \
		-registers $$(EQUIVALENCE_UNITS_REGISTERS_$$(unit_level_$(1))) \
		$$(call unit_ports_$(1),$(3)) \
		-scan_enable $$(EQUIVALENCE_UNITS_SCAN_ENABLE) -scan_data $$(EQUIVALENCE_UNITS_SCAN_DATA) \
		-output $$(EQUIVALENCE_UNITS_DIR)/$(1)/$(2)/$(3)/inputs/netlist.v \
		-wrapper $$(EQUIVALENCE_UNITS_DIR)/$(1)/$(2)/$(3)/cut/wrapper.sv \
		| tee $$(EQUIVALENCE_UNITS_DIR)/$(1)/$(2)/$(3)/cut/cut.log; test $$$${PIPESTATUS[0]} -eq 0

# Write the reference of the unit in its wrapper
	$$(REFERENCE) --top $$(unit_module_$(1))_cut $$(addprefix --lib ,$$(SLOW_CELLS)) \
		--findings $$(EQUIVALENCE_UNITS_DIR)/$(1)/$(2)/$(3)/inputs/findings.txt \
		-o $$(EQUIVALENCE_UNITS_DIR)/$(1)/$(2)/$(3)/inputs/reference.v \
		$$(call unit_rtl,$(1)) $$(EQUIVALENCE_UNITS_DIR)/$(1)/$(2)/$(3)/cut/wrapper.sv

# Scan is cut apart, so the check holds the scan enable off
	$(call unit_job,$$(EQUIVALENCE_UNITS_DIR)/$(1)/$(2)/$(3),$(1),$$(unit_module_$(1))_cut,{scan_en: 0})
	$(call unit_check,$$(EQUIVALENCE_UNITS_DIR)/$(1)/$(2)/$(3),$(3) in the $(2) netlist)
	@echo "== $(3) in the $(2) netlist of $$(unit_level_$(1)) is equivalent to its RTL"
endef
$(foreach unit,$(EQUIVALENCE_UNITS),$(foreach netlist,$(EQUIVALENCE_UNITS_NETLISTS),\
  $(foreach instance,$(unit_instances_$(unit)),$(eval $(call unit_cut_rules,$(unit),$(netlist),$(instance))))))
