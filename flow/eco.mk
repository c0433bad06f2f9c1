# ECO STAGE
# Every sign-off mode and capture are timed at both corners on the routed database, and what
# misses is repaired at its endpoints, placed, routed and extracted again. The edit script runs
# first and is routed and extracted before anything is timed. On a layout that meets every margin
# the outputs (FINAL_DB and the rest, named in the flow's rules) are those of the edit.
ECO_INPUT_DB      ?= $(FLOW_RESULTS)/6_final.odb
ECO_INPUT          = $(basename $(abspath $(ECO_INPUT_DB)))
ECO_INPUT_DRC     ?= $(abspath $(FLOW_BUILD))/reports/asap7/kinneret_eft/base/5_route_drc.rpt
# The edit that every layout takes before timing: a buffer on each scan input that has none.
ECO_EDIT_TCL      ?= flow/eco_port_buffers.tcl
# Capture is no sign-off mode, but its hold misses are repaired here like the others, so that the
# test program needs no capture mask.
ECO_MODES          = func shift mbist capture
ECO_SDC_DIR        = $(abspath $(dir $(FLOW_SDC)))
ECO_THREADS       ?= 4

# Margins in ns. An endpoint under a margin counts as failing. The guard keeps hold cells off
# endpoints whose setup at the slow corner has less than that to spare. The hold margin covers
# the layout tool's timing reading a port path 1.3 ps better than sign-off did (run 20).
ECO_HOLD_MARGIN   ?= 0.003
ECO_SETUP_MARGIN  ?= 0
ECO_SETUP_GUARD   ?= 0.05
ECO_HOLD_CELL     ?= HB1xp67_ASAP7_75t_R
ECO_HOLD_CELLS_MAX ?= 4

# INPUTS
# The stage runs again only when the content of its inputs or its settings changes. The GDS is
# left out, because streaming stamps the time in it.
ECO_INPUT_FILES = $(ECO_INPUT_DB) $(addprefix $(ECO_INPUT),.spef .def .v) $(ECO_INPUT_DRC)
ECO_SOURCES = flow/eco.mk flow/eco_time.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/clock_trim.tcl scripts/clock_roots.tcl \
	$(addprefix $(ECO_SDC_DIR)/,common.sdc $(addsuffix .sdc,$(ECO_MODES))) $(ECO_EDIT_TCL)
ECO_SETTINGS = ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_TRIM_SWAPS=$(ECO_TRIM_SWAPS) \
	ECO_SETUP_GUARD=$(ECO_SETUP_GUARD) ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_HOLD_CELLS_MAX=$(ECO_HOLD_CELLS_MAX)

$(ECO_DIR)/inputs.sha256: gds
	@mkdir -p $(ECO_DIR)
	@{ echo $(ECO_SETTINGS); sha256sum $(ECO_INPUT_FILES) $(ECO_SOURCES) | sed 's| .*/| |'; } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "ECO inputs changed"; fi

# SESSIONS
# Each runs in the layout tool at a pinned thread count. $(1) is the pass, $(2) the mode, $(3) the
# corner and $(4) the database and parasitics without their extension.
ECO_RUN = $(ORFS) run NUM_CORES=$(ECO_THREADS) $(ECO_SETTINGS) ECO_SLOW_CORNER=slow

define eco_time
$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_time.tcl RUN_LOG_NAME_STEM=eco_$(1)_$(2)_$(3) CORNERS=$(3) \
  ECO_DB=$(4).odb ECO_SPEF=$(4).spef ECO_SDC=$(ECO_SDC_DIR)/$(2).sdc ECO_ENDPOINTS=$(ECO_DIR)/$(1)/$(2)_$(3).tsv \
  > $(ECO_DIR)/$(1)/$(2)_$(3).log 2>&1 || { tail -n 20 $(ECO_DIR)/$(1)/$(2)_$(3).log; exit 1; }
@grep '^ECO slack' $(ECO_DIR)/$(1)/$(2)_$(3).log | sed 's/^ECO slack/ECO slack $(1)/' | tee -a $(ECO_DIR)/eco.log.new

endef

