.DEFAULT_GOAL := ci
LANES ?= 2
SIGNOFF_JOBS ?= 4

include tools/tools.mk
-include flow/flow.mk
-include flow/eco.mk
-include flow/handoff.mk
-include flow/capture.mk
-include flow/ir.mk
-include flow/paths.mk
-include flow/test_pins.mk
-include flow/skew.mk
-include flow/drc.mk

.PHONY: synth equiv equiv-routed own-checks early bench function model-test scan-proof scan-proof-selftest signoff ci FORCE
.DELETE_ON_ERROR:

# SYNTHESIS
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/kinneret_eft.v
# The constraints of the three sign-off modes; capture is timed on the routed block only.
SYNTH_CONSTRAINTS = constraints/common.sdc constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc
SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv) $(SYNTH_CONSTRAINTS)) $(synthesis_inputs)
SYNTH_HASH := $(shell (echo LANES=$(LANES) $(synthesis_version); sha256sum $(SYNTH_INPUTS)) | sha256sum | cut -c1-16)

synth: $(SYNTH_NETLIST)

# The stamp changes only when the inputs' content does, so a fresh checkout does not resynthesize
# a netlist that is already built from the same files.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@echo $(SYNTH_HASH) | cmp -s - $@ || echo $(SYNTH_HASH) > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(call synthesize,$(SYNTH_DIR))

# EQUIVALENCE
equiv: $(SYNTH_NETLIST)
	$(call check_equivalence,$(SYNTH_DIR))

# The routed netlist against the RTL, with the scan chains stitched and scan_en held low.
equiv-routed: final
	@test "$(LANES)" = 2 || { echo "equiv-routed: the reference is written at LANES = 2"; exit 1; }
	$(call check_routed_equivalence,build/equiv-routed,$(FINAL_NETLIST_V),$(SYNTH_DIR))

# LAYOUT
# The layout starts from the synthesized netlist, so a change of the RTL reaches it.
flow-inputs: $(SYNTH_NETLIST)

# SIGN-OFF
# A pending row turns a listed miss into SIGNOFF OPEN, which exits 0; anything else fails.
early: place
	signoff run -j $(SIGNOFF_JOBS) signoff/kinneret_eft.toml --early $(FLOW_BUILD)/placed.def --out build/signoff-early

bench:
	signoff run -j $(SIGNOFF_JOBS) signoff/kinneret_eft.toml --only lock,design,bench --out build/signoff-bench

function:
	signoff run -j $(SIGNOFF_JOBS) signoff/kinneret_eft.toml --only lock,design,bench,coverage,mutants --out build/signoff-function

# OWN CHECKS
# What the sign-off command does not measure, each with a bad case that must fail.
OWN_CHECKS = check-clocks figures shift-ir chain-flush mbist-netlist reset-four-state capture-timing handoff-check test-pin-settle spare-reach
OWN_SELFTESTS = $(addsuffix -selftest,$(OWN_CHECKS)) eco-selftest
# Read from the full sign-off run's reports once it has passed.
REPORT_CHECKS = worst-paths ir-maps

own-checks: $(LAYOUT)
	$(MAKE) -k $(OWN_CHECKS) $(OWN_SELFTESTS)

# Full sign-off of the layout, then its own checks and the checks that read its reports.
SIGNOFF_FLAGS ?=

signoff: final power-sources chain-order spare-table
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/kinneret_eft.toml --out build/signoff-full
	$(MAKE) own-checks
	$(MAKE) -k $(REPORT_CHECKS) $(addsuffix -selftest,$(REPORT_CHECKS))

# A release is the full sign-off with the release bars, under which an open item fails and the
# figures must lie within 2% of runs/signoff.csv. A run that writes the record is one of its own
# (make signoff SIGNOFF_FLAGS=--record).
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# SCAN DATA PIN PROOF
# The shift constraints disable the scan flops' D checks. The proof reads every flavour and corner of
# the kit's sequential Liberty, and its bad case gives one cell a next state that reads D in shift.
SEQUENTIAL_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_*.lib))

scan-proof:
	@test -n "$(SEQUENTIAL_LIBERTY)" || { echo "scan-proof: no sequential Liberty found"; exit 1; }
	python3 scripts/scan_data_pin.py $(SEQUENTIAL_LIBERTY)

scan-proof-selftest:
	@mkdir -p build/scan-proof
	sed '0,/next_state : "(!D \* !SE) + (!D \* !SI) + (SE \* !SI)"/s//next_state : "(!D * !SE) + (!D * !SI) + (SE * !D)"/' \
	  $(firstword $(SEQUENTIAL_LIBERTY)) > build/scan-proof/bad.lib
	@if python3 scripts/scan_data_pin.py build/scan-proof/bad.lib > build/scan-proof/selftest.log; then \
	  echo "scan-proof-selftest: the proof passed a cell that reads D in shift"; exit 1; fi
	@grep '^FAIL SDFH' build/scan-proof/selftest.log
	@echo "scan-proof-selftest: the bad case fails as it must"

# MODEL
model-test:
	python3 -m unittest model.test_model

# CONTINUOUS INTEGRATION
# The function checks read only the sources and run beside the rest, which goes one step at a time
# because several steps call make on the same layout build.
.PHONY: ci-serial ci-checks
ci:
	$(MAKE) -j 2 ci-serial function
	@echo "ci: all checks passed"

ci-serial:
	$(MAKE) -j 1 ci-checks

ci-checks: tools-check model-test scan-proof scan-proof-selftest equiv check-floorplan check-floorplan-selftest \
    early route-check route-check-selftest m7-bands m7-bands-selftest equiv-routed chain-order chain-order-selftest \
    check-clocks check-clocks-selftest chain-flush chain-flush-selftest mbist-netlist mbist-netlist-selftest \
    reset-four-state reset-four-state-selftest capture-timing capture-timing-selftest handoff-check handoff-check-selftest \
    test-pin-settle test-pin-settle-selftest spare-reach spare-reach-selftest
