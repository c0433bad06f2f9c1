# CAPTURE TIMING
# Capture is not a sign-off mode. The routed block is timed in it at SS and at FF, each corner in a
# session of its own, and the FF session writes the capture mask of the endpoints that miss.
CAPTURE_DB   ?= $(FINAL_DB)
CAPTURE_SPEF ?= $(FINAL_SPEF)
CAPTURE_SDC  ?= $(CURDIR)/constraints/capture.sdc
CAPTURE_MASK_LISTED ?= $(CURDIR)/handoff/capture_mask.tsv
CAPTURE_CHAIN_ORDER ?= $(CURDIR)/handoff/chain_order.tsv
CAPTURE_DIR   = $(LAYOUT_FLOW)/capture
CAPTURE_MASK ?= $(abspath $(CAPTURE_DIR))/capture_mask.tsv

CAPTURE_THREADS ?= 4

CAPTURE_SESSION = $(LAYOUT_ORFS) run NUM_CORES=$(CAPTURE_THREADS) RUN_SCRIPT=$(CURDIR)/scripts/capture_timing.tcl \
	CAPTURE_DB=$(CAPTURE_DB) CAPTURE_SPEF=$(CAPTURE_SPEF) CAPTURE_CHAIN_ORDER=$(CAPTURE_CHAIN_ORDER)

# $(1) is the corner, $(2) the constraints, $(3) the mask file to write or nothing, $(4) the log and
# $(5) a listed mask in place of CAPTURE_MASK_LISTED. A constraint that matches nothing fails the
# session, as does a log without its result line.
define capture_corner
$(CAPTURE_SESSION) CORNERS=$(1) CAPTURE_SDC=$(2) CAPTURE_MASK=$(3) CAPTURE_MASK_LISTED=$(or $(5),$(CAPTURE_MASK_LISTED)) \
  RUN_LOG_NAME_STEM=$(basename $(notdir $(4))) > $(4) 2>&1; \
  status=$$?; \
  grep -h '^PASS\|^FAIL\|^LISTED\|^INFO mask\|passed,' $(4); \
  if grep -E 'STA-[0-9]+\] .*(not found|matches nothing|does nothing)' $(4); then \
    echo "capture-timing: a constraint matches nothing at $(1)"; status=1; fi; \
  grep -q ' passed, [0-9]* failed' $(4) || { echo "capture-timing: no result line at $(1)"; tail -5 $(4); status=1; }; \
  test $$status = 0
endef

.PHONY: capture-timing capture-timing-selftest capture-mask
# The ECO stage repairs the capture misses of the routed block, so the committed mask
# (handoff/capture_mask.tsv) is empty unless a miss could not be repaired, and the test program
# masks what it lists. The check passes while every miss is in that file and every entry written
# at FF still misses. The mask that this run would write lands in the build folder, and
# capture-mask copies it over the committed one.
capture-timing: $(LAYOUT)
	@mkdir -p $(CAPTURE_DIR)
	@status=0; \
	{ $(call capture_corner,slow,$(CAPTURE_SDC),,$(CAPTURE_DIR)/capture_slow.log); } || status=1; \
	{ $(call capture_corner,fast,$(CAPTURE_SDC),$(CAPTURE_MASK),$(CAPTURE_DIR)/capture_fast.log); } || status=1; \
	exit $$status

capture-mask: final
	-$(MAKE) --no-print-directory capture-timing CAPTURE_MASK_LISTED=
	test -f $(CAPTURE_MASK)
	cp $(CAPTURE_MASK) handoff/capture_mask.tsv

# The first bad case leaves scan_en high, so G1 and G0 take tck through their stagger delays and
# the paths from G1 into G0 miss hold. The check must fail at FF and name both faults. The second
# lists release 1.0's worst capture miss, which the ECO stage repairs, as a stale mask entry.
capture-timing-selftest: $(LAYOUT)
	@mkdir -p $(CAPTURE_DIR)
	sed 's/^set_case_analysis 0 \[get_ports scan_en\]/set_case_analysis 1 [get_ports scan_en]/' \
	  $(CAPTURE_SDC) > $(CAPTURE_DIR)/staggered.sdc
	@grep -q '^set_case_analysis 1 \[get_ports scan_en\]' $(CAPTURE_DIR)/staggered.sdc || \
	  { echo "capture-timing-selftest: the bad case was not built"; exit 1; }
	@if { $(call capture_corner,fast,$(abspath $(CAPTURE_DIR))/staggered.sdc,,$(CAPTURE_DIR)/selftest.log); } \
	    > $(CAPTURE_DIR)/selftest.out; then \
	  echo "capture-timing-selftest: the check passed roots on their stagger delays"; exit 1; fi
	@grep '^FAIL root_g0 ' $(CAPTURE_DIR)/selftest.log || \
	  { echo "capture-timing-selftest: G0's delayed root not reported"; exit 1; }
	@grep -m 3 '^INFO failing_hold .* (g1) into the g0 domain' $(CAPTURE_DIR)/selftest.log || \
	  { echo "capture-timing-selftest: the hold misses from G1 into G0 not reported"; exit 1; }
	@grep '^FAIL hold_fast ' $(CAPTURE_DIR)/selftest.log
	@if { $(call capture_corner,fast,$(CAPTURE_SDC),,$(CAPTURE_DIR)/selftest_stale.log,$(CURDIR)/tests/cases/capture_mask_stale.tsv); } \
	    > $(CAPTURE_DIR)/selftest_stale.out; then \
	  echo "capture-timing-selftest: the check passed a stale mask entry"; exit 1; fi
	@grep '^FAIL capture_mask_fast ' $(CAPTURE_DIR)/selftest_stale.log || \
	  { echo "capture-timing-selftest: the stale mask entry not reported"; exit 1; }
	@echo "capture-timing-selftest: the bad cases fail as they must"