# $(1) is the folder and step, $(2) the input database and $(3) the parasitics, both without their
# extension, $(4) the mode and $(5) the corner of a repair, and $(6) the folder of the timing that
# names the endpoints (before, or after for the second round).
define eco_repair
$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=eco_$(notdir $(patsubst %/,%,$(dir $(1))))_$(notdir $(1)) \
  ECO_STEP=$(notdir $(1)) \
  CORNERS=$(or $(5),slow) ECO_DB=$(2).odb ECO_SPEF=$(3).spef ECO_SDC=$(ECO_SDC_DIR)/$(or $(4),func).sdc \
  ECO_EDIT_TCL=$(abspath $(ECO_EDIT_TCL)) ECO_ENDPOINT_FILES="$(wildcard $(ECO_DIR)/$(or $(6),before)/*.tsv)" \
  ECO_CHANGES=$(dir $(1))changes.tsv ECO_OUTPUT_DB=$(1).odb > $(1).log 2>&1 || { tail -n 20 $(1).log; exit 1; }
@grep '^ECO \(hold\|setup\|changes\|edit\)' $(1).log | grep -v ' to .* ps with [0-9]* cells$$' \
  | tee -a $(ECO_DIR)/eco.log.new

endef

# $(1) is the input and $(2) the output, without their extension. The changes come from the
# input's folder.
define eco_route
$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route_$(notdir $(2)) \
  ECO_DB=$(1).odb ECO_ROUTE_SDC=$(abspath $(FLOW_SDC)) ECO_CHANGES=$(dir $(1))changes.tsv \
  ECO_OUTPUT=$(2) ECO_DRC_REPORT=$(2)_drc.rpt > $(2)_route.log 2>&1 || { tail -n 20 $(2)_route.log; exit 1; }
@grep '^ECO route' $(2)_route.log | tee -a $(ECO_DIR)/eco.log.new
@echo "ECO router violations: $$(grep -c '^\s*violation type:' $(2)_drc.rpt) in $(notdir $(2))_drc.rpt" \
  | tee -a $(ECO_DIR)/eco.log.new

endef

# The stock flow's GDS step streams a DEF named 6_final.def from the results folder of a variant,
# whose layer file finds the LEFs relative to that folder.
ECO_GDS_VARIANT = $(notdir $(ECO_DIR))

define eco_gds
@mkdir -p $(foreach folder,results logs,$(abspath $(FLOW_BUILD))/$(folder)/asap7/kinneret_eft/$(ECO_GDS_VARIANT))
cp $(FINAL_DEF) $(abspath $(FLOW_BUILD))/results/asap7/kinneret_eft/$(ECO_GDS_VARIANT)/6_final.def
$(ORFS) FLOW_VARIANT=$(ECO_GDS_VARIANT) do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/gds.log; exit 1; }
cp $(abspath $(FLOW_BUILD))/results/asap7/kinneret_eft/$(ECO_GDS_VARIANT)/6_final.gds $(FINAL_GDS)
endef

# CLOCK TRIM
# The routed tree spreads about 10 ps wider than the placement estimate that the tree builder
# balanced (skew at each step, make skew-steps). Leaf buffers at the ends of the spread change
# flavour on the extracted layout, judged at SS, before anything is timed.
ECO_TRIM_SWAPS ?= 40
ECO_TRIMMED     = $(ECO_DIR)/trim/trimmed

define eco_trim
$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/clock_trim.tcl RUN_LOG_NAME_STEM=eco_clock_trim CORNERS=slow \
  TRIM_DB=$(ECO_INPUT).odb TRIM_SPEF=$(ECO_INPUT).spef TRIM_SDC=$(abspath $(FLOW_SDC)) TRIM_SWAPS=$(ECO_TRIM_SWAPS) \
  TRIM_CLOCK_ROOTS=$(CURDIR)/scripts/clock_roots.tcl TRIM_OUTPUT=$(ECO_TRIMMED) \
  > $(ECO_DIR)/trim/trim.log 2>&1 || { tail -n 20 $(ECO_DIR)/trim/trim.log; exit 1; }
cp $(ECO_INPUT).spef $(ECO_TRIMMED).spef
cp $(ECO_INPUT_DRC) $(ECO_TRIMMED)_drc.rpt
@grep '^Clock trim' $(ECO_DIR)/trim/trim.log | tee -a $(ECO_DIR)/eco.log.new

endef

# An edit, when there is one, is routed and extracted before it is timed.
ECO_TIMED = $(if $(ECO_EDIT_TCL),$(ECO_DIR)/edit/routed,$(ECO_TRIMMED))

# STAGE
.PHONY: eco eco-repair eco-edit eco-copy eco-gds
eco: $(ECO_DIR)/eco.log

