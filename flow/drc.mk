# DRC DRAWS
# The sign-off DRC reads a random sample of the die's windows, drawn anew for each seed. Each draw
# runs in a folder of its own (default for the draw without a seed, sN for seed N), one at a time,
# and is run again only when the final layout, the sign-off configuration or its seed changes.
# Release 1.0 needed 14 draws of 107 windows for 95% of the die: the default draw, seed 23 and
# seeds 101 to 112.
DRC_DRAWS_DIR ?= $(LAYOUT_BUILD)/drc-draws
DRC_SEEDS     ?= default 23 $(shell seq 101 112)
DRC_JOBS      ?= $(SIGNOFF_JOBS)
DRC_DRAW_DIRS  = $(foreach seed,$(DRC_SEEDS),$(DRC_DRAWS_DIR)/$(if $(filter default,$(seed)),default,s$(seed)))
DRC_SHARED     = signoff/kinneret_eft.limits.toml signoff/kinneret_eft.common.toml signoff/power_sources.toml

# A revision's draws read its own configuration, but are redone only when its layout or the
# shared settings change, since its goals, benches and tables do not reach the deck.
ifeq ($(REVISION),)
DRC_CONFIG     = signoff/kinneret_eft.toml
DRC_LAYOUT     = build/flow/final.def build/flow/final.gds
DRC_INPUTS     = build/flow/final.def build/flow/final.gds signoff/kinneret_eft.toml $(DRC_SHARED) design.json
else
DRC_CONFIG     = signoff/kinneret_eft_$(REVISION).toml
DRC_LAYOUT     = build/eco-$(REVISION)/route/eco.def build/eco-$(REVISION)/route/eco.gds
DRC_INPUTS     = $(FINAL_DEF) $(FINAL_GDS) $(DRC_SHARED)
endif

.PHONY: drc-draws drc-draws-table drc-draws-selftest
drc-draws: $(addsuffix .sha256,$(DRC_DRAW_DIRS))
	$(MAKE) --no-print-directory drc-draws-table

drc-draws-table:
	python3 scripts/drc_draws.py --layout $(DRC_LAYOUT) $(DRC_DRAW_DIRS) | tee $(DRC_DRAWS_DIR)/draws.txt

# A draw with judged markers still writes its report, which the table then fails on. A draw that
# writes none fails here.
$(DRC_DRAWS_DIR)/%.sha256: $(LAYOUT) FORCE
	@mkdir -p $(DRC_DRAWS_DIR)
	@{ echo "seed $*"; sha256sum $(DRC_INPUTS); } > $@.new
	@if cmp -s $@.new $@ && test -f $(DRC_DRAWS_DIR)/$*/report.json; then rm $@.new; else \
	  rm -f $@; echo "drc draw $* in $(DRC_DRAWS_DIR)/$*"; \
	  signoff run -j $(DRC_JOBS) $(DRC_CONFIG) --only drc $(if $(filter default,$*),,--seed $(*:s%=%)) \
	    --out $(DRC_DRAWS_DIR)/$* > $(DRC_DRAWS_DIR)/$*.log 2>&1; \
	  tail -n 3 $(DRC_DRAWS_DIR)/$*.log; \
	  test -f $(DRC_DRAWS_DIR)/$*/report.json || { echo "drc draw $*: no report"; exit 1; }; \
	  mv $@.new $@; fi

# The table must read a sign-off report and fail on a missing one, on one that is no JSON, on one
# without its window count and on one without the layout's hashes.
DRC_SELFTEST_REPORT ?= $(LAYOUT_SIGNOFF)/report.json
DRC_SELFTEST = $(DRC_DRAWS_DIR)/selftest
DRC_SELFTEST_CASES = s1 s2 s3 s4

drc-draws-selftest:
	@test -f $(DRC_SELFTEST_REPORT) || { echo "drc-draws-selftest: no report $(DRC_SELFTEST_REPORT)"; exit 1; }
	@rm -rf $(DRC_SELFTEST) && mkdir -p $(addprefix $(DRC_SELFTEST)/,default $(DRC_SELFTEST_CASES))
	cp $(DRC_SELFTEST_REPORT) $(DRC_SELFTEST)/default/report.json
	python3 scripts/drc_draws.py --layout $(DRC_LAYOUT) $(DRC_SELFTEST)/default
	head -c 2000 $(DRC_SELFTEST_REPORT) > $(DRC_SELFTEST)/s2/report.json
	sed 's/the deck ran on [0-9]* of/the deck ran on some of/' $(DRC_SELFTEST_REPORT) > $(DRC_SELFTEST)/s3/report.json
	sed 's|"$(firstword $(DRC_LAYOUT))"|"moved.def"|g' $(DRC_SELFTEST_REPORT) > $(DRC_SELFTEST)/s4/report.json
	@for case in $(DRC_SELFTEST_CASES); do \
	  if python3 scripts/drc_draws.py --layout $(DRC_LAYOUT) $(DRC_SELFTEST)/default $(DRC_SELFTEST)/$$case \
	      > $(DRC_SELFTEST)/$$case.log 2>&1; then \
	    echo "drc-draws-selftest: the table read a bad report ($$case)"; exit 1; fi; \
	done
	@grep -q 'No such file' $(DRC_SELFTEST)/s1.log || { echo "drc-draws-selftest: the missing report was not named"; exit 1; }
	@grep -q 'not JSON' $(DRC_SELFTEST)/s2.log || { echo "drc-draws-selftest: the cut report was not named"; exit 1; }
	@grep -q 'no count of the windows' $(DRC_SELFTEST)/s3.log || { echo "drc-draws-selftest: the missing count was not named"; exit 1; }
	@grep -q 'no hash of $(firstword $(DRC_LAYOUT))' $(DRC_SELFTEST)/s4.log || { echo "drc-draws-selftest: the missing layout was not named"; exit 1; }
	@cat $(addprefix $(DRC_SELFTEST)/,$(addsuffix .log,$(DRC_SELFTEST_CASES)))
	@echo "drc-draws-selftest: the bad cases fail as they must"
