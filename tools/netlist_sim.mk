NSIM_BUILD ?= $(LAYOUT_BUILD)/nsim
FINAL_NETLIST ?= $(FINAL_NETLIST_V)
CHAIN_ORDER_FILE ?= $(LAYOUT_FLOW)/chain_order.tsv
NSIM_THREADS ?= 4

.PHONY: chain-flush chain-flush-selftest mbist-netlist mbist-netlist-selftest
.PHONY: reset-four-state reset-four-state-selftest bench-netlist

# CELL MODELS
# Zero-delay models from the slow-corner Liberty of every flavour the layout may use.
NSIM_LIBERTY = $(foreach family,INVBUF AO OA SIMPLE SEQ,$(foreach flavour,RVT LVT SLVT,\
  $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_*))))
# The models do not depend on the layout, and their rule is read before the layout is selected, so
# they stay in the base's folder.
NSIM_CELLS = build/nsim/cells.v
NSIM_MACROS = models/fakeram7_64x256.v models/fakeregfile_128x64.v

$(NSIM_CELLS): tests/netlist/liberty_cells.py
	@mkdir -p $(@D)
	python3 tests/netlist/liberty_cells.py $@ $(NSIM_LIBERTY)

# SIMULATOR
# Four states, no timing checks, every register starting at X.
poppy_run = poppy sim --timescale 1ns/1ps -nospecify --threads $(NSIM_THREADS) --top $(1) $(2)

# NETLIST TESTBENCH IN VERILATOR
# The top-level testbench on the final netlist, built as the sign-off gate simulation builds it
# (cells from Liberty, no delays, two states from a random start).
NETLIST_TEST ?= resets
NSIM_VERILATOR = $(NSIM_BUILD)/bench-netlist

