# TEST-PIN SETTLING
# How long scan_en and test_mode take to reach every load on the routed block: the SE pins of the
# scan flops and clock gates, and the selects of the root and stagger muxes. Each corner runs in
# a session of its own, the two side by side, and each must settle within the quiet time of the
# specification (section "Scan") less the SE setup and the clock uncertainty of tck.
SETTLE_DB   ?= $(FINAL_DB)
SETTLE_SPEF ?= $(FINAL_SPEF)
SETTLE_SDC  ?= $(CURDIR)/constraints/test_pins.sdc
SETTLE_DIR   = $(LAYOUT_FLOW)/settle
SETTLE_CORNERS = slow fast
SETTLE_QUIET_PS = 2500
SETTLE_SETUP_PS = 100
SETTLE_UNCERTAINTY_PS = 100

# $(1) is the constraints and $(2) the log stem. A constraint that matches nothing, a failing
# session or a log without its result line fails.
define settle_run
pids=""; for corner in $(SETTLE_CORNERS); do \
  $(LAYOUT_ORFS) run NUM_CORES=2 RUN_SCRIPT=$(CURDIR)/scripts/test_pin_settle.tcl RUN_LOG_NAME_STEM=$(2)_$$corner CORNERS=$$corner \
    SETTLE_DB=$(SETTLE_DB) SETTLE_SPEF=$(SETTLE_SPEF) SETTLE_SDC=$(1) SETTLE_QUIET_PS=$(SETTLE_QUIET_PS) \
    SETTLE_SETUP_PS=$(SETTLE_SETUP_PS) SETTLE_UNCERTAINTY_PS=$(SETTLE_UNCERTAINTY_PS) \
    > $(SETTLE_DIR)/$(2)_$$corner.log 2>&1 & pids="$$pids $$!"; \
done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
for corner in $(SETTLE_CORNERS); do \
  grep -h '^PASS\|^FAIL\|^INFO limit' $(SETTLE_DIR)/$(2)_$$corner.log; \
  if grep -E 'STA-[0-9]+\] .*(not found|matches nothing|does nothing)' $(SETTLE_DIR)/$(2)_$$corner.log; then \
    echo "test-pin-settle: a constraint matches nothing at $$corner"; status=1; fi; \
  grep -q ' passed, [0-9]* failed' $(SETTLE_DIR)/$(2)_$$corner.log || \
    { echo "test-pin-settle: no result line at $$corner"; tail -5 $(SETTLE_DIR)/$(2)_$$corner.log; status=1; }; \
done; test $$status = 0
endef

.PHONY: test-pin-settle test-pin-settle-selftest
test-pin-settle: $(LAYOUT)
	@mkdir -p $(SETTLE_DIR)
	@$(call settle_run,$(SETTLE_SDC),settle)

# The bad case doubles every late cell delay, which stands for a scan_en tree too slow for the
# quiet time. The check must fail on scan_en at SS.
test-pin-settle-selftest: $(LAYOUT)
	@mkdir -p $(SETTLE_DIR)
	{ cat $(SETTLE_SDC); echo 'set_timing_derate -late 2.0 -cell_delay'; } > $(SETTLE_DIR)/slow_tree.sdc
	@if { $(call settle_run,$(abspath $(SETTLE_DIR))/slow_tree.sdc,selftest); } > $(SETTLE_DIR)/selftest.out 2>&1; then \
	  echo "test-pin-settle-selftest: the check passed a scan_en tree beyond the quiet time"; exit 1; fi
	@grep '^FAIL scan_en_settle_slow ' $(SETTLE_DIR)/selftest.out || \
	  { echo "test-pin-settle-selftest: the late scan_en not reported"; cat $(SETTLE_DIR)/selftest.out; exit 1; }
	@echo "test-pin-settle-selftest: the bad case fails as it must"
