# OWN FLOW SETTINGS
# Figures can be taken from given files in a scratch FLOW_BUILD, which then needs the flow's
# settings but no run of its own. The flow is built first only when its own results are read.
$(FLOW_HOOKS)/config.mk:
	mkdir -p $(FLOW_HOOKS)
	cp $(FLOW_SOURCES) $(FLOW_HOOKS)/

flow_results_for = $(if $(filter $(FLOW_RESULTS)/% $(ECO_DIR)/% $(addsuffix /%,$(REVISION_ROUTE)),$(1)),$(2),$(FLOW_HOOKS)/config.mk)

# A revision keeps the base's bumps, so it reads their feed points and writes none of its own.
LAYOUT_SOURCES = $(if $(REVISION),$(LAYOUT),final power-sources)

# SHIFT IR
# Cell power is taken in the place-and-route tool, and the grid is solved in the open tool, whose
# solver the sign-off IR check runs. The load case and the limit are the script's defaults.
GRID_EXE         ?= openroad
SHIFT_IR_DEF     ?= $(FINAL_DEF)
SHIFT_IR_SPEF    ?= $(FINAL_SPEF)
SHIFT_IR_SOURCES ?= $(FLOW_BUILD)/power_sources.toml
SHIFT_IR_SDC     ?= $(abspath $(dir $(FLOW_SDC)))/shift.sdc
SHIFT_IR_OUT      = $(abspath $(LAYOUT_FLOW))/shift_ir