bench-netlist: $(NSIM_CELLS)
	@test -f $(FINAL_NETLIST) || { echo "bench-netlist: missing $(FINAL_NETLIST)"; exit 1; }
	rm -rf $(NSIM_VERILATOR)
	mkdir -p $(NSIM_VERILATOR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module eft_tb \
	  --Mdir $(NSIM_VERILATOR) -o bench --output-split-cfuncs 1000 -j $(NSIM_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(NSIM_CELLS) $(NSIM_MACROS) $(FINAL_NETLIST) tb/eft_tb.sv > $(NSIM_VERILATOR)/build.log 2>&1
	$(NSIM_VERILATOR)/bench +test=$(NETLIST_TEST) +period_ns=0.833 +verilator+rand+reset+2 +verilator+seed+1 \
	  > $(NSIM_BUILD)/bench-netlist-$(NETLIST_TEST).log 2>&1 || true
	@tail -n 3 $(NSIM_BUILD)/bench-netlist-$(NETLIST_TEST).log
	@test "$$(grep -v '^- \|^$$' $(NSIM_BUILD)/bench-netlist-$(NETLIST_TEST).log | tail -n 1)" = "BENCH PASS"

# CHAIN FLUSH
# The run fails on any FAIL line, on a missing summary and on a non-zero exit of the simulator.
CHAIN_FLUSH_DIR ?= $(NSIM_BUILD)/chain-flush

chain-flush: $(NSIM_CELLS)
	@test -f $(FINAL_NETLIST) || { echo "FAIL chain-flush: missing $(FINAL_NETLIST)"; exit 1; }
	@test -f $(CHAIN_ORDER_FILE) || { echo "FAIL chain-flush: missing $(CHAIN_ORDER_FILE)"; exit 1; }
	@mkdir -p $(CHAIN_FLUSH_DIR)
	python3 tests/netlist/chain_table.py $(CHAIN_ORDER_FILE) $(CHAIN_FLUSH_DIR)/chains.txt \
	  $(CHAIN_FLUSH_DIR)/chain_cells.svh
	$(call poppy_run,chain_flush_tb,-I$(CHAIN_FLUSH_DIR) $(NSIM_CELLS) $(NSIM_MACROS) $(FINAL_NETLIST) \
	  tests/netlist/chain_flush_tb.sv +chains=$(CHAIN_FLUSH_DIR)/chains.txt) > $(CHAIN_FLUSH_DIR)/run.log 2>&1; \
	  echo "exit $$?" >> $(CHAIN_FLUSH_DIR)/run.log
	@grep '^PASS\|^FAIL\|^chain-flush:\|^chain [0-9]* position\|^exit' $(CHAIN_FLUSH_DIR)/run.log || true
	@grep -q '^exit 0$$' $(CHAIN_FLUSH_DIR)/run.log && ! grep -q '^FAIL' $(CHAIN_FLUSH_DIR)/run.log && \
	  grep -q '^chain-flush: 16 passed, 0 failed' $(CHAIN_FLUSH_DIR)/run.log

# The bad cases cut chain 5 in the middle and swap two of its neighbours. Each must fail on
# chain 5 alone.
chain-flush-selftest: $(NSIM_CELLS)
	@test -f $(FINAL_NETLIST) || { echo "FAIL chain-flush-selftest: missing $(FINAL_NETLIST)"; exit 1; }
	@test -f $(CHAIN_ORDER_FILE) || { echo "FAIL chain-flush-selftest: missing $(CHAIN_ORDER_FILE)"; exit 1; }
	@mkdir -p $(NSIM_BUILD)/chain-cut $(NSIM_BUILD)/chain-swap
	python3 tests/netlist/break_chain.py $(FINAL_NETLIST) $(CHAIN_ORDER_FILE) $(NSIM_BUILD)/chain-cut/netlist.v \
	  --chain 5 --mode cut
	python3 tests/netlist/break_chain.py $(FINAL_NETLIST) $(CHAIN_ORDER_FILE) $(NSIM_BUILD)/chain-swap/netlist.v \
	  --chain 5 --mode swap
	@for case in cut swap; do \
	  if $(MAKE) --no-print-directory chain-flush FINAL_NETLIST=$(NSIM_BUILD)/chain-$$case/netlist.v \
	      CHAIN_FLUSH_DIR=$(NSIM_BUILD)/chain-$$case > $(NSIM_BUILD)/chain-$$case/make.log 2>&1; then \
	    echo "chain-flush-selftest: the check passed chain 5 $$case"; exit 1; \
	  fi; \
	  grep -q '^FAIL chain_5 ' $(NSIM_BUILD)/chain-$$case/run.log || \
	    { echo "chain-flush-selftest: chain 5 $$case not reported"; exit 1; }; \
	  test "$$(grep -c '^FAIL' $(NSIM_BUILD)/chain-$$case/run.log)" = 1 || \
	    { echo "chain-flush-selftest: chain 5 $$case reported on other chains too"; exit 1; }; \
	  grep '^FAIL\|passed,' $(NSIM_BUILD)/chain-$$case/run.log; \
	done
	@echo "chain-flush-selftest: the bad cases fail as they must"

# MEMORY BIST ON THE NETLIST
# A clean run, then a stuck-at-0 fault in one bank and in one record macro and a stuck-at-1 fault
# in the same record macro, each of which must set its own fail bit alone. The macro models take
# the instance by the end of its path.
MBIST_DIR = $(NSIM_BUILD)/mbist
MBIST_BANK = g_lane[1].u_lane.g_bank[1].u_bank.u_macro
MBIST_BANK_BIT = 5
MBIST_RECORD = u_solver.g_record[2].u_record.u_macro
MBIST_RECORD_BIT = 12

# $(1) is the run name, $(2) the plusargs, $(3) the text the fault model must print, if any, and
# $(4) the stuck value that it must print (0 if empty).
define mbist_run
$(call poppy_run,mbist_tb,$(NSIM_CELLS) $(NSIM_MACROS) $(FINAL_NETLIST) tests/netlist/mbist_tb.sv $(2)) \
  > $(MBIST_DIR)/$(1).log 2>&1; echo "exit $$?" >> $(MBIST_DIR)/$(1).log
@echo "$(1):"; grep '^FAIL\|^PASS done\|passed,\|stuck-at\|^exit' $(MBIST_DIR)/$(1).log || true
@grep -q '^exit 0$$' $(MBIST_DIR)/$(1).log && ! grep -q '^FAIL' $(MBIST_DIR)/$(1).log && \
  grep -q '^mbist-netlist: 15 passed, 0 failed' $(MBIST_DIR)/$(1).log
$(if $(3),@grep -q 'stuck-at-$(or $(4),0) .*$(3)' $(MBIST_DIR)/$(1).log || \
  { echo "FAIL $(1): no macro took the fault"; exit 1; })
endef

mbist-netlist: $(NSIM_CELLS)
	@test -f $(FINAL_NETLIST) || { echo "FAIL mbist-netlist: missing $(FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(MBIST_DIR)
	$(call mbist_run,clean,)
	$(call mbist_run,bank,+mbist_fault=$(MBIST_BANK) +mbist_fail_bit=$(MBIST_BANK_BIT),g_bank\[1\])
	$(call mbist_run,record,+mbist_fault=$(MBIST_RECORD) +mbist_fail_bit=$(MBIST_RECORD_BIT),g_record\[2\])
	$(call mbist_run,record-stuck1,+mbist_fault=$(MBIST_RECORD) +mbist_stuck=1 +mbist_fail_bit=$(MBIST_RECORD_BIT),g_record\[2\],1)
	@echo "mbist-netlist: clean run and the three faults pass"

# The bad case is the bank fault with the check told to expect the record's bit. It must fail on
# both bits.
mbist-netlist-selftest: $(NSIM_CELLS)
	@test -f $(FINAL_NETLIST) || { echo "FAIL mbist-netlist-selftest: missing $(FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(MBIST_DIR)
	@if $(MAKE) --no-print-directory mbist-selftest-run > $(MBIST_DIR)/selftest.make.log 2>&1; then \
	  echo "mbist-netlist-selftest: the check passed a fault in the wrong macro"; exit 1; \
	fi
	@grep -q '^FAIL macro_$(MBIST_BANK_BIT) .* fail 1 expected 0' $(MBIST_DIR)/selftest.log && \
	  grep -q '^FAIL macro_$(MBIST_RECORD_BIT) .* fail 0 expected 1' $(MBIST_DIR)/selftest.log || \
	  { echo "mbist-netlist-selftest: the wrong bit was not reported"; exit 1; }
	@grep '^FAIL\|passed,' $(MBIST_DIR)/selftest.log
	@echo "mbist-netlist-selftest: the bad case fails as it must"

.PHONY: mbist-selftest-run
mbist-selftest-run:
	$(call mbist_run,selftest,+mbist_fault=$(MBIST_BANK) +mbist_fail_bit=$(MBIST_RECORD_BIT),g_bank\[1\])

# FOUR-STATE RESET
# Every register starts unknown. The RTL run is required, and the final netlist runs too.
RESET_DIR = $(NSIM_BUILD)/reset
# A revision's RTL is its patched copy, whose design.json names the files from the project's root.
RESET_RTL_DIR = $(if $(REVISION),$(REVISION_SRC),.)
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(RESET_RTL_DIR)/design.json'))['files']))")

# $(1) is the run name and $(2) the design files.
define reset_run
$(call poppy_run,reset_tb,$(NSIM_CELLS) $(NSIM_MACROS) $(2) tests/netlist/reset_tb.sv) \
  > $(RESET_DIR)/$(1).log 2>&1; echo "exit $$?" >> $(RESET_DIR)/$(1).log
@echo "$(1):"; grep '^FAIL\|^PASS\|passed,\|^exit' $(RESET_DIR)/$(1).log || true
@grep -q '^exit 0$$' $(RESET_DIR)/$(1).log && ! grep -q '^FAIL' $(RESET_DIR)/$(1).log && \
  grep -q '^reset-four-state: 6 passed, 0 failed' $(RESET_DIR)/$(1).log
endef

reset-four-state: $(NSIM_CELLS)
	@test -f $(FINAL_NETLIST) || { echo "FAIL reset-four-state: missing $(FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(RESET_DIR)
	$(call reset_run,rtl,$(RTL_FILES))
	$(call reset_run,netlist,$(FINAL_NETLIST))
	@echo "reset-four-state: RTL and netlist pass"

# The bad case is a copy of the RTL in which upd_valid loses its reset.
reset-four-state-selftest: $(NSIM_CELLS)
	@mkdir -p $(RESET_DIR)
	cd $(RESET_RTL_DIR) && sh $(CURDIR)/tests/netlist/drop_reset.sh $(abspath $(RESET_DIR))/bad_rtl
	@if $(MAKE) --no-print-directory reset-selftest-run > $(RESET_DIR)/selftest.make.log 2>&1; then \
	  echo "reset-four-state-selftest: the check passed upd_valid without reset"; exit 1; \
	fi
	@grep -q '^FAIL upd_valid ' $(RESET_DIR)/selftest.log || \
	  { echo "reset-four-state-selftest: upd_valid not reported"; exit 1; }
	@grep '^FAIL\|passed,' $(RESET_DIR)/selftest.log
	@echo "reset-four-state-selftest: the bad case fails as it must"

.PHONY: reset-selftest-run
reset-selftest-run:
	$(call reset_run,selftest,$(addprefix $(RESET_DIR)/bad_rtl/,$(notdir $(RTL_FILES))))