$(ECO_DIR)/eco.log: $(ECO_DIR)/inputs.sha256
	@test -z "$(ECO_EDIT_TCL)" || test -f "$(ECO_EDIT_TCL)" || { echo "eco: missing edit script $(ECO_EDIT_TCL)"; exit 1; }
	rm -rf $(ECO_DIR)/before $(ECO_DIR)/after $(ECO_DIR)/edit $(ECO_DIR)/repair $(ECO_DIR)/trim $(ECO_DIR)/7_* \
	  $(ECO_DIR)/repair2 $(ECO_DIR)/again $(ECO_DIR)/*.log $(ECO_DIR)/eco.log.new
	@mkdir -p $(ECO_DIR)/before $(ECO_DIR)/after $(ECO_DIR)/edit $(ECO_DIR)/repair $(ECO_DIR)/trim
	@date +%s > $(ECO_DIR)/start
	@echo "ECO input $(ECO_INPUT_DB)$(if $(ECO_EDIT_TCL), with $(ECO_EDIT_TCL))" | tee $(ECO_DIR)/eco.log.new
	$(eco_trim)
	$(if $(ECO_EDIT_TCL),$(call eco_repair,$(ECO_DIR)/edit/edit,$(ECO_TRIMMED),$(ECO_TRIMMED)))
	$(if $(ECO_EDIT_TCL),$(call eco_route,$(ECO_DIR)/edit/edit,$(ECO_DIR)/edit/routed))
	$(foreach mode,$(ECO_MODES),$(foreach corner,fast slow,$(call eco_time,before,$(mode),$(corner),$(ECO_TIMED))))
	$(MAKE) --no-print-directory $$(if cat $(ECO_DIR)/before/*.tsv | grep -q '^\(hold\|setup\)\s'; then echo eco-repair; \
	  else echo eco-$(if $(ECO_EDIT_TCL),edit,copy); fi)
	@cat $(ECO_DIR)/edit/changes.tsv $(ECO_DIR)/repair/changes.tsv $(ECO_DIR)/repair2/changes.tsv 2>/dev/null | grep -v '^net' \
	  | sed 's/^/ECO cell /' >> $(ECO_DIR)/eco.log.new || true
	@echo "ECO wall time $$(( $$(date +%s) - $$(cat $(ECO_DIR)/start) )) s" | tee -a $(ECO_DIR)/eco.log.new
	@mv $(ECO_DIR)/eco.log.new $@

# REPAIR
# Each mode is repaired at each corner in a session of its own, fast first, each on the database
# that the one before wrote, and all with the parasitics of the timed layout. The repaired layout
# is then placed, routed, extracted and timed again.
ECO_REPAIR_STEPS  = $(foreach mode,$(ECO_MODES),$(mode)_fast $(mode)_slow)
ECO_REPAIR_INPUTS = $(ECO_TIMED) $(addprefix $(ECO_DIR)/repair/,$(filter-out $(lastword $(ECO_REPAIR_STEPS)),$(ECO_REPAIR_STEPS)))
ECO_REPAIRED      = $(ECO_DIR)/repair/$(lastword $(ECO_REPAIR_STEPS))

eco-repair:
	$(foreach index,$(shell seq $(words $(ECO_REPAIR_STEPS))),$(call eco_repair,$(ECO_DIR)/repair/$(word \
	  $(index),$(ECO_REPAIR_STEPS)),$(word $(index),$(ECO_REPAIR_INPUTS)),$(ECO_TIMED),$(firstword $(subst _, \
	  ,$(word $(index),$(ECO_REPAIR_STEPS)))),$(lastword $(subst _, ,$(word $(index),$(ECO_REPAIR_STEPS))))))
	$(call eco_route,$(ECO_REPAIRED),$(ECO_DIR)/7_eco)
	$(foreach mode,$(ECO_MODES),$(foreach corner,fast slow,$(call eco_time,after,$(mode),$(corner),$(ECO_DIR)/7_eco)))
	$(MAKE) --no-print-directory $$(if cat $(ECO_DIR)/after/*.tsv | grep -q '^\(hold\|setup\)\s'; then \
	  echo eco-repair-again; else echo eco-gds; fi)

# SECOND ROUND
# A hold cell that takes load off a shared net speeds up the paths of the net's other loads, and
# the first round's cells are timed on estimated wires. On release 1.2's first layout one capture
# endpoint beside the repaired ones (u_ahb.seed_store[4][8]) missed after the route, though it had
# met before. What misses after the first round is repaired once more in the same steps, on the
# routed layout with its own parasitics, then routed, extracted and timed again. What misses after
# that is left to the capture mask, whose check fails on it unless it is listed.
ECO_REPAIR2_INPUTS = $(ECO_DIR)/7_eco $(addprefix $(ECO_DIR)/repair2/,$(filter-out $(lastword $(ECO_REPAIR_STEPS)),$(ECO_REPAIR_STEPS)))
ECO_REPAIRED2      = $(ECO_DIR)/repair2/$(lastword $(ECO_REPAIR_STEPS))

.PHONY: eco-repair-again
eco-repair-again:
	@mkdir -p $(ECO_DIR)/repair2 $(ECO_DIR)/again
	@echo "ECO second round: $$(cat $(ECO_DIR)/after/*.tsv | grep -c '^\(hold\|setup\)\s') endpoints under the margins after the first" \
	  | tee -a $(ECO_DIR)/eco.log.new
	$(foreach index,$(shell seq $(words $(ECO_REPAIR_STEPS))),$(call eco_repair,$(ECO_DIR)/repair2/$(word \
	  $(index),$(ECO_REPAIR_STEPS)),$(word $(index),$(ECO_REPAIR2_INPUTS)),$(ECO_DIR)/7_eco,$(firstword $(subst _, \
	  ,$(word $(index),$(ECO_REPAIR_STEPS)))),$(lastword $(subst _, ,$(word $(index),$(ECO_REPAIR_STEPS)))),after))
	$(call eco_route,$(ECO_REPAIRED2),$(ECO_DIR)/7_eco)
	$(foreach mode,$(ECO_MODES),$(foreach corner,fast slow,$(call eco_time,again,$(mode),$(corner),$(ECO_DIR)/7_eco)))
	$(eco_gds)

# NO REPAIR
eco-edit:
	for suffix in .odb .def .v .spef _drc.rpt; do cp $(ECO_TIMED)$$suffix $(ECO_DIR)/7_eco$$suffix || exit 1; done
	$(eco_gds)
	@echo "ECO the edit alone: no endpoint under the margins" | tee -a $(ECO_DIR)/eco.log.new

eco-copy:
	for suffix in .odb .def .v .spef _drc.rpt; do cp $(ECO_TRIMMED)$$suffix $(ECO_DIR)/7_eco$$suffix || exit 1; done
	$(eco_gds)
	@echo "ECO no repair: no endpoint under the margins, outputs of the clock trim" \
	  | tee -a $(ECO_DIR)/eco.log.new

eco-gds:
	$(eco_gds)

# FORCED REPAIR
# The bad case counts every endpoint with less than 15 ps of hold as failing, some 1,200 scan
# inputs at the fast corner of the signed-off layout. The stage must add cells, route them without
# a router violation, time every mode again and stream a new GDS. It works in a folder of its own,
# so the final layout is left as it is.
ECO_SELFTEST_DIR = $(abspath $(FLOW_BUILD))/eco-selftest

.PHONY: eco-selftest
eco-selftest: gds
	@$(MAKE) --no-print-directory eco ECO_DIR=$(ECO_SELFTEST_DIR) ECO_HOLD_MARGIN=0.015 ECO_SETUP_MARGIN=0 \
	  > $(FLOW_BUILD)/eco_selftest.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/eco_selftest.log; exit 1; }
	@grep -q '^ECO changes [a-z]*_fast: [1-9][0-9]* cells added' $(ECO_SELFTEST_DIR)/eco.log || \
	  { echo "eco-selftest: no hold cell was added"; exit 1; }
	@grep -q '^ECO router violations: 0 ' $(ECO_SELFTEST_DIR)/eco.log || \
	  { echo "eco-selftest: the ECO route left violations or wrote no report"; exit 1; }
	@test "$$(grep -c '^ECO slack after' $(ECO_SELFTEST_DIR)/eco.log)" = $$(( 2 * $(words $(ECO_MODES)) )) || \
	  { echo "eco-selftest: not every mode and corner was timed after the repair"; exit 1; }
	@last=$$(if grep -q '^ECO second round' $(ECO_SELFTEST_DIR)/eco.log; then echo again; else echo after; fi); \
	test "$$(grep -c "^ECO slack $$last" $(ECO_SELFTEST_DIR)/eco.log)" = $$(( 2 * $(words $(ECO_MODES)) )) || \
	  { echo "eco-selftest: not every mode and corner was timed after the last round"; exit 1; }; \
	! grep "^ECO slack $$last .* -[0-9]" $(ECO_SELFTEST_DIR)/eco.log || \
	  { echo "eco-selftest: negative slack after the last round"; exit 1; }
	@test -s $(ECO_SELFTEST_DIR)/7_eco.gds || { echo "eco-selftest: no GDS"; exit 1; }
	@grep '^ECO \(slack\|hold [a-z]* [a-z]*:\|route\|router\|wall\)' $(ECO_SELFTEST_DIR)/eco.log
	@echo "eco-selftest: the forced repair reached a routed, timed and streamed layout"
