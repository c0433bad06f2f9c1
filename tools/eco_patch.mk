# PATCHED COPY
# The synthesis script reads rtl/ and constraints/ from its working folder. $(1) is the output
# folder and $(2) a folder that holds both. It stays out of synthesis.mk, whose content stamps
# the base netlist.
define synthesize_in
gatesyn --version > $(1)/version.txt
cd $(2) && gatesyn $(CURDIR)/tools/synth.tcl $(abspath $(1)) $(LANES) $(SYNTH_THREADS) > $(abspath $(1))/synth.log 2>&1
endef
