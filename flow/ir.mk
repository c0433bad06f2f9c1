# IR MAPS
# The functional maps are drawn from the voltage files of a full sign-off run, the shift maps
# from those of the shift IR run. Both runs read the same layout and feed points.
IR_SIGNOFF_OUT ?= $(LAYOUT_SIGNOFF)
IR_SHIFT_OUT   ?= $(LAYOUT_FLOW)/shift_ir
IR_MAP_DEF     ?= $(LAYOUT_DEF)
IR_MAP_SOURCES ?= signoff/power_sources.toml
IR_MAP_LEFS    ?= $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_64x256.lef fakeregfile_128x64.lef)
IR_MAP_WORK    ?= $(LAYOUT_BUILD)/ir-maps
# The committed maps are the base's, and a revision's stay in its build folder.
IR_MAP_PICTURES = $(if $(REVISION),$(IR_MAP_WORK),doc)
IR_SUPPLY      ?= 0.63

IR_MAP = python3 scripts/ir_map.py --def $(IR_MAP_DEF) $(addprefix --lef ,$(IR_MAP_LEFS)) \
	--sources $(IR_MAP_SOURCES) --supply $(IR_SUPPLY)

.PHONY: ir-maps
ir-maps:
	@mkdir -p $(IR_MAP_PICTURES)
	$(IR_MAP) --out $(IR_MAP_PICTURES)/ir_func.png --title "Functional, workload at SS, 1.0 times the load" \
	  VDD=$(IR_SIGNOFF_OUT)/ir/VDD.voltage.csv VSS=$(IR_SIGNOFF_OUT)/ir/VSS.voltage.csv
	$(IR_MAP) --out $(IR_MAP_PICTURES)/ir_shift.png --title "Shift, 0.5 flop activity at 200 MHz, SS, 1.25 times the load" \
	  VDD=$(IR_SHIFT_OUT)/shift_ir_VDD.csv VSS=$(IR_SHIFT_OUT)/shift_ir_VSS.csv

# One bad case cuts a line of the functional VDD file short, and another keeps only its header.
# No map may be drawn from either.
.PHONY: ir-maps-selftest
ir-maps-selftest:
	@mkdir -p $(IR_MAP_WORK)
	python3 tests/cases/ir_malformed_line.py $(IR_SIGNOFF_OUT)/ir/VDD.voltage.csv $(IR_MAP_WORK)/malformed.csv
	@if $(IR_MAP) --out $(IR_MAP_WORK)/malformed.png VDD=$(IR_MAP_WORK)/malformed.csv \
	    > $(IR_MAP_WORK)/malformed.log 2>&1; then \
	  echo "ir-maps-selftest: a map was drawn from a malformed line"; exit 1; \
	fi
	@grep -q 'malformed.csv line 1000: not understood' $(IR_MAP_WORK)/malformed.log || \
	  { echo "ir-maps-selftest: the malformed line is not reported"; cat $(IR_MAP_WORK)/malformed.log; exit 1; }
	head -n 1 $(IR_SIGNOFF_OUT)/ir/VDD.voltage.csv > $(IR_MAP_WORK)/empty.csv
	@if $(IR_MAP) --out $(IR_MAP_WORK)/empty.png VDD=$(IR_MAP_WORK)/empty.csv > $(IR_MAP_WORK)/empty.log 2>&1; then \
	  echo "ir-maps-selftest: a map was drawn from a file without nodes"; exit 1; \
	fi
	@grep -q 'empty.csv holds no node' $(IR_MAP_WORK)/empty.log || \
	  { echo "ir-maps-selftest: the empty file is not reported"; cat $(IR_MAP_WORK)/empty.log; exit 1; }
	@cat $(IR_MAP_WORK)/malformed.log $(IR_MAP_WORK)/empty.log
	@echo "ir-maps-selftest: the bad cases fail as they must"
