FLOW_BUILD   ?= build/flow
FLOW_NETLIST ?= build/synth/kinneret_eft.v
FLOW_SDC     ?= constraints/func.sdc
# The layout reads the functional constraints, which source the common ones.
FLOW_SDC_ALL ?= $(dir $(FLOW_SDC))common.sdc
OPENROAD_EXE ?= openroad
PICTURE_EXE  ?= openroad

FLOW_HOOK_FILES = config.mk floorplan.tcl scan_swap.tcl spares.tcl scan_stitch.tcl global_place_post.tcl tapcell.tcl pdn.tcl pins.tcl parasitics.tcl
FLOW_HOOK_FILES += cts.tcl cts_repair.tcl route.tcl route_gate.tcl
FLOW_SOURCES  = $(addprefix flow/,$(FLOW_HOOK_FILES))
FLOW_HOOKS    = $(abspath $(FLOW_BUILD))/hooks
FLOW_RESULTS  = $(abspath $(FLOW_BUILD))/results/asap7/kinneret_eft/base

# FINAL LAYOUT FILES
# The ECO stage after routing writes them, and every reader of the routed layout takes them.
ECO_DIR          = $(abspath $(FLOW_BUILD))/eco
FINAL_DB         = $(ECO_DIR)/7_eco.odb
FINAL_DEF        = $(ECO_DIR)/7_eco.def
FINAL_NETLIST_V  = $(ECO_DIR)/7_eco.v
FINAL_SPEF       = $(ECO_DIR)/7_eco.spef
FINAL_GDS        = $(ECO_DIR)/7_eco.gds
FINAL_DRC_REPORT = $(ECO_DIR)/7_eco_drc.rpt

# LAYOUT SELECTION
# REVISION names a metal-only revision of the base (eco/NAME, built by the metal-only stage of
# flow/eco_stage.mk, which the Makefile includes only at a commit that releases one). The readers of the routed layout then take the revision's files, and write
# their results under LAYOUT_BUILD. The revision is never rebuilt from here: LAYOUT only checks
# that its stage has finished.
REVISION ?=
ifneq ($(REVISION),)
REVISION_ROUTE   = $(abspath build/eco-$(REVISION))/route
FINAL_DB         = $(REVISION_ROUTE)/eco.odb
FINAL_DEF        = $(REVISION_ROUTE)/eco.def
FINAL_NETLIST_V  = $(REVISION_ROUTE)/eco.v
FINAL_SPEF       = $(REVISION_ROUTE)/eco.spef
FINAL_GDS        = $(REVISION_ROUTE)/eco.gds
FINAL_DRC_REPORT = $(REVISION_ROUTE)/eco_drc.rpt
LAYOUT_BUILD     = build/rev-$(REVISION)
LAYOUT           = revision-layout
LAYOUT_FLOW      = $(LAYOUT_BUILD)/flow
LAYOUT_DEF       = $(FINAL_DEF)
LAYOUT_SIGNOFF   = build/signoff-$(REVISION)
REVISION_SRC     = build/eco-$(REVISION)/src
# Sessions on the revision keep their logs under LAYOUT_FLOW, away from the base's.
LAYOUT_ORFS      = $(ORFS) WORK_HOME=$(abspath $(LAYOUT_FLOW))

# The base's timing ECO writes the FINAL files, so it must not run with them pointing here.
$(ECO_DIR)/eco.log: revision-base-guard
.PHONY: revision-base-guard
revision-base-guard:
	@echo "the base layout is built without REVISION"; exit 1
else
LAYOUT_BUILD     = build
LAYOUT           = final
LAYOUT_FLOW      = $(FLOW_BUILD)
LAYOUT_DEF       = $(FLOW_BUILD)/final.def
LAYOUT_SIGNOFF   = build/signoff-full
LAYOUT_ORFS      = $(ORFS)
endif

