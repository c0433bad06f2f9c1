.DEFAULT_GOAL := ci
LANES ?= 2
SIGNOFF_JOBS ?= 4

include tools/tools.mk
-include flow/flow.mk

.PHONY: synth equiv early bench function model-test signoff ci FORCE
.DELETE_ON_ERROR:

# SYNTHESIS
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/kinneret_eft.v
SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc)) $(synthesis_inputs)
SYNTH_HASH := $(shell (echo LANES=$(LANES) $(synthesis_version); sha256sum $(SYNTH_INPUTS)) | sha256sum | cut -c1-16)

synth: $(SYNTH_NETLIST)

# The stamp changes only when the inputs' content does, so a fresh checkout does not resynthesize
# a netlist that is already built from the same files.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@echo $(SYNTH_HASH) | cmp -s - $@ || echo $(SYNTH_HASH) > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR))

# EQUIVALENCE
equiv: $(SYNTH_NETLIST)
	$(call check_equivalence,$(SYNTH_DIR))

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
	signoff run -j $(SIGNOFF_JOBS) signoff/kinneret_eft.toml --only lock,design,bench,mutants --out build/signoff-function

# Full sign-off of the routed block, with the project's own checks of what the command does not
# measure. It runs outside CI.
signoff: final power-sources
	signoff run -j $(SIGNOFF_JOBS) signoff/kinneret_eft.toml --out build/signoff-full
	$(MAKE) check-clocks

# MODEL
model-test:
	python3 -m unittest model.test_model

# CONTINUOUS INTEGRATION
ci: tools-check model-test function equiv check-floorplan check-floorplan-selftest chain-order chain-order-selftest early
	@echo "ci: all checks passed"
