# WORST PATHS
PATHS_SIGNOFF ?= $(LAYOUT_SIGNOFF)
PATHS_BUILD ?= $(LAYOUT_BUILD)/paths

.PHONY: worst-paths worst-paths-selftest

worst-paths:
	@mkdir -p $(PATHS_BUILD)
	python3 scripts/worst_paths.py $(PATHS_SIGNOFF) $(PATHS_BUILD)/worst_paths.rst
	@echo "worst-paths: tables in $(PATHS_BUILD)/worst_paths.rst"

# Each bad case is a linked copy of the sign-off timing folder with one file spoiled: the FF
# hold report of func cut inside its first path, the SS table of func without its last row,
# and the FF setup report of shift removed. With a folder that does not exist, the script must
# stop on each.
worst-paths-selftest:
	@rm -rf $(PATHS_BUILD)/cut $(PATHS_BUILD)/short $(PATHS_BUILD)/gone $(PATHS_BUILD)/missing
	@for case in cut short gone; do \
	  mkdir -p $(PATHS_BUILD)/$$case && cp -rs $(abspath $(PATHS_SIGNOFF))/timing $(PATHS_BUILD)/$$case/ || exit 1; \
	done
	@rm $(PATHS_BUILD)/cut/timing/func/FF/hold.rpt
	@cp tests/cases/paths_hold_truncated.rpt $(PATHS_BUILD)/cut/timing/func/FF/hold.rpt
	@rm $(PATHS_BUILD)/short/timing/func/SS/sta.tsv
	@head -n -1 $(PATHS_SIGNOFF)/timing/func/SS/sta.tsv > $(PATHS_BUILD)/short/timing/func/SS/sta.tsv
	@rm $(PATHS_BUILD)/gone/timing/shift/FF/setup.rpt
	@for case in cut short gone missing; do \
	  if python3 scripts/worst_paths.py $(PATHS_BUILD)/$$case > $(PATHS_BUILD)/$$case.rst 2> $(PATHS_BUILD)/$$case.log; then \
	    echo "worst-paths-selftest: the script read the '$$case' case without a failure"; exit 1; \
	  fi; \
	  cat $(PATHS_BUILD)/$$case.log; \
	done
	@grep -q 'the last path has no slack' $(PATHS_BUILD)/cut.log
	@grep -q "not 'end'" $(PATHS_BUILD)/short.log
	@grep -q 'setup.rpt is missing' $(PATHS_BUILD)/gone.log
	@grep -q 'is not a folder' $(PATHS_BUILD)/missing.log
	@echo "worst-paths-selftest: the bad cases fail as they must"
