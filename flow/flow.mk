FLOW_BUILD   ?= build/flow
FLOW_NETLIST ?= build/synth/kinneret_eft.v
FLOW_SDC     ?= constraints/func.sdc
FLOW_SDC_ALL ?= $(wildcard $(dir $(FLOW_SDC))*.sdc)
OPENROAD_EXE ?= openroad
PICTURE_EXE  ?= openroad

FLOW_HOOK_FILES = config.mk floorplan.tcl scan_swap.tcl tapcell.tcl pdn.tcl pins.tcl parasitics.tcl
FLOW_SOURCES  = $(addprefix flow/,$(FLOW_HOOK_FILES))
FLOW_HOOKS    = $(abspath $(FLOW_BUILD))/hooks
FLOW_RESULTS  = $(abspath $(FLOW_BUILD))/results/asap7/kinneret_eft/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_HOOKS)/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	FLOW_VARIANT=base \
	REPO_ROOT=$(CURDIR) \
	NETLIST=$(abspath $(FLOW_NETLIST)) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) \
	OPENROAD_EXE=$(OPENROAD_EXE)

# The stock flow would resynthesize unless the netlist and SDC copies are left alone.
ORFS_KEEP_SYNTH = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# INPUTS
# A run starts over only when the content of the netlist, the constraints or a flow file
# changes. The flow then reads copies, so a touched but unchanged file redoes nothing. The SDC
# is sourced from its own folder because it sources its neighbours.
.PHONY: flow-inputs
flow-inputs:
	@test -f $(FLOW_NETLIST) || { echo "missing netlist $(FLOW_NETLIST)"; exit 1; }
	@test -f $(FLOW_SDC) || { echo "missing SDC $(FLOW_SDC)"; exit 1; }
	@mkdir -p $(FLOW_BUILD)
	@sha256sum $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SDC_ALL) $(FLOW_SOURCES) | sed 's| .*/| |' > $(FLOW_BUILD)/inputs.sha256.new
	@if cmp -s $(FLOW_BUILD)/inputs.sha256.new $(FLOW_BUILD)/inputs.sha256; then \
	  rm $(FLOW_BUILD)/inputs.sha256.new; \
	else \
	  echo "flow inputs changed, starting over in $(FLOW_BUILD)"; \
	  rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_HOOKS); \
	  mkdir -p $(FLOW_HOOKS) $(FLOW_RESULTS); \
	  cp $(FLOW_SOURCES) $(FLOW_HOOKS)/; \
	  cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v; \
	  echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc; \
	  mv $(FLOW_BUILD)/inputs.sha256.new $(FLOW_BUILD)/inputs.sha256; \
	fi

# FLOORPLAN
.PHONY: floorplan
floorplan: flow-inputs
	$(ORFS) $(ORFS_KEEP_SYNTH) floorplan
	@test $(FLOW_BUILD)/floorplan.def -nt $(FLOW_RESULTS)/2_floorplan.odb || { \
	  $(ORFS) 2_floorplan.odb.def && \
	  cp $(FLOW_RESULTS)/2_floorplan.odb.def $(FLOW_BUILD)/floorplan.def; }

# PLACEMENT
.PHONY: place
place: floorplan
	$(ORFS) $(ORFS_KEEP_SYNTH) place
	@test $(FLOW_BUILD)/placed.def -nt $(FLOW_RESULTS)/3_place.odb || { \
	  $(ORFS) 3_place.odb.def && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_timing && \
	  cp $(FLOW_RESULTS)/3_place.odb.def $(FLOW_BUILD)/placed.def; }

# FLOORPLAN CHECK
CHECK_FLOORPLAN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	FLOORPLAN_DEF_CHECKED=$(abspath $(FLOW_BUILD))/floorplan.def \
	SCAN_MAP=$(FLOW_RESULTS)/scan_swap.tsv

.PHONY: check-floorplan
check-floorplan: place
	$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan PLACED_DEF_CHECKED=$(abspath $(FLOW_BUILD))/placed.def

# One bad case flips one bank and moves one event pin to the north edge, and another drops the
# cells' VDD connection. The check must fail on both and name each fault.
.PHONY: check-floorplan-selftest
check-floorplan-selftest: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_flipped_bank.tcl RUN_LOG_NAME_STEM=selftest_case \
	  CASE_INPUT=$(abspath $(FLOW_BUILD))/placed.def CASE_OUTPUT=$(abspath $(FLOW_BUILD))/flipped_bank.def
	@if $(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan_selftest \
	    PLACED_DEF_CHECKED=$(abspath $(FLOW_BUILD))/flipped_bank.def > $(FLOW_BUILD)/selftest.log 2>&1; then \
	  echo "check-floorplan-selftest: the check passed a flipped bank"; exit 1; \
	fi
	@grep -q '^FAIL orientation .*g_bank' $(FLOW_BUILD)/selftest.log || \
	  { echo "check-floorplan-selftest: flipped bank not reported"; exit 1; }
	@grep -q '^FAIL pin_side evt_valid' $(FLOW_BUILD)/selftest.log || \
	  { echo "check-floorplan-selftest: moved pin not reported"; exit 1; }
	@grep '^FAIL' $(FLOW_BUILD)/selftest.log
	sed 's/( \* VDD )//' $(FLOW_BUILD)/placed.def > $(FLOW_BUILD)/unpowered.def
	@if $(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan_unpowered \
	    PLACED_DEF_CHECKED=$(abspath $(FLOW_BUILD))/unpowered.def > $(FLOW_BUILD)/unpowered.log 2>&1; then \
	  echo "check-floorplan-selftest: the check passed cells without VDD"; exit 1; \
	fi
	@grep '^FAIL supply' $(FLOW_BUILD)/unpowered.log || \
	  { echo "check-floorplan-selftest: unconnected supply not reported"; exit 1; }
	@echo "check-floorplan-selftest: the bad case fails as it must"

# POWER SOURCES
.PHONY: power-sources
power-sources: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bumps.tcl RUN_LOG_NAME_STEM=bumps \
	  BUMP_DEF=$(abspath $(FLOW_BUILD))/placed.def BUMP_TOML=$(abspath $(FLOW_BUILD))/power_sources.toml

# PICTURE
# The picture needs a build of OpenROAD with its GUI, run without a display.
.PHONY: picture
picture: place
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(PICTURE_EXE) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=picture PICTURE_DEF=$(abspath $(FLOW_BUILD))/placed.def \
	  PICTURE_PNG=$(CURDIR)/doc/layout_placed.png
