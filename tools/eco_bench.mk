ECO_NAME       ?= close_hold
ECO_METAL_DIR  ?= build/eco-$(ECO_NAME)
ECO_BASE_V     ?= $(FLOW_BUILD)/eco/7_eco.v
ECO_ROUTED_V   ?= $(ECO_METAL_DIR)/route/eco.v

ECO_BENCH_DIR      ?= $(ECO_METAL_DIR)/bench
ECO_BENCH_BASE_DIR ?= $(ECO_BENCH_DIR)/base
ECO_BENCH_ECO_DIR  ?= $(ECO_BENCH_DIR)/eco
ECO_BENCH_LOGS     ?= $(ECO_BENCH_DIR)/logs
ECO_BENCH_TOP      ?= close_hold_tb
ECO_BENCH_TESTS    ?= hold hold_reset hold_hreset first_access
ECO_BENCH_THREADS  ?= 4
ECO_BENCH_PERIOD   ?= 0.833
ECO_BENCH_SEED     ?= 1
ECO_BENCH_TIMEOUT  ?= 300

.PHONY: eco-bench eco-bench-base eco-bench-selftest

# BENCH AND CELLS
# The bench patch is applied alone to an empty folder, since the netlist stands in for the RTL.
ECO_BENCH_SOURCE = $(ECO_BENCH_DIR)/src/tb/$(ECO_BENCH_TOP).sv
ECO_BENCH_CELLS  = $(ECO_BENCH_DIR)/cells.v
ECO_BENCH_MACROS = models/fakeram7_64x256.v models/fakeregfile_128x64.v

$(ECO_BENCH_SOURCE): eco/$(ECO_NAME)/bench.patch
	rm -rf $(ECO_BENCH_DIR)/src
	mkdir -p $(ECO_BENCH_DIR)/src
	patch -d $(ECO_BENCH_DIR)/src -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$<
	@test -f $@ || { echo "FAIL: eco/$(ECO_NAME)/bench.patch does not add tb/$(ECO_BENCH_TOP).sv"; exit 1; }

$(ECO_BENCH_CELLS): tests/netlist/liberty_cells.py
	@mkdir -p $(@D)
	python3 tests/netlist/liberty_cells.py $@ $(NSIM_LIBERTY)

# NETLIST BUILD
# Built as the sign-off gate simulation builds a netlist: cells from Liberty without delays, two
# states, a random start. A build takes several minutes on the full netlist, so it is redone only
# when the netlist, the bench, the cells or these options change.
ECO_BENCH_OPTIONS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module $(ECO_BENCH_TOP) -o bench --output-split-cfuncs 1000 -j $(ECO_BENCH_THREADS) \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# A netlist written with its physical cells (decaps, fillers, taps) has them without connections
# and without a Liberty function, so the build takes a copy without any instance that has no
# connection.
ECO_BENCH_DROP = /^ *[A-Za-z0-9_]+ +[^ ]+ *\( *\);$$/d

# $(1) is the build folder and $(2) the netlist.
define eco_bench_build
@test -f $(2) || { echo "FAIL $@: missing netlist $(2)"; exit 1; }
@mkdir -p $(1)
@{ echo '$(ECO_BENCH_OPTIONS) $(ECO_BENCH_DROP)'; cat $(2) $(ECO_BENCH_SOURCE) $(ECO_BENCH_CELLS) $(ECO_BENCH_MACROS) | sha256sum; } \
  > $(1)/inputs.sha256.new
@if cmp -s $(1)/inputs.sha256.new $(1)/inputs.sha256 && test -x $(1)/obj/bench; then \
  rm $(1)/inputs.sha256.new; echo "$@: bench on $(2) is up to date"; \
else \
  rm -rf $(1)/obj $(1)/inputs.sha256; echo "$@: building the bench on $(2)"; \
  sed -E '$(ECO_BENCH_DROP)' $(2) > $(1)/netlist.v && \
  verilator $(ECO_BENCH_OPTIONS) --Mdir $(1)/obj $(ECO_BENCH_CELLS) $(ECO_BENCH_MACROS) $(1)/netlist.v \
    $(ECO_BENCH_SOURCE) > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; echo "FAIL $@: bench build on $(2)"; exit 1; }; \
  rm $(1)/netlist.v; mv $(1)/inputs.sha256.new $(1)/inputs.sha256; \
fi
endef

# RUNS
# A loop in a netlist without delays hangs inside one time step, where the bench's own watchdog
# never fires, so each run also has a limit in seconds.
# $(1) is the build folder, $(2) the test and $(3) the log.
eco_bench_run = mkdir -p $(dir $(3)) && echo "$(2) on $(1):" && start=$$(date +%s.%N) && \
  { timeout $(ECO_BENCH_TIMEOUT) $(1)/obj/bench +test=$(2) +period_ns=$(ECO_BENCH_PERIOD) +verilator+rand+reset+2 +verilator+seed+$(ECO_BENCH_SEED) \
    > $(3) 2>&1; echo "exit $$?" >> $(3); } && \
  echo "$$start $$(date +%s.%N)" | awk '{ printf "seconds %.1f\n", $$2 - $$1 }' >> $(3) && \
  { grep '^MISMATCH\|^BENCH\|^STATUS bit 25\|^evt_ready held\|^exit\|^seconds' $(3) || true; }

