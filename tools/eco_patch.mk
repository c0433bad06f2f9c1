# PATCHED COPY
# These recipes stay out of tools.mk, which the base synthesis and layout stamps hash, so that
# adding them rebuilds nothing of the base.

# The synthesis script reads rtl/ and constraints/ from its working folder. $(1) is the output
# folder and $(2) a folder that holds both.
define synthesize_in
gatesyn --version > $(1)/version.txt
cd $(2) && gatesyn $(CURDIR)/tools/synth.tcl $(abspath $(1)) $(LANES) $(SYNTH_THREADS) > $(abspath $(1))/synth.log 2>&1
endef

# As check_routed_equivalence, with the RTL read from $(4)/rtl. $(1) is the check's folder, $(2)
# the netlist and $(3) the synthesis folder whose hints are read.
define check_routed_equivalence_in
rm -rf $(1)
mkdir -p $(1)/in
gatesyn ref --top kinneret_eft --ignore-assertions --remove-port scan_out \
  $(foreach lib,$(equivalence_libraries),--lib $(lib)) -o $(1)/in/reference.v --findings $(1)/reference.findings \
  $(4)/rtl/eft_pkg.sv $(filter-out $(4)/rtl/eft_pkg.sv,$(sort $(wildcard $(4)/rtl/*.sv))) > $(1)/reference.log 2>&1
python3 scripts/remove_output.py scan_out $(2) $(1)/in/kinneret_eft.v
cp -r $(3)/hints $(1)/in/stages
sed "s#@LIBERTY@#$(equivalence_list)#" tools/equiv.yaml > $(1)/job.yaml
cd $$(realpath $(1)) && eqcheck --version > version.txt && eqcheck --config job.yaml > run.log 2>&1; \
  status=$$?; tail -n 3 run.log; exit $$status
endef
