# CLOCK SKEW BY STEP
# Register skew of every root and of the core domain, from the tree builder to the ECO stage, each
# step and corner in a layout session of its own. The layout's own folder is read by default, and
# SKEW_FLOW names another flow folder with the same layout of results.
SKEW_DIR     ?= build/skew-steps
SKEW_FLOW    ?= $(FLOW_BUILD)
SKEW_RESULTS  = $(abspath $(SKEW_FLOW))/results/asap7/kinneret_eft/base
SKEW_HOOKS   ?= $(abspath $(SKEW_FLOW))/hooks
SKEW_ECO_DB  ?= $(abspath $(SKEW_FLOW))/eco/7_eco.odb
SKEW_ECO_SPEF ?= $(abspath $(SKEW_FLOW))/eco/7_eco.spef
SKEW_CORNERS  = slow fast
SKEW_THREADS ?= 4
# The tree hook sets clock wires to M5 (flow/cts.tcl), and the placement estimates here do the same.
# The layout tool prices clock trunks by their routing layers all the same, so the setting changes
# no figure of release 1.1.
SKEW_CLOCK_WIRE_LAYER ?= M5

# TREE BUILDER RERUN
# The flow keeps no database between the tree builder and the repair in the tree hook, so the tree
# step is run again on the layout's placement with the layout's hooks. It writes the builder's
# result and the tree after the macro clock buffers and rebalancing. Its own end result is measured
# too, and must equal the layout's repaired tree for the two to stand for the layout.
SKEW_RERUN         = $(abspath $(SKEW_DIR))/cts
SKEW_RERUN_RESULTS = $(SKEW_RERUN)/results/asap7/kinneret_eft/base
SKEW_RERUN_INPUTS  = $(SKEW_RESULTS)/3_place.odb $(SKEW_RESULTS)/3_place.sdc $(wildcard $(SKEW_HOOKS)/*) \
	scripts/skew_cts_snapshot.tcl $(layout_tool_inputs)

# Database and parasitics of each step: a placement estimate, global routes or a SPEF.
# The two estimate steps read the later databases with the placement estimate, which parts what
# the layout changed from what the estimate misjudged.
SKEW_STEPS = tree balanced rerun cts grt-est grt route-est route eco
SKEW_DB_tree           = $(SKEW_RERUN_RESULTS)/4_1_pre_repair_hold_setup.odb
SKEW_PARASITICS_tree   = placement
SKEW_DB_balanced       = $(SKEW_RERUN_RESULTS)/4_1_balanced.odb
SKEW_PARASITICS_balanced = placement
SKEW_DB_rerun          = $(SKEW_RERUN_RESULTS)/4_1_cts.odb
SKEW_PARASITICS_rerun  = placement
SKEW_DB_cts            = $(SKEW_RESULTS)/4_cts.odb
SKEW_PARASITICS_cts    = placement
SKEW_DB_grt            = $(SKEW_RESULTS)/5_1_grt.odb
SKEW_PARASITICS_grt    = global_route
SKEW_DB_grt-est        = $(SKEW_RESULTS)/5_1_grt.odb
SKEW_PARASITICS_grt-est = placement
SKEW_DB_route-est      = $(SKEW_RESULTS)/6_final.odb
SKEW_PARASITICS_route-est = placement
SKEW_DB_route          = $(SKEW_RESULTS)/6_final.odb
SKEW_PARASITICS_route  = $(SKEW_RESULTS)/6_final.spef
SKEW_DB_eco            = $(SKEW_ECO_DB)
SKEW_PARASITICS_eco    = $(SKEW_ECO_SPEF)
SKEW_SESSIONS = $(foreach step,$(SKEW_STEPS),$(foreach corner,$(SKEW_CORNERS),$(step)_$(corner)))

.PHONY: skew-steps skew-steps-selftest skew-rerun
skew-steps: $(abspath $(SKEW_DIR))/skew_steps.tsv

$(abspath $(SKEW_DIR))/skew_steps.tsv: $(addprefix $(abspath $(SKEW_DIR))/sessions/,$(addsuffix .tsv,$(SKEW_SESSIONS)))
	python3 scripts/skew_steps.py --steps "$(SKEW_STEPS)" --corners "$(SKEW_CORNERS)" \
	  --sessions $(abspath $(SKEW_DIR))/sessions --table $@ --text $(abspath $(SKEW_DIR))/skew_steps.txt \
	  --paths $(abspath $(SKEW_DIR))/skew_paths.txt
	@cat $(abspath $(SKEW_DIR))/skew_steps.txt

skew-rerun: $(SKEW_RERUN)/inputs.sha256

# Only the layout's own folder is brought up to date first.
$(SKEW_RERUN)/inputs.sha256: $(if $(filter $(abspath $(SKEW_FLOW)),$(abspath $(FLOW_BUILD))),final) FORCE
	@mkdir -p $(SKEW_RERUN_RESULTS)
	@sha256sum $(SKEW_RERUN_INPUTS) | sed 's| .*/| |' > $@.new
	@if cmp -s $@.new $@ && test -f $(SKEW_RERUN_RESULTS)/4_1_cts.odb; then rm $@.new; else \
	  rm -f $(SKEW_RERUN_RESULTS)/4_* && \
	  cp $(SKEW_RESULTS)/3_place.odb $(SKEW_RESULTS)/3_place.sdc $(SKEW_RERUN_RESULTS)/ && \
	  echo "skew-steps: running the tree step again in $(SKEW_RERUN)" && \
	  $(ORFS) DESIGN_CONFIG=$(SKEW_HOOKS)/config.mk WORK_HOME=$(SKEW_RERUN) NUM_CORES=$(SKEW_THREADS) \
	    CTS_SNAPSHOTS=1 POST_CTS_TCL=$(CURDIR)/scripts/skew_cts_snapshot.tcl \
	    SKEW_POST_CTS_TCL=$(SKEW_HOOKS)/cts_repair.tcl do-4_1_cts > $(SKEW_RERUN)/cts.log 2>&1 && \
	  mv $@.new $@ || { tail -n 20 $(SKEW_RERUN)/cts.log; rm -f $@.new; exit 1; }; fi

# Sessions run after the rerun, one thread each, so that make -j4 keeps to four. $(1) is the step,
# $(2) the corner and $(3) the folder of the output.
skew_session = $(ORFS) run DESIGN_CONFIG=$(SKEW_HOOKS)/config.mk WORK_HOME=$(abspath $(SKEW_DIR))/work NUM_CORES=1 \
  RUN_SCRIPT=$(CURDIR)/scripts/skew_steps.tcl RUN_LOG_NAME_STEM=skew_$(1)_$(2) CORNERS=$(2) \
  SKEW_STEP=$(1) SKEW_DB=$(SKEW_DB_$(1)) SKEW_PARASITICS=$(SKEW_PARASITICS_$(1)) \
  SKEW_CLOCK_WIRE_LAYER=$(SKEW_CLOCK_WIRE_LAYER) SKEW_SDC=$(abspath $(FLOW_SDC)) \
  SKEW_OUTPUT=$(3)/$(1)_$(2).tsv > $(3)/$(1)_$(2).log 2>&1

$(abspath $(SKEW_DIR))/sessions/%.tsv: FORCE | $(SKEW_RERUN)/inputs.sha256
	@mkdir -p $(@D)
	@test -n "$(SKEW_DB_$(firstword $(subst _, ,$*)))" || { echo "skew-steps: no step in $*"; exit 1; }
	$(call skew_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(@D)) || { tail -n 20 $(@:.tsv=.log); exit 1; }
	@grep '^Skew at' $(@:.tsv=.log)

# The table must stand on a good session and fail on a session without G1's row, on a missing
# session and on a session whose SPEF is missing.
SKEW_SELFTEST = $(abspath $(SKEW_DIR))/selftest
SKEW_DB_nospef = $(SKEW_ECO_DB)
SKEW_PARASITICS_nospef = $(SKEW_SELFTEST)/missing.spef

skew-steps-selftest: $(abspath $(SKEW_DIR))/sessions/eco_slow.tsv
	@rm -rf $(SKEW_SELFTEST) && mkdir -p $(SKEW_SELFTEST)/good $(SKEW_SELFTEST)/no_root $(SKEW_SELFTEST)/missing
	cp $< $(SKEW_SELFTEST)/good/eco_slow.tsv
	grep -Pv '^skew\teco\tG1\t' $< > $(SKEW_SELFTEST)/no_root/eco_slow.tsv
	python3 scripts/skew_steps.py --steps eco --corners slow --sessions $(SKEW_SELFTEST)/good \
	  --table $(SKEW_SELFTEST)/good.tsv --text $(SKEW_SELFTEST)/good.txt --paths $(SKEW_SELFTEST)/good_paths.txt
	@for case in no_root missing; do \
	  if python3 scripts/skew_steps.py --steps eco --corners slow --sessions $(SKEW_SELFTEST)/$$case \
	      --table $(SKEW_SELFTEST)/$$case.tsv --text $(SKEW_SELFTEST)/$$case.txt \
	      --paths $(SKEW_SELFTEST)/$${case}_paths.txt 2> $(SKEW_SELFTEST)/$$case.log; then \
	    echo "skew-steps-selftest: the table was written from a bad session ($$case)"; exit 1; fi; \
	done
	@grep -q 'no skew of G1' $(SKEW_SELFTEST)/no_root.log || { echo "skew-steps-selftest: the missing row was not named"; exit 1; }
	@grep -q 'no session output' $(SKEW_SELFTEST)/missing.log || { echo "skew-steps-selftest: the missing session was not named"; exit 1; }
	@if $(call skew_session,nospef,slow,$(SKEW_SELFTEST)); then \
	  echo "skew-steps-selftest: a session ran without its SPEF"; exit 1; fi
	@grep -q 'no parasitics' $(SKEW_SELFTEST)/nospef_slow.log || { echo "skew-steps-selftest: the missing SPEF was not named"; exit 1; }
	@cat $(SKEW_SELFTEST)/no_root.log $(SKEW_SELFTEST)/missing.log
	@echo "skew-steps-selftest: the bad cases fail as they must"
