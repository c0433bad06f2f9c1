# METAL-ONLY ECO
# The mapping step leaves an edit of connections on spare cells and the list of nets whose pins
# it changes. The edit is applied to the base database, and only those nets are routed again, on
# V1 to M6. Cells, the supply wiring and every other net stay exactly as in the base.
ECO_NAME         ?= close_hold
ECO_METAL_DIR    ?= build/eco-$(ECO_NAME)
ECO_BASE_DB      ?= $(FLOW_BUILD)/eco/7_eco.odb
ECO_BASE_DEF     ?= $(FLOW_BUILD)/final.def
ECO_BASE_GDS     ?= $(FLOW_BUILD)/final.gds
ECO_METAL_LAYERS ?= V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

ECO_METAL_MAP     = $(abspath $(ECO_METAL_DIR))/map
ECO_METAL_ROUTE   = $(abspath $(ECO_METAL_DIR))/route
ECO_METAL_EDIT    = $(ECO_METAL_MAP)/edit.tcl
ECO_METAL_TOUCHED = $(ECO_METAL_MAP)/touched_nets.txt
# The mapping step's screen is the last file it writes, after the edit and the net list.
ECO_METAL_MAPPED ?= $(if $(ECO_MAP_DIR),$(ECO_MAP_DIR)/screen.log)
ECO_METAL_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_METAL_LYT     = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# SESSIONS
# Each runs in the layout tool at four threads, with a work folder and a flow variant of the
# stage's own, so that nothing is written into the base's build. $(1) is the step, $(2) the script
# and $(3) its settings.
ECO_METAL_VARIANT = $(notdir $(abspath $(ECO_METAL_DIR)))
ECO_METAL_WORK    = $(ECO_METAL_ROUTE)/flow
ECO_METAL_RESULTS = $(ECO_METAL_WORK)/results/asap7/kinneret_eft/$(ECO_METAL_VARIANT)
ECO_METAL_ORFS    = $(ORFS) WORK_HOME=$(ECO_METAL_WORK) FLOW_VARIANT=$(ECO_METAL_VARIANT) NUM_CORES=4

