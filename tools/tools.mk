# SYNTHESIS
# Kept apart, because the netlist is made again when their content changes.
include tools/synthesis.mk

# EQUIVALENCE
# The checker refuses links and inputs in its working folder, so it runs in the real folder with
# the netlist, the reference and the stages one level below. $(1) is the synthesis folder.
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
equivalence_libraries = $(foreach flavour,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeregfile_128x64.lib
comma = ,
empty =
space = $(empty) $(empty)
equivalence_list = $(subst $(space),$(comma)$(space),$(foreach lib,$(strip $(equivalence_libraries)),'$(lib)'))

define check_equivalence
rm -rf $(1)/equiv
mkdir -p $(1)/equiv/in
cp $(1)/kinneret_eft.v $(1)/reference.v $(1)/reference.v.boxes $(1)/equiv/in/
cp -r $(1)/hints $(1)/equiv/in/stages
sed "s#@LIBERTY@#$(equivalence_list)#" tools/equiv.yaml > $(1)/equiv/job.yaml
cd $$(realpath $(1)/equiv) && eqcheck --version > version.txt && eqcheck --config job.yaml > run.log 2>&1; \
  status=$$?; tail -n 3 run.log; exit $$status
endef

# The routed netlist drives scan_out from the stitched chains, where the RTL ties it low, so the
# port is left out of a reference written for it and out of a copy of the netlist. The hints are
# those of synthesis. The reference is written at the RTL's default LANES. $(1) is the check's
# folder, $(2) the netlist, $(3) the synthesis folder and $(4) the RTL folder (default rtl).
define check_routed_equivalence
rm -rf $(1)
mkdir -p $(1)/in
gatesyn ref --top kinneret_eft --ignore-assertions --remove-port scan_out \
  $(foreach lib,$(equivalence_libraries),--lib $(lib)) -o $(1)/in/reference.v --findings $(1)/reference.findings \
  $(or $(4),rtl)/eft_pkg.sv $(filter-out $(or $(4),rtl)/eft_pkg.sv,$(sort $(wildcard $(or $(4),rtl)/*.sv))) \
  > $(1)/reference.log 2>&1
python3 scripts/remove_output.py scan_out $(2) $(1)/in/kinneret_eft.v
cp -r $(3)/hints $(1)/in/stages
sed "s#@LIBERTY@#$(equivalence_list)#" tools/equiv.yaml > $(1)/job.yaml
cd $$(realpath $(1)) && eqcheck --version > version.txt && eqcheck --config job.yaml > run.log 2>&1; \
  status=$$?; tail -n 3 run.log; exit $$status
endef

# PLACE AND ROUTE
# The layout runs the stock flow and our hooks with this executable; pictures need the open tool's GUI.
OPENROAD_EXE = $(shell command -v laypnr)
PICTURE_EXE = $(shell command -v openroad)

# TOOL CHECK
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# LAYOUT SETTINGS
# Kept apart, because the layout starts over when their content changes.
include tools/layout.mk

# NETLIST SIMULATIONS
-include tools/netlist_sim.mk
