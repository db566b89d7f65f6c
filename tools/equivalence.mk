# Equivalence of the placed netlists with the RTL
#
# Include this after the level settings of the Makefile, since it takes BUILD, LEVELS, TOP, PARTITION,
# RTL_<level>, BLACKBOXES_<level>, SLOW_CELLS, SRAM_DIR and srams from there.

EQUIVALENCE = eqcheck
REFERENCE = gatesyn ref
EQUIVALENCE_THREADS = 4
EQUIVALENCE_BUDGET_S = 900

# Netlists that the flow writes from each placed database, scan flops and clock gates included
$(foreach level,$(LEVELS),$(eval EQUIVALENCE_NETLIST_$(level) ?= $(BUILD)/$(level)/placed.v))
$(foreach level,$(LEVELS),$(eval EQUIVALENCE_DIR_$(level) ?= $(BUILD)/$(level)/equivalence))

# Optional folder of synthesis stages or hints, which guide the search; the checker believes nothing in them
$(foreach level,$(LEVELS),$(eval EQUIVALENCE_HINTS_$(level) ?=))

# Libraries at the synthesis corner, with the level's SRAMs
equivalence_libs = $(SLOW_CELLS) $(foreach sram,$(call srams,$(1)),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# Scan is inserted after synthesis, so the check holds scan and test mode off and leaves the chains out.
# The chip's scan outputs are taken off both designs. The top's RTL wires the partitions' scan pins
# itself, so they are compared as they stand.
EQUIVALENCE_CONSTANTS = {scan_en: 0, test_mode: 0}
EQUIVALENCE_NETLIST_OPTIONS = -remove scan_out

# With two clocks the control rule has to be off, so glitches on clocks and resets and the clock domain
# crossings are not checked here. Sign-off's crossing check and the testbenches cover them.
EQUIVALENCE_CLOCKS = "clk", "ring_clk"

.PHONY: equivalence $(foreach level,$(LEVELS),equivalence-$(level))
equivalence: $(foreach level,$(LEVELS),equivalence-$(level))

define equivalence_rules
equivalence-$(1): $$(EQUIVALENCE_NETLIST_$(1)) $$(RTL_$(1)) tools/equivalence.mk tools/equivalence_netlist.tcl
	@echo "== equivalence of $(1)"
	rm -rf $$(EQUIVALENCE_DIR_$(1))
	mkdir -p $$(EQUIVALENCE_DIR_$(1))/inputs

# Write the reference, with the partition as a black box at the top
	$$(REFERENCE) --top $(1) $$(addprefix --lib ,$$(call equivalence_libs,$(1))) \
		$$(addprefix --blackbox ,$$(BLACKBOXES_$(1))) --remove-port scan_out \
		--findings $$(EQUIVALENCE_DIR_$(1))/inputs/findings.txt \
		-o $$(EQUIVALENCE_DIR_$(1))/inputs/reference.v $$(RTL_$(1))

# Copy the netlist without the scan outputs
	tclsh tools/equivalence_netlist.tcl $$(EQUIVALENCE_NETLIST_$(1)) $$(EQUIVALENCE_DIR_$(1))/inputs/netlist.v \
		$(1) $$(call EQUIVALENCE_NETLIST_OPTIONS,$(1))
	$$(if $$(EQUIVALENCE_HINTS_$(1)),cp -r $$(EQUIVALENCE_HINTS_$(1)) $$(EQUIVALENCE_DIR_$(1))/inputs/hints)

# Write the job
# The checker refuses paths through symbolic links, so the libraries are given by their real paths.
	libraries=$$$$(readlink -e $$(call equivalence_libs,$(1))) && \
	libraries=$$$$(printf '"%s", ' $$$$libraries) && \
	printf '%s\n' \
		'input_paths:' \
		'  - ["inputs/reference.v", "inputs/reference.v.boxes"]' \
		'  - ["inputs/netlist.v", "inputs/reference.v.boxes"]' \
		'verilog_design1_top: $(1)' \
		'verilog_design2_top: $(1)' \
		"liberty_files: [$$$${libraries%, }]" \
		'mode: replace' \
		'golden_x: free' \
		'coarse_cells: true' \
		'clock: [$$(EQUIVALENCE_CLOCKS)]' \
		'control_rule: off' \
		'constants: $$(EQUIVALENCE_CONSTANTS)' \
		$$(if $$(EQUIVALENCE_HINTS_$(1)),'hints: ["inputs/hints"]') \
		'threads: $$(EQUIVALENCE_THREADS)' \
		'budget_wall_s: $$(EQUIVALENCE_BUDGET_S)' \
		'report_json: report.json' \
		'log_file: equivalence.log' \
		> $$(EQUIVALENCE_DIR_$(1))/job.yaml

# Run in the real folder, with the inputs one folder below
# Exit 2 is no answer and can hide a real difference, so every exit but 0 fails.
	cd $$$$(readlink -e $$(EQUIVALENCE_DIR_$(1))) && $$(EQUIVALENCE) --config job.yaml || \
		{ status=$$$$?; echo "Equivalence of $(1) failed with exit $$$$status; see $$(EQUIVALENCE_DIR_$(1))/equivalence.log"; exit 1; }
	@echo "== $(1) is equivalent to its RTL"
endef
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))