.PHONY: revision-layout
revision-layout:
	@test -n "$(REVISION)" || { echo "revision-layout: REVISION is empty"; exit 1; }
	@for file in eco_route.log eco.odb eco.def eco.v eco.spef eco.gds; do \
	  test -s $(REVISION_ROUTE)/$$file || { echo "revision-layout: no $(REVISION_ROUTE)/$$file (make eco-metal ECO_NAME=$(REVISION))"; exit 1; }; \
	done
	@mkdir -p $(LAYOUT_FLOW)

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
# is sourced from its own folder because it sources its neighbours. Each call writes its own
# stamp, because two make calls side by side once read each other's half-written one and
# started over.
.PHONY: flow-inputs
flow-inputs:
	@test -f $(FLOW_NETLIST) || { echo "missing netlist $(FLOW_NETLIST)"; exit 1; }
	@test -f $(FLOW_SDC) || { echo "missing SDC $(FLOW_SDC)"; exit 1; }
	@mkdir -p $(FLOW_BUILD)
	@sha256sum $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SDC_ALL) $(FLOW_SOURCES) handoff/abstract_release_1.0.tsv $(layout_tool_inputs) | sed 's| .*/| |' > $(FLOW_BUILD)/inputs.sha256.$$$$; \
	if cmp -s $(FLOW_BUILD)/inputs.sha256.$$$$ $(FLOW_BUILD)/inputs.sha256; then \
	  rm $(FLOW_BUILD)/inputs.sha256.$$$$; \
	else \
	  echo "flow inputs changed, starting over in $(FLOW_BUILD)"; \
	  rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_HOOKS); \
	  mkdir -p $(FLOW_HOOKS) $(FLOW_RESULTS); \
	  cp $(FLOW_SOURCES) $(FLOW_HOOKS)/; \
	  cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v; \
	  echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc; \
	  mv $(FLOW_BUILD)/inputs.sha256.$$$$ $(FLOW_BUILD)/inputs.sha256; \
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
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 266275 178859 ) ;/' $(FLOW_BUILD)/placed.def > $(FLOW_BUILD)/shrunk.def
	@if $(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan_shrunk \
	    PLACED_DEF_CHECKED=$(abspath $(FLOW_BUILD))/shrunk.def > $(FLOW_BUILD)/shrunk.log 2>&1; then \
	  echo "check-floorplan-selftest: the check passed an outline other than release 1.0's"; exit 1; \
	fi
	@grep '^FAIL outline_released' $(FLOW_BUILD)/shrunk.log || \
	  { echo "check-floorplan-selftest: a changed outline not reported"; exit 1; }
	@echo "check-floorplan-selftest: the bad cases fail as they must"

# SCAN CHAINS
CHAIN_ORDER = $(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/chain_order.tcl \
	REGISTER_RECORD=$(abspath $(dir $(FLOW_NETLIST)))/registers.tsv
CHAIN_BUILD = $(abspath $(LAYOUT_FLOW))

# The description is written from the final layout into the layout's flow folder, where the chain
# flush reads it. A revision's spare flops take the registers that its spare map gives them.
ifneq ($(REVISION),)
CHAIN_CASE_INPUT  = $(FINAL_DEF)
CHAIN_CASE_LAYOUT = $(LAYOUT)
CHAIN_SPARE_MAP   = $(abspath build/eco-$(REVISION))/map/spares_used.tsv
CHAIN_ORDER      += CHAIN_REVISION=$(REVISION) CHAIN_SPARE_RECORD=$(abspath build/eco-$(REVISION))/synth/registers.tsv
else
CHAIN_CASE_INPUT  = $(CHAIN_BUILD)/placed.def
CHAIN_CASE_LAYOUT = place
endif

.PHONY: chain-order
chain-order: $(LAYOUT)
	$(CHAIN_ORDER) RUN_LOG_NAME_STEM=chain_order CHAIN_DESIGN=$(abspath $(LAYOUT_DEF)) \
	  CHAIN_ORDER=$(CHAIN_BUILD)/chain_order.tsv $(if $(REVISION),CHAIN_SPARE_MAP=$(CHAIN_SPARE_MAP))

# The bad case moves one scan input onto another chain. The check must fail on it. In a revision
# the spare map also gives the last register to a flop that the layout does not have, which must be
# reported too.
.PHONY: chain-order-selftest
chain-order-selftest: $(CHAIN_CASE_LAYOUT)
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/scan_chain_broken_si.tcl RUN_LOG_NAME_STEM=chain_case \
	  CASE_INPUT=$(CHAIN_CASE_INPUT) CASE_OUTPUT=$(CHAIN_BUILD)/broken_chain.def
ifneq ($(REVISION),)
	awk -F'\t' '{ line[NR] = $$0 } $$4 ~ /^register / { last = NR } \
	  END { for (i = 1; i <= NR; i++) { if (i == last) sub(/^[^\t]*/, "spare_none_0_flop", line[i]); print line[i] } }' \
	  $(CHAIN_SPARE_MAP) > $(CHAIN_BUILD)/broken_spare_map.tsv
endif
	@if $(CHAIN_ORDER) RUN_LOG_NAME_STEM=chain_order_selftest CHAIN_DESIGN=$(CHAIN_BUILD)/broken_chain.def \
	    CHAIN_ORDER=$(CHAIN_BUILD)/broken_chain_order.tsv $(if $(REVISION),CHAIN_SPARE_MAP=$(CHAIN_BUILD)/broken_spare_map.tsv) \
	    > $(CHAIN_BUILD)/chain_selftest.log 2>&1; then \
	  echo "chain-order-selftest: the check passed a broken chain"; exit 1; \
	fi
	@grep -q '^FAIL connectivity' $(CHAIN_BUILD)/chain_selftest.log || \
	  { echo "chain-order-selftest: broken chain not reported"; exit 1; }
ifneq ($(REVISION),)
	@grep -q '^FAIL spare_registers .* on no chain .*spare_none_0_flop' $(CHAIN_BUILD)/chain_selftest.log || \
	  { echo "chain-order-selftest: a mapped flop missing from the layout not reported"; exit 1; }
endif
	@grep '^FAIL\|passed,' $(CHAIN_BUILD)/chain_selftest.log
	@echo "chain-order-selftest: the bad case fails as it must"

# POWER SOURCES
.PHONY: power-sources
power-sources: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bumps.tcl RUN_LOG_NAME_STEM=bumps \
	  BUMP_DEF=$(abspath $(FLOW_BUILD))/placed.def BUMP_TOML=$(abspath $(FLOW_BUILD))/power_sources.toml

# PICTURE
# The picture needs a build of OpenROAD with its GUI, run without a display. It shows the final
# layout and is committed as doc/layout_final.png.
.PHONY: picture
picture: final
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(PICTURE_EXE) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=picture PICTURE_DEF=$(abspath $(FLOW_BUILD))/final.def \
	  PICTURE_PNG=$(CURDIR)/doc/layout_final.png

# CLOCK TREE
.PHONY: cts
cts: place
	$(ORFS) $(ORFS_KEEP_SYNTH) cts

# ROUTING
# Global routing stops on overflow and on timing too far from closure, so detailed routing
# starts only from a clean global route.
.PHONY: route
route: cts
	$(ORFS) $(ORFS_KEEP_SYNTH) route

# GDS
# The stock merge rule lists a phony check among its prerequisites, so every call merged the cell
# GDS into the layout again (about 20 s) and wrote a new time into it. The final report comes
# first, and the merge then runs only when the content of that rule's real prerequisites differs
# from the stamp of the last merge. make -n runs none of the stamp lines, so it leaves the stamp as
# it was. Each make call writes its new stamp under its own process number, for calls side by side.
FLOW_LOGS    = $(abspath $(FLOW_BUILD))/logs/asap7/kinneret_eft/base
FLOW_OBJECTS = $(abspath $(FLOW_BUILD))/objects/asap7/kinneret_eft/base
GDS_STAMP    = $(abspath $(FLOW_BUILD))/gds.sha256
GDS_STAMP_NEW := $(GDS_STAMP).$(shell echo $$PPID)
GDS_SUBMAKE := $(MAKE)
GDS_MERGE_INPUTS = $(FLOW_RESULTS)/6_final.def $(FLOW_OBJECTS)/klayout.lyt \
	$$($(GDS_SUBMAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_HOOKS)/config.mk \
	  WORK_HOME=$(abspath $(FLOW_BUILD)) FLOW_VARIANT=base print-GDSOAS_FILES print-WRAPPED_GDSOAS print-SEAL_GDSOAS \
	  | cut -d: -f2-)

.PHONY: gds
gds: route
	$(ORFS) $(ORFS_KEEP_SYNTH) $(FLOW_LOGS)/6_report.log $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc \
	  $(FLOW_OBJECTS)/klayout.lyt
	@sha256sum $(GDS_MERGE_INPUTS) | sed 's| .*/| |' > $(GDS_STAMP_NEW)
	@cmp -s $(GDS_STAMP_NEW) $(GDS_STAMP) && test -s $(FLOW_RESULTS)/6_final.gds || rm -f $(GDS_STAMP)
	@if test -f $(GDS_STAMP); then echo "gds: merge inputs unchanged, 6_final.gds kept"; \
	  else $(ORFS) $(ORFS_KEEP_SYNTH) finish; fi
	@mv $(GDS_STAMP_NEW) $(GDS_STAMP)

# FINAL LAYOUT
# The final DEF and GDS are the ECO stage's outputs. Each is replaced only when its content
# differs, and by a rename, so that a reader of an unchanged or open file is not disturbed.
.PHONY: final
final: eco
	@cmp -s $(ECO_DIR)/7_eco.def $(FLOW_BUILD)/final.def || \
	  { cp $(ECO_DIR)/7_eco.def $(FLOW_BUILD)/final.def.new && mv $(FLOW_BUILD)/final.def.new $(FLOW_BUILD)/final.def; }
	@cmp -s $(ECO_DIR)/7_eco.gds $(FLOW_BUILD)/final.gds || \
	  { cp $(ECO_DIR)/7_eco.gds $(FLOW_BUILD)/final.gds.new && mv $(FLOW_BUILD)/final.gds.new $(FLOW_BUILD)/final.gds; }

# CLOCK CHECK
# Skew, stagger and bank clock arrival on the final database, with both corners' parasitics.
CHECK_CLOCKS = $(LAYOUT_ORFS) run NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/scripts/check_clocks.tcl \
	CLOCK_CHECK_SPEF=$(FINAL_SPEF) \
	CLOCK_CHECK_FUNC_SDC=$(abspath $(FLOW_SDC)) \
	CLOCK_CHECK_SHIFT_SDC=$(abspath $(dir $(FLOW_SDC)))/shift.sdc

.PHONY: check-clocks
check-clocks: $(LAYOUT)
	$(CHECK_CLOCKS) RUN_LOG_NAME_STEM=check_clocks CLOCK_CHECK_DB=$(FINAL_DB)

# The bad cases bypass G1's stagger delay, and ask for skew under 1 ps. The check must fail on both.
.PHONY: check-clocks-selftest
check-clocks-selftest: $(LAYOUT)
	$(LAYOUT_ORFS) run NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/tests/cases/clock_stagger_bypassed.tcl RUN_LOG_NAME_STEM=clock_case \
	  CASE_INPUT=$(FINAL_DB) CASE_OUTPUT=$(abspath $(LAYOUT_FLOW))/stagger_bypassed.odb
	@if $(CHECK_CLOCKS) RUN_LOG_NAME_STEM=check_clocks_bypassed CLOCK_CHECK_SPEF= \
	    CLOCK_CHECK_DB=$(abspath $(LAYOUT_FLOW))/stagger_bypassed.odb > $(LAYOUT_FLOW)/clock_selftest.log 2>&1; then \
	  echo "check-clocks-selftest: the check passed a bypassed stagger delay"; exit 1; \
	fi
	@grep -q '^FAIL stagger_g2_g1_fast' $(LAYOUT_FLOW)/clock_selftest.log || \
	  { echo "check-clocks-selftest: bypassed stagger not reported"; exit 1; }
	@if $(CHECK_CLOCKS) RUN_LOG_NAME_STEM=check_clocks_tight CLOCK_SKEW_LIMIT=1 \
	    CLOCK_CHECK_DB=$(FINAL_DB) > $(LAYOUT_FLOW)/clock_selftest_limit.log 2>&1; then \
	  echo "check-clocks-selftest: the check passed a skew limit of 1 ps"; exit 1; \
	fi
	@grep -q '^FAIL skew_func_core_clk_slow' $(LAYOUT_FLOW)/clock_selftest_limit.log || \
	  { echo "check-clocks-selftest: skew over 1 ps not reported"; exit 1; }
	@if $(CHECK_CLOCKS) RUN_LOG_NAME_STEM=check_clocks_gate CLOCK_CHECK_DB=$(FINAL_DB) \
	    CLOCK_CHECK_MOVE_GATE="g_lane[0].u_lane.g_track[0].u_gate.u_icg tck" > $(LAYOUT_FLOW)/clock_selftest_gate.log 2>&1; then \
	  echo "check-clocks-selftest: the check passed a gate clocked from outside the roots"; exit 1; \
	fi
	@grep -q '^FAIL clock_gates_one_root' $(LAYOUT_FLOW)/clock_selftest_gate.log || \
	  { echo "check-clocks-selftest: a gate outside the roots not reported"; exit 1; }
	@grep -h '^FAIL stagger\|^FAIL skew_func_core\|^FAIL clock_gates\|passed,' $(LAYOUT_FLOW)/clock_selftest.log \
	  $(LAYOUT_FLOW)/clock_selftest_limit.log $(LAYOUT_FLOW)/clock_selftest_gate.log
	@echo "check-clocks-selftest: the bad cases fail as they must"

# LAYOUT FIGURES
-include flow/figures.mk

# ROUTED DESIGN CHECK
# Router violations, unrouted nets, macros, supply pins, unconstrained endpoints, constraints that
# match nothing, and slack at both corners, each mode and each corner in a session of its own:
# with both corners loaded, a clock's latency can mix them. The two corners of a mode run side by
# side, and their logs are joined in route_check_MODE.log. Misses under a key of signoff/pending
# are reported as listed.
ROUTE_CHECK_DB   ?= $(FINAL_DB)
ROUTE_CHECK_SPEF ?= $(FINAL_SPEF)
ROUTE_DRC_REPORT ?= $(FINAL_DRC_REPORT)
ROUTE_CHECK_MODES = func shift mbist
ROUTE_CHECK_CORNERS = slow fast

.PHONY: route-check
route-check: $(addprefix route-check-,$(ROUTE_CHECK_MODES))

route-check-%: final
	@rm -f $(FLOW_BUILD)/route_check_$*.log $(foreach corner,$(ROUTE_CHECK_CORNERS),$(FLOW_BUILD)/route_check_$*_$(corner).log)
	@pids=""; for corner in $(ROUTE_CHECK_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/route_check.tcl RUN_LOG_NAME_STEM=route_check_$*_$$corner CORNERS=$$corner \
	    ROUTE_CHECK_DB=$(ROUTE_CHECK_DB) ROUTE_CHECK_SPEF=$(ROUTE_CHECK_SPEF) ROUTE_DRC_REPORT=$(ROUTE_DRC_REPORT) \
	    ROUTE_CHECK_SDC=$(or $(ROUTE_CHECK_SDC_$*),$(CURDIR)/constraints/$*.sdc) PENDING_FILE=$(CURDIR)/signoff/pending \
	    > $(FLOW_BUILD)/route_check_$*_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(foreach corner,$(ROUTE_CHECK_CORNERS),$(FLOW_BUILD)/route_check_$*_$(corner).log) > $(FLOW_BUILD)/route_check_$*.log; \
	if [ $$failed = 1 ]; then grep '^FAIL' $(FLOW_BUILD)/route_check_$*.log; \
	  for corner in $(ROUTE_CHECK_CORNERS); do tail -5 $(FLOW_BUILD)/route_check_$*_$$corner.log; done; exit 1; fi
	@grep -h '^PASS\|^LISTED\|^INFO' $(FLOW_BUILD)/route_check_$*.log
	@if grep -E 'STA-[0-9]+\] .*(not found|matches nothing|does nothing)' $(FLOW_BUILD)/route_check_$*.log; then \
	  echo "route-check-$*: a constraint matches nothing"; exit 1; fi
	@for corner in $(ROUTE_CHECK_CORNERS); do \
	  grep -Eq '^(PASS|LISTED) setup_'$$corner' ' $(FLOW_BUILD)/route_check_$*_$$corner.log && \
	  grep -q ' passed, 0 failed' $(FLOW_BUILD)/route_check_$*_$$corner.log || \
	  { echo "route-check-$*: no slack or result line at $$corner"; exit 1; }; \
	done

# The bad case adds a router violation and a constraint on a port that does not exist. The check
# must fail on both.
.PHONY: route-check-selftest
route-check-selftest: final
	@mkdir -p $(FLOW_BUILD)/route-selftest
	printf 'source $(CURDIR)/constraints/func.sdc\nset_input_delay 0 -clock core_clk [get_ports missing_port]\n' \
	  > $(FLOW_BUILD)/route-selftest/bad.sdc
	printf 'violation type: Short\n  srcs: net1 net2\n  bbox = ( 1, 1 ) - ( 2, 2 ) on Layer M3\n' \
	  > $(FLOW_BUILD)/route-selftest/drc.rpt
	@if $(MAKE) --no-print-directory route-check-func ROUTE_DRC_REPORT=$(abspath $(FLOW_BUILD))/route-selftest/drc.rpt \
	    ROUTE_CHECK_SDC_func=$(abspath $(FLOW_BUILD))/route-selftest/bad.sdc > $(FLOW_BUILD)/route-selftest/run.log 2>&1; then \
	  echo "route-check-selftest: the check passed a router violation"; exit 1; fi
	@grep '^FAIL router_violations' $(FLOW_BUILD)/route_check_func.log || \
	  { echo "route-check-selftest: router violation not reported"; exit 1; }
	@if $(MAKE) --no-print-directory route-check-func ROUTE_CHECK_SDC_func=$(abspath $(FLOW_BUILD))/route-selftest/bad.sdc \
	    > $(FLOW_BUILD)/route-selftest/run2.log 2>&1; then \
	  echo "route-check-selftest: the check passed a constraint on a missing port"; exit 1; fi
	@grep 'a constraint matches nothing' $(FLOW_BUILD)/route-selftest/run2.log || \
	  { echo "route-check-selftest: unmatched constraint not reported"; exit 1; }
	@echo "route-check-selftest: the bad cases fail as they must"

# M7 RESERVATION AFTER ROUTING
# No signal wire, via landing or patch of ours on M7 inside a reserved band of the routed DEF. The
# bad case adds an M7 wire inside the first band.
.PHONY: m7-bands m7-bands-selftest
m7-bands: $(LAYOUT)
	python3 scripts/m7_bands.py $(LAYOUT_DEF)

m7-bands-selftest: $(LAYOUT)
	python3 tests/cases/m7_band_wire.py $(LAYOUT_DEF) $(LAYOUT_FLOW)/m7_band_wire.def
	@if python3 scripts/m7_bands.py $(LAYOUT_FLOW)/m7_band_wire.def > $(LAYOUT_FLOW)/m7_selftest.log; then \
	  echo "m7-bands-selftest: the check passed a wire inside a band"; exit 1; fi
	@grep '^FAIL m7_signal_bands 1 ' $(LAYOUT_FLOW)/m7_selftest.log || \
	  { echo "m7-bands-selftest: the wire was not reported"; cat $(LAYOUT_FLOW)/m7_selftest.log; exit 1; }
	@echo "m7-bands-selftest: the bad case fails as it must"

# MASKS OF A REVISION
# Every layer of the revision's GDS is compared with the base's, and only the ECO's own layers may
# differ. The bad cases are those of the ECO stage (eco-mask-selftest), which is kept from
# streaming the revision again.
.PHONY: revision-masks revision-masks-selftest
revision-masks: revision-layout
	$(ECO_METAL_PYTHON) scripts/mask_compare.py $(ECO_BASE_GDS) $(FINAL_GDS) --tech $(ECO_METAL_LYT) \
	  --allowed "$(ECO_METAL_LAYERS)" > $(LAYOUT_FLOW)/mask.log; status=$$?; cat $(LAYOUT_FLOW)/mask.log; exit $$status

revision-masks-selftest: revision-layout
	$(MAKE) --no-print-directory eco-mask-selftest ECO_NAME=$(REVISION) -o $(FINAL_GDS)