SHIFT_IR_POWER = $(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/shift_ir.tcl NUM_CORES=4 IR_STEP=power \
	IR_DB=$(abspath $(SHIFT_IR_DEF)) IR_SPEF=$(abspath $(SHIFT_IR_SPEF)) IR_SDC=$(abspath $(SHIFT_IR_SDC))
SHIFT_IR_GRID = $(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/shift_ir.tcl NUM_CORES=4 IR_STEP=grid \
	OPENROAD_EXE=$(GRID_EXE) IR_DB=$(abspath $(SHIFT_IR_DEF)) IR_REPORT_DIR=$(SHIFT_IR_OUT)

.PHONY: shift-ir
shift-ir: $(call flow_results_for,$(SHIFT_IR_DEF),$(LAYOUT_SOURCES))
	@mkdir -p $(SHIFT_IR_OUT)
	@$(SHIFT_IR_POWER) RUN_LOG_NAME_STEM=shift_ir_power IR_POWER=$(SHIFT_IR_OUT)/power.tsv \
	  > $(SHIFT_IR_OUT)/power.log 2>&1 || { tail -n 5 $(SHIFT_IR_OUT)/power.log; exit 1; }
	@grep '^Load' $(SHIFT_IR_OUT)/power.log
	@$(SHIFT_IR_GRID) RUN_LOG_NAME_STEM=shift_ir_grid IR_POWER=$(SHIFT_IR_OUT)/power.tsv \
	  IR_SOURCES=$(abspath $(SHIFT_IR_SOURCES)) > $(SHIFT_IR_OUT)/grid.log 2>&1; status=$$?; \
	  grep '^PASS\|^FAIL\|passed,' $(SHIFT_IR_OUT)/grid.log || tail -n 5 $(SHIFT_IR_OUT)/grid.log; exit $$status

# One bad case feeds each rail at its first bump point alone, and another takes ten times the
# load. The check must fail on both rails in each.
.PHONY: shift-ir-selftest
shift-ir-selftest: $(call flow_results_for,$(SHIFT_IR_DEF),$(LAYOUT_SOURCES))
	@mkdir -p $(SHIFT_IR_OUT)
	$(SHIFT_IR_POWER) RUN_LOG_NAME_STEM=shift_ir_power IR_POWER=$(SHIFT_IR_OUT)/power.tsv > $(SHIFT_IR_OUT)/power.log 2>&1
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/power_sources_one_bump.tcl RUN_LOG_NAME_STEM=one_bump_case NUM_CORES=4 \
	  CASE_INPUT=$(abspath $(SHIFT_IR_SOURCES)) CASE_OUTPUT=$(SHIFT_IR_OUT)/one_bump.toml
	@if $(SHIFT_IR_GRID) RUN_LOG_NAME_STEM=shift_ir_one_bump IR_CASE=one_bump IR_POWER=$(SHIFT_IR_OUT)/power.tsv \
	    IR_SOURCES=$(SHIFT_IR_OUT)/one_bump.toml > $(SHIFT_IR_OUT)/selftest_one_bump.log 2>&1; then \
	  echo "shift-ir-selftest: the check passed one bump a rail"; exit 1; \
	fi
	@grep -q '^FAIL one_bump_drop_VDD .*, 1 sources' $(SHIFT_IR_OUT)/selftest_one_bump.log && \
	  grep -q '^FAIL one_bump_drop_VSS .*, 1 sources' $(SHIFT_IR_OUT)/selftest_one_bump.log || \
	  { echo "shift-ir-selftest: a rail fed at one bump is not reported"; exit 1; }
	$(SHIFT_IR_POWER) RUN_LOG_NAME_STEM=shift_ir_power_tenfold IR_CASE=tenfold IR_LOAD_FACTOR=12.5 \
	  IR_POWER=$(SHIFT_IR_OUT)/tenfold_power.tsv
	@if $(SHIFT_IR_GRID) RUN_LOG_NAME_STEM=shift_ir_tenfold IR_CASE=tenfold IR_POWER=$(SHIFT_IR_OUT)/tenfold_power.tsv \
	    IR_SOURCES=$(abspath $(SHIFT_IR_SOURCES)) > $(SHIFT_IR_OUT)/selftest_tenfold.log 2>&1; then \
	  echo "shift-ir-selftest: the check passed ten times the load"; exit 1; \
	fi
	@grep -q '^FAIL tenfold_drop_VDD' $(SHIFT_IR_OUT)/selftest_tenfold.log && \
	  grep -q '^FAIL tenfold_drop_VSS' $(SHIFT_IR_OUT)/selftest_tenfold.log || \
	  { echo "shift-ir-selftest: ten times the load is not reported"; exit 1; }
	@grep -h '^FAIL\|passed,' $(SHIFT_IR_OUT)/selftest_one_bump.log $(SHIFT_IR_OUT)/selftest_tenfold.log
	@echo "shift-ir-selftest: the bad cases fail as they must"

# HOLD BUFFERS, SLVT AND UTILIZATION
# Hold cells are traced back through the stage databases, and each mode's constraints tell
# which of them it checks.
FIGURES_DB           ?= $(FINAL_DB)
FIGURES_FLOORPLAN_DB ?= $(FLOW_RESULTS)/2_floorplan.odb
FIGURES_STAGE_DBS    ?= $(addprefix $(FLOW_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb)
FIGURES_SDC_DIR       = $(abspath $(dir $(FLOW_SDC)))

HOLD_BUFFERS = $(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl NUM_CORES=4 \
	HOLD_STAGE_DBS="$(abspath $(FIGURES_STAGE_DBS))" \
	HOLD_MODE_SDCS="func $(FIGURES_SDC_DIR)/func.sdc shift $(FIGURES_SDC_DIR)/shift.sdc mbist $(FIGURES_SDC_DIR)/mbist.sdc"
CELL_FIGURES = $(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/cell_figures.tcl NUM_CORES=4 \
	FIGURES_FLOORPLAN_DB=$(abspath $(FIGURES_FLOORPLAN_DB))
FIGURE_LINES = grep -hv '^read \|generated-by\|^\[\|^(\|^make\|^mkdir\|^cp '

# Every part runs even when one fails, and the log keeps the figures of all of them.
.PHONY: figures
figures: $(call flow_results_for,$(FIGURES_DB),$(LAYOUT_SOURCES))
	@mkdir -p $(LAYOUT_FLOW)
	@status=0; \
	$(HOLD_BUFFERS) RUN_LOG_NAME_STEM=hold_buffers FIGURES_DB=$(abspath $(FIGURES_DB)) \
	  > $(LAYOUT_FLOW)/hold_buffers.log 2>&1 || status=1; \
	$(CELL_FIGURES) RUN_LOG_NAME_STEM=cell_figures FIGURES_DB=$(abspath $(FIGURES_DB)) \
	  > $(LAYOUT_FLOW)/cell_figures.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory shift-ir > $(LAYOUT_FLOW)/shift_ir.log 2>&1 || status=1; \
	$(FIGURE_LINES) $(LAYOUT_FLOW)/hold_buffers.log $(LAYOUT_FLOW)/cell_figures.log $(LAYOUT_FLOW)/shift_ir.log \
	  > $(LAYOUT_FLOW)/figures.log; \
	cat $(LAYOUT_FLOW)/figures.log; exit $$status

# The bad case gives every cell its SLVT twin and makes every hold cell a BUFx24. Both the SLVT
# share and the hold-buffer area must fail.
.PHONY: figures-selftest
figures-selftest: $(call flow_results_for,$(FIGURES_DB),$(LAYOUT))
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/cells_swapped_masters.tcl RUN_LOG_NAME_STEM=swapped_case NUM_CORES=4 \
	  CASE_INPUT=$(abspath $(FIGURES_DB)) CASE_OUTPUT=$(abspath $(LAYOUT_FLOW))/swapped_masters.odb
	@if $(HOLD_BUFFERS) RUN_LOG_NAME_STEM=hold_buffers_selftest FIGURES_DB=$(abspath $(LAYOUT_FLOW))/swapped_masters.odb \
	    > $(LAYOUT_FLOW)/hold_selftest.log 2>&1; then \
	  echo "figures-selftest: the check passed oversized hold cells"; exit 1; \
	fi
	@grep -q '^FAIL hold_area_total' $(LAYOUT_FLOW)/hold_selftest.log || \
	  { echo "figures-selftest: oversized hold cells not reported"; exit 1; }
	@if $(CELL_FIGURES) RUN_LOG_NAME_STEM=cell_figures_selftest FIGURES_DB=$(abspath $(LAYOUT_FLOW))/swapped_masters.odb \
	    > $(LAYOUT_FLOW)/cell_selftest.log 2>&1; then \
	  echo "figures-selftest: the check passed an all-SLVT design"; exit 1; \
	fi
	@grep -q '^FAIL slvt_share' $(LAYOUT_FLOW)/cell_selftest.log || \
	  { echo "figures-selftest: SLVT share not reported"; exit 1; }
	@grep -h '^FAIL\|passed,' $(LAYOUT_FLOW)/hold_selftest.log $(LAYOUT_FLOW)/cell_selftest.log
	@echo "figures-selftest: the bad case fails as it must"
