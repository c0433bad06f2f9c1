# SYNTHESIS
SYNTH_THREADS ?= 4
synthesis_inputs = tools/synth.tcl tools/synthesis.mk
synthesis_version := $(shell gatesyn --version 2>/dev/null)

# $(1) is the output folder.
define synthesize
gatesyn --version > $(1)/version.txt
gatesyn tools/synth.tcl $(1) $(LANES) $(SYNTH_THREADS) > $(1)/synth.log 2>&1
endef