# A pass is an exit of 0, no BENCH FAIL, and BENCH PASS as the last line that the bench printed.
eco_bench_passed = grep -q '^exit 0$$' $(1) && ! grep -q 'BENCH FAIL' $(1) && \
  test "$$(grep -v '^- \|^exit \|^seconds \|^$$' $(1) | tail -n 1)" = "BENCH PASS"

# The expected miss on the base is one MISMATCH, the bit 25 check after the stall of lane 0,
# which only a bench that ran that far can print.
eco_bench_missed = test "$$(grep -c '^MISMATCH' $(1))" = 1 && grep -q '^evt_ready held low after' $(1) && \
  grep -q '^MISMATCH .* phase stall lane 0: STATUS bit 25 (HOLD) still 0' $(1) && grep -q '^BENCH FAIL' $(1)

# ECO NETLIST
# Every run must pass on the routed netlist of the ECO.
eco-bench: $(ECO_BENCH_SOURCE) $(ECO_BENCH_CELLS)
	$(call eco_bench_build,$(ECO_BENCH_ECO_DIR),$(ECO_ROUTED_V))
	@for test in $(ECO_BENCH_TESTS); do \
	  $(call eco_bench_run,$(ECO_BENCH_ECO_DIR),$$test,$(ECO_BENCH_LOGS)/eco-$$test.log); \
	done
	@for test in $(ECO_BENCH_TESTS); do \
	  $(call eco_bench_passed,$(ECO_BENCH_LOGS)/eco-$$test.log) || { echo "FAIL eco-bench: $$test on $(ECO_ROUTED_V)"; exit 1; }; \
	done
	@echo "eco-bench: $(ECO_BENCH_TESTS) pass on $(ECO_ROUTED_V)"

# BASE NETLIST
# The base does not have the change, so the bench must miss there, on bit 25 and nothing before.
eco-bench-base: $(ECO_BENCH_SOURCE) $(ECO_BENCH_CELLS)
	$(call eco_bench_build,$(ECO_BENCH_BASE_DIR),$(ECO_BASE_V))
	@$(call eco_bench_run,$(ECO_BENCH_BASE_DIR),hold,$(ECO_BENCH_LOGS)/base-hold.log)
	@$(call eco_bench_missed,$(ECO_BENCH_LOGS)/base-hold.log) || \
	  { echo "FAIL eco-bench-base: the bench did not miss bit 25 alone on $(ECO_BASE_V)"; exit 1; }
	@echo "eco-bench-base: hold misses bit 25 on $(ECO_BASE_V), as it must"

# SELF-TEST
# Each target is run on the other's netlist and must fail: eco-bench on the base, where the bit
# is missing, and eco-bench-base on the ECO, where the bench passes. Each reuses the other's build.
eco-bench-selftest: $(ECO_BENCH_SOURCE) $(ECO_BENCH_CELLS)
	@mkdir -p $(ECO_BENCH_DIR)/selftest
	@if $(MAKE) --no-print-directory eco-bench ECO_ROUTED_V=$(ECO_BASE_V) ECO_BENCH_ECO_DIR=$(ECO_BENCH_BASE_DIR) \
	    ECO_BENCH_LOGS=$(ECO_BENCH_DIR)/selftest > $(ECO_BENCH_DIR)/selftest/eco-bench.log 2>&1; then \
	  echo "eco-bench-selftest: eco-bench passed the base netlist"; exit 1; \
	fi
	@grep -q '^FAIL eco-bench: hold on ' $(ECO_BENCH_DIR)/selftest/eco-bench.log && \
	  $(call eco_bench_missed,$(ECO_BENCH_DIR)/selftest/eco-hold.log) || \
	  { echo "eco-bench-selftest: eco-bench failed on the base, but not on bit 25"; exit 1; }
	@grep '^FAIL\|^MISMATCH' $(ECO_BENCH_DIR)/selftest/eco-bench.log
	@if $(MAKE) --no-print-directory eco-bench-base ECO_BASE_V=$(ECO_ROUTED_V) ECO_BENCH_BASE_DIR=$(ECO_BENCH_ECO_DIR) \
	    ECO_BENCH_LOGS=$(ECO_BENCH_DIR)/selftest > $(ECO_BENCH_DIR)/selftest/eco-bench-base.log 2>&1; then \
	  echo "eco-bench-selftest: eco-bench-base passed the ECO netlist"; exit 1; \
	fi
	@$(call eco_bench_passed,$(ECO_BENCH_DIR)/selftest/base-hold.log) || \
	  { echo "eco-bench-selftest: eco-bench-base failed on the ECO, but the bench did not pass there"; exit 1; }
	@grep '^FAIL' $(ECO_BENCH_DIR)/selftest/eco-bench-base.log
	@echo "eco-bench-selftest: both bad cases fail as they must"