define eco_metal_session
$(ECO_METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(2) RUN_LOG_NAME_STEM=$(1) $(3) > $(ECO_METAL_ROUTE)/$(1).log 2>&1 || \
  { tail -n 20 $(ECO_METAL_ROUTE)/$(1).log; exit 1; }
endef

# $(1) is the check and its arguments, $(2) the name of its log.
define eco_metal_check
python3 scripts/eco_def_check.py $(1) > $(ECO_METAL_ROUTE)/$(2).log; status=$$?; \
  cat $(ECO_METAL_ROUTE)/$(2).log; exit $$status
endef

# Wall time of a step, from the stamp its rule wrote at the start.
define eco_metal_wall
@awk -v start=$$(cat $(ECO_METAL_ROUTE)/$(1).start) -v end=$$(date +%s.%N) \
  'BEGIN { printf "ECO wall %s %.1f s\n", "$(1)", end - start }' > $(ECO_METAL_ROUTE)/$(1).wall
endef

# EDIT
# The edit may change connections alone. Touched nets with wiring on a held layer in the base are
# refused here, since routing them again would change that layer.
$(ECO_METAL_ROUTE)/edited.odb: $(ECO_METAL_MAPPED) $(ECO_METAL_EDIT) $(ECO_METAL_TOUCHED) $(ECO_BASE_DB) \
    $(ECO_BASE_DEF) flow/eco_metal_edit.tcl scripts/eco_def_check.py
	@test -s $(ECO_METAL_TOUCHED) || { echo "eco-metal-route: no touched nets in $(ECO_METAL_TOUCHED)"; exit 1; }
	@mkdir -p $(@D)
	@date +%s.%N > $(@D)/edit.start
	$(call eco_metal_session,edit,eco_metal_edit.tcl,ECO_BASE_DB=$(abspath $(ECO_BASE_DB)) \
	  ECO_EDIT_TCL=$(ECO_METAL_EDIT) ECO_OUTPUT=$(@D)/edited)
	$(call eco_metal_check,cells $(ECO_BASE_DEF) $(@D)/edited.def,cells_edited)
	$(call eco_metal_check,held $(ECO_BASE_DEF) --touched $(ECO_METAL_TOUCHED) --lefs $(@D)/edited_lefs.txt \
	  --allowed "$(ECO_METAL_LAYERS)",held)
	$(call eco_metal_wall,edit)

# ROUTE
# Global route stops on overflow and the route session on any router violation.
$(ECO_METAL_ROUTE)/eco.odb: $(ECO_METAL_ROUTE)/edited.odb flow/eco_metal_route.tcl
	@date +%s.%N > $(@D)/route.start
	$(call eco_metal_session,route,eco_metal_route.tcl,ECO_DB=$(@D)/edited.odb ECO_ROUTE_SDC=$(abspath $(FLOW_SDC)) \
	  ECO_TOUCHED_NETS=$(ECO_METAL_TOUCHED) ECO_METAL_LAYERS="$(ECO_METAL_LAYERS)" \
	  ECO_DRC_REPORT=$(@D)/eco_drc.rpt ECO_OUTPUT=$(@D)/eco)
	@grep '^ECO' $(@D)/route.log
	$(call eco_metal_wall,route)

# CONNECTIONS AND OTHER NETS
$(ECO_METAL_ROUTE)/nets.log: $(ECO_METAL_ROUTE)/eco.odb
	@date +%s.%N > $(@D)/check.start
	$(call eco_metal_check,cells $(ECO_BASE_DEF) $(@D)/eco.def,cells_eco)
	$(call eco_metal_check,nets $(ECO_BASE_DEF) $(@D)/eco.def --touched $(ECO_METAL_TOUCHED) \
	  --lefs $(@D)/edited_lefs.txt,nets)
	$(call eco_metal_wall,check)

# PARASITICS
$(ECO_METAL_ROUTE)/eco.spef: $(ECO_METAL_ROUTE)/nets.log flow/eco_metal_extract.tcl
	@date +%s.%N > $(@D)/extract.start
	$(call eco_metal_session,extract,eco_metal_extract.tcl,ECO_DB=$(@D)/eco.odb ECO_SPEF=$@)
	$(call eco_metal_wall,extract)

# GDS
# The stock flow's GDS step streams 6_final.def from the variant's results folder, whose layer
# file finds the LEFs relative to that folder.
$(ECO_METAL_ROUTE)/eco.gds: $(ECO_METAL_ROUTE)/nets.log
	@date +%s.%N > $(@D)/gds.start
	@mkdir -p $(ECO_METAL_RESULTS) $(ECO_METAL_WORK)/logs/asap7/kinneret_eft/$(ECO_METAL_VARIANT)
	cp $(@D)/eco.def $(ECO_METAL_RESULTS)/6_final.def
	$(ECO_METAL_ORFS) do-gds > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	cp $(ECO_METAL_RESULTS)/6_final.gds $@
	$(call eco_metal_wall,gds)

# MASKS
# Every layer of the ECO's GDS is compared with the base's. A held layer that changed fails.
$(ECO_METAL_ROUTE)/mask.log: $(ECO_METAL_ROUTE)/eco.gds $(ECO_BASE_GDS) scripts/mask_compare.py
	@date +%s.%N > $(@D)/mask.start
	$(ECO_METAL_PYTHON) scripts/mask_compare.py $(ECO_BASE_GDS) $< --tech $(ECO_METAL_LYT) \
	  --allowed "$(ECO_METAL_LAYERS)" > $@.new; status=$$?; cat $@.new; exit $$status
	@mv $@.new $@
	$(call eco_metal_wall,mask)

# M7 BANDS
# The release's band check reads the ECO's DEF. It must pass there and count as many M7 shapes of
# signal nets as in the base, because the ECO holds M7.
$(ECO_METAL_ROUTE)/m7_bands.log: $(ECO_METAL_ROUTE)/nets.log scripts/m7_bands.py
	@date +%s.%N > $(@D)/m7_bands.start
	python3 scripts/m7_bands.py $(ECO_BASE_DEF) > $(@D)/m7_bands_base.log || { cat $(@D)/m7_bands_base.log; exit 1; }
	python3 scripts/m7_bands.py $(@D)/eco.def > $@.new || { cat $@.new; exit 1; }
	@base=$$(sed -n 's/^PASS m7_signal_bands 0 of \([0-9]*\) .*/\1/p' $(@D)/m7_bands_base.log); \
	eco=$$(sed -n 's/^PASS m7_signal_bands 0 of \([0-9]*\) .*/\1/p' $@.new); \
	test -n "$$eco" && test "$$eco" -gt 0 && test "$$eco" = "$$base" || \
	  { echo "eco-metal-route: M7 shapes in the ECO DEF: '$$eco', in the base: '$$base'"; exit 1; }
	@cat $@.new
	@mv $@.new $@
	$(call eco_metal_wall,m7_bands)

# TIMING
# Every mode and capture at both corners, one corner a session. Any negative setup or hold slack
# stops the stage, but in capture an endpoint that the base's capture mask lists, whose bit the
# test program already masks. The record also gives the worst paths through the touched nets.
ECO_METAL_CAPTURE_MASK ?= handoff/capture_mask.tsv
ECO_METAL_MODES      = func shift mbist capture
ECO_METAL_CORNERS    = slow fast
ECO_METAL_SDC_DIR   ?= $(abspath $(dir $(FLOW_SDC)))
ECO_METAL_TIMING_DIR ?= $(ECO_METAL_ROUTE)/timing
ECO_METAL_TIMINGS    = $(foreach mode,$(ECO_METAL_MODES),$(foreach corner,$(ECO_METAL_CORNERS),$(mode)_$(corner)))

$(ECO_METAL_TIMING_DIR)/%.log: $(ECO_METAL_ROUTE)/eco.spef flow/eco_time.tcl flow/eco_metal_time.tcl $(ECO_METAL_CAPTURE_MASK)
	@mkdir -p $(@D)
	@date +%s.%N > $(ECO_METAL_ROUTE)/time_$*.start
	$(call eco_metal_session,time_$*,eco_metal_time.tcl,CORNERS=$(lastword $(subst _, ,$*)) ECO_DB=$(ECO_METAL_ROUTE)/eco.odb \
	  ECO_SPEF=$(ECO_METAL_ROUTE)/eco.spef ECO_SDC=$(ECO_METAL_SDC_DIR)/$(firstword $(subst _, ,$*)).sdc \
	  ECO_ENDPOINTS=$(@D)/$*.tsv ECO_HOLD_MARGIN=0 ECO_SETUP_MARGIN=0 ECO_SETUP_GUARD=0 ECO_TOUCHED_NETS=$(ECO_METAL_TOUCHED))
	@grep '^ECO slack' $(ECO_METAL_ROUTE)/time_$*.log > $@.new || { echo "eco-metal-route: no slack line for $*"; exit 1; }
	@grep '^ECO paths' $(ECO_METAL_ROUTE)/time_$*.log >> $@.new || { echo "eco-metal-route: no line of the edit's paths for $*"; exit 1; }
	@cat $@.new
	@if [ $(firstword $(subst _, ,$*)) = capture ]; then \
	  awk -F'\t' 'FNR == NR { if ($$0 !~ /^#/ && $$1 != "endpoint") masked[$$1] = 1; next } \
	    ($$1 == "hold" || $$1 == "setup") && !($$2 in masked) { print "eco-metal-route: capture " $$1 " miss outside the mask at " $$2 " (" $$3 " ps)"; failed = 1 } \
	    ($$1 == "hold" || $$1 == "setup") && ($$2 in masked) { print "eco-metal-route: capture " $$1 " miss at " $$2 " (" $$3 " ps), in the base capture mask" } \
	    END { exit failed }' $(ECO_METAL_CAPTURE_MASK) $(@D)/$*.tsv; \
	else \
	  awk '$$6 < 0 || $$8 < 0 { print "eco-metal-route: negative slack in " $$3 " at " $$4; failed = 1 } \
	    END { exit failed }' $@.new; \
	fi
	@mv $@.new $@
	$(call eco_metal_wall,time_$*)

# RECORD
ECO_METAL_STEPS = edit route check extract gds mask m7_bands $(addprefix time_,$(ECO_METAL_TIMINGS))

.PHONY: eco-metal-route
eco-metal-route: $(ECO_METAL_ROUTE)/eco_route.log

$(ECO_METAL_ROUTE)/eco_route.log: $(ECO_METAL_ROUTE)/mask.log $(ECO_METAL_ROUTE)/m7_bands.log \
    $(addprefix $(ECO_METAL_TIMING_DIR)/,$(addsuffix .log,$(ECO_METAL_TIMINGS)))
	@{ echo "ECO base $(abspath $(ECO_BASE_DB)), edit $(ECO_METAL_EDIT)"; \
	  grep -h '^ECO' $(@D)/route.log $(@D)/nets.log; \
	  sed -n 's/^\(INFO\|FAIL held\) layer changed: /ECO mask layer changed: /p; s/^PASS mask_compare /ECO mask /p' $(@D)/mask.log; \
	  sed -n 's/^PASS m7_signal_bands /ECO M7 bands /p' $(@D)/m7_bands.log; \
	  cat $(addprefix $(ECO_METAL_TIMING_DIR)/,$(addsuffix .log,$(ECO_METAL_TIMINGS))); \
	  cat $(foreach step,$(ECO_METAL_STEPS),$(@D)/$(step).wall); } > $@.new
	@mv $@.new $@
	@cat $@

# STAGE BAD CASES
# A synthetic edit on the base must pass the whole stage: about 20 short nets routed again, one of
# them moved onto a new net, and the inputs of one two-input NAND swapped. Each bad case must stop
# it: a moved cell, a touched net with M7 wiring, a touched net left open, another net changed,
# and negative slack. Router violations and global-route overflow are not provoked.
ECO_METAL_SELFTEST_DIR ?= build/eco-metal-selftest
ECO_METAL_SELFTEST      = $(abspath $(ECO_METAL_SELFTEST_DIR))

.PHONY: eco-metal-route-selftest
eco-metal-route-selftest:
	@rm -rf $(ECO_METAL_SELFTEST)
	@mkdir -p $(addprefix $(ECO_METAL_SELFTEST)/,good/map moved/map held/map sdc faults)
	$(ORFS) WORK_HOME=$(ECO_METAL_SELFTEST)/flow NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/tests/cases/eco_metal_synthetic.tcl \
	  RUN_LOG_NAME_STEM=synthetic CASE_INPUT=$(abspath $(ECO_BASE_DB)) CASE_OUTPUT=$(ECO_METAL_SELFTEST)/good/map \
	  > $(ECO_METAL_SELFTEST)/synthetic.log 2>&1 || { tail -n 20 $(ECO_METAL_SELFTEST)/synthetic.log; exit 1; }
	@$(MAKE) --no-print-directory eco-metal-route ECO_METAL_DIR=$(ECO_METAL_SELFTEST)/good ECO_METAL_MAPPED= \
	  > $(ECO_METAL_SELFTEST)/good.log 2>&1 || { tail -n 30 $(ECO_METAL_SELFTEST)/good.log; \
	  echo "eco-metal-route-selftest: the synthetic edit did not pass the stage"; exit 1; }
	@grep '^ECO \(nets rerouted\|layers changed\|mask [0-9]\|router\)' $(ECO_METAL_SELFTEST)/good/route/eco_route.log
	cat $(ECO_METAL_SELFTEST)/good/map/edit.tcl tests/cases/eco_moved_cell.tcl > $(ECO_METAL_SELFTEST)/moved/map/edit.tcl
	cp $(ECO_METAL_SELFTEST)/good/map/touched_nets.txt $(ECO_METAL_SELFTEST)/moved/map/
	@if $(MAKE) --no-print-directory ECO_METAL_DIR=$(ECO_METAL_SELFTEST)/moved ECO_METAL_MAPPED= $(ECO_METAL_SELFTEST)/moved/route/edited.odb \
	    > $(ECO_METAL_SELFTEST)/moved.log 2>&1; then \
	  echo "eco-metal-route-selftest: the stage passed a moved cell"; exit 1; fi
	@grep '^FAIL eco_cells 1 cells moved' $(ECO_METAL_SELFTEST)/moved.log
	cp $(ECO_METAL_SELFTEST)/good/map/edit.tcl $(ECO_METAL_SELFTEST)/held/map/
	cp $(ECO_METAL_SELFTEST)/good/map/touched_nets_held.txt $(ECO_METAL_SELFTEST)/held/map/touched_nets.txt
	@if $(MAKE) --no-print-directory ECO_METAL_DIR=$(ECO_METAL_SELFTEST)/held ECO_METAL_MAPPED= $(ECO_METAL_SELFTEST)/held/route/edited.odb \
	    > $(ECO_METAL_SELFTEST)/held.log 2>&1; then \
	  echo "eco-metal-route-selftest: the stage passed a touched net with M7 wiring"; exit 1; fi
	@grep '^INFO touched net with held wiring: .*M7' $(ECO_METAL_SELFTEST)/held.log
	python3 tests/cases/eco_def_faults.py $(ECO_METAL_SELFTEST)/good/route/eco.def $(ECO_METAL_SELFTEST)/good/map/touched_nets.txt \
	  $(ECO_METAL_SELFTEST)/faults/open.def $(ECO_METAL_SELFTEST)/faults/other.def
	@for fault in open other; do \
	  if python3 scripts/eco_def_check.py nets $(ECO_BASE_DEF) $(ECO_METAL_SELFTEST)/faults/$$fault.def \
	      --touched $(ECO_METAL_SELFTEST)/good/map/touched_nets.txt --lefs $(ECO_METAL_SELFTEST)/good/route/edited_lefs.txt \
	      > $(ECO_METAL_SELFTEST)/faults/$$fault.log; then \
	    echo "eco-metal-route-selftest: the net check passed the $$fault case"; exit 1; fi; \
	done
	@grep -h '^FAIL eco_nets 1 touched nets open' $(ECO_METAL_SELFTEST)/faults/open.log
	@grep -h '^FAIL eco_nets 1 nets outside the touched list' $(ECO_METAL_SELFTEST)/faults/other.log
	printf 'source $(abspath $(dir $(FLOW_SDC)))/func.sdc\nset_clock_uncertainty -setup 100 [get_clocks core_clk]\n' \
	  > $(ECO_METAL_SELFTEST)/sdc/func.sdc
	@if $(MAKE) --no-print-directory ECO_METAL_DIR=$(ECO_METAL_SELFTEST)/good ECO_METAL_MAPPED= ECO_METAL_SDC_DIR=$(ECO_METAL_SELFTEST)/sdc \
	    ECO_METAL_TIMING_DIR=$(ECO_METAL_SELFTEST)/good/route/timing-bad $(ECO_METAL_SELFTEST)/good/route/timing-bad/func_slow.log \
	    > $(ECO_METAL_SELFTEST)/slack.log 2>&1; then \
	  echo "eco-metal-route-selftest: the stage passed negative setup slack"; exit 1; fi
	@grep '^eco-metal-route: negative slack in func at slow' $(ECO_METAL_SELFTEST)/slack.log
	@echo "eco-metal-route-selftest: the synthetic edit passes and the bad cases fail as they must"

# MASK BAD CASES
# One box added on M7 and one inverter moved by a site in copies of the ECO's GDS: the comparison
# must fail on both and name the held layers.
.PHONY: eco-mask-selftest
eco-mask-selftest: $(ECO_METAL_ROUTE)/eco.gds
	@mkdir -p $(ECO_METAL_ROUTE)/mask-selftest
	$(ECO_METAL_PYTHON) tests/cases/mask_faults.py $< $(ECO_METAL_ROUTE)/mask-selftest/box.gds box 70 0
	$(ECO_METAL_PYTHON) tests/cases/mask_faults.py $< $(ECO_METAL_ROUTE)/mask-selftest/move.gds move
	@for fault in box move; do \
	  if $(ECO_METAL_PYTHON) scripts/mask_compare.py $(ECO_BASE_GDS) $(ECO_METAL_ROUTE)/mask-selftest/$$fault.gds \
	      --tech $(ECO_METAL_LYT) --allowed "$(ECO_METAL_LAYERS)" > $(ECO_METAL_ROUTE)/mask-selftest/$$fault.log; then \
	    echo "eco-mask-selftest: the comparison passed the $$fault case"; exit 1; fi; \
	done
	@grep '^FAIL held layer changed: M7 ' $(ECO_METAL_ROUTE)/mask-selftest/box.log
	@grep '^FAIL held layer changed: M1 ' $(ECO_METAL_ROUTE)/mask-selftest/move.log
	@grep -h '^FAIL mask_compare' $(ECO_METAL_ROUTE)/mask-selftest/box.log $(ECO_METAL_ROUTE)/mask-selftest/move.log
	@echo "eco-mask-selftest: the bad cases fail as they must"
