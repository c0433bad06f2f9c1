include tools/eco_map.mk

# FUNCTIONAL PATCH ON SPARES
# The patched RTL's netlist is compared with the base's routed netlist by random simulation. The
# logic between the nets that both share and the points that changed is mapped onto the spare
# masters, and every mapped cell and new register takes a free spare near the pins it joins. The
# result is an odb edit script, which is screened on the base database before anything is routed.
ECO_NAME      ?= close_hold
ECO_METAL_DIR ?= build/eco-$(ECO_NAME)
ECO_BASE_DB   ?= $(FLOW_BUILD)/eco/7_eco.odb
ECO_BASE_DEF  ?= $(FLOW_BUILD)/final.def
ECO_BASE_V    ?= $(FLOW_BUILD)/eco/7_eco.v
ECO_SPARE_TABLE ?= handoff/spares.tsv
# Clusters that a change may not use are listed, each with its reason, in the change's folder.
ECO_SPARES_BARRED ?= $(wildcard eco/$(ECO_NAME)/spares_barred.tsv)
ECO_SPARES    ?= $(if $(ECO_SPARES_BARRED),$(ECO_METAL_DIR)/spares_offered.tsv,$(ECO_SPARE_TABLE))
ECO_PATCHED_V ?= $(ECO_METAL_DIR)/synth/kinneret_eft.v
ECO_MAP_DIR   ?= $(ECO_METAL_DIR)/map
ECO_MAP_THREADS ?= 4

$(ECO_METAL_DIR)/spares_offered.tsv: $(ECO_SPARE_TABLE) $(ECO_SPARES_BARRED)
	@mkdir -p $(@D)
	awk -F'\t' 'FNR == NR { if ($$0 !~ /^#/ && $$1 != "cluster") barred[$$1] = 1; next } \
	  { cluster = $$1; sub(/_[a-z0-9]+$$/, "", cluster) } !(cluster in barred)' $(ECO_SPARES_BARRED) $(ECO_SPARE_TABLE) > $@
	@echo "spares offered: $$(grep -c '^spare_' $@) of $$(grep -c '^spare_' $(ECO_SPARE_TABLE))"

# INVx4 and BUFx4 spares serve as INVx1 and BUFx2. The library has no two-input mux, so a mux
# maps to AO22 with an inverter.
ECO_SPARE_MASTERS = INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R \
	AOI21xp5_ASAP7_75t_R OAI21xp5_ASAP7_75t_R XOR2xp5_ASAP7_75t_R AO22x1_ASAP7_75t_R

# SCREEN SETTINGS
# The chains drive scan_out in the layout, where the RTL ties it low, so that port is not compared.
# The screen draws other patterns than the extraction, so that a cut net whose match was chance
# shows up there.
ECO_MAP_PATTERNS      ?= 4096
ECO_MAP_SEED          ?= 1
ECO_SCREEN_PATTERNS   ?= 8192
ECO_SCREEN_SEED       ?= 2
ECO_MAP_IGNORED_PORTS  = scan_out\[[0-9]+\]

# WIRE ESTIMATE
# The assignment estimates the load of each net with the platform's signal wire capacitance.
ECO_MAP_RC       ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
ECO_MAP_WIRE_CAP := $(shell sed -n 's/^set_wire_rc -signal .*-capacitance \([0-9.Ee+-]*\).*/\1/p' $(ECO_MAP_RC) 2>/dev/null)

ECO_MAP_SCRIPT = python3 scripts/eco_patch.py
ECO_MAP_COMMON = --liberty $(equivalence_libraries) --patched-v $(ECO_PATCHED_V) \
	--ignore-port '$(ECO_MAP_IGNORED_PORTS)'
ECO_MAP_BASE   = $(ECO_MAP_COMMON) --base-v $(ECO_BASE_V) --base-def $(ECO_BASE_DEF) \
	--patterns $(ECO_MAP_PATTERNS) --seed $(ECO_MAP_SEED)
ECO_MAP_DRIVE  = --wire-capacitance $(or $(ECO_MAP_WIRE_CAP),missing)
ECO_MAP_INPUTS = $(ECO_BASE_DB) $(ECO_BASE_DEF) $(ECO_BASE_V) $(ECO_SPARES) $(ECO_PATCHED_V) \
	scripts/eco_patch.py scripts/eco_netlist.py flow/eco_map.mk flow/eco_map_screen.tcl tools/eco_map.mk \
	tools/eco_map.tcl

# $(1) is the command and $(2) its log.
define eco_map_step
$(1) > $(2) 2>&1 || { cat $(2); exit 1; }
@cat $(2)
endef

# The session has a work folder of its own beside the netlist it writes, so that nothing goes into
# the base's build. $(1) is the edit script and $(2) the netlist.
define eco_map_session
$(ORFS) WORK_HOME=$(abspath $(dir $(2)))/flow FLOW_VARIANT=eco-map run NUM_CORES=$(ECO_MAP_THREADS) RUN_SCRIPT=$(CURDIR)/flow/eco_map_screen.tcl RUN_LOG_NAME_STEM=eco_map_screen \
  ECO_MAP_DB=$(abspath $(ECO_BASE_DB)) ECO_MAP_EDIT=$(abspath $(1)) ECO_MAP_EDITED_V=$(abspath $(2)) \
  > $(basename $(2))_session.log 2>&1 || { tail -n 20 $(basename $(2))_session.log; exit 1; }
endef

.PHONY: eco-map eco-map-selftest

eco-map: $(ECO_MAP_DIR)/screen.log

$(ECO_MAP_DIR)/screen.log: $(ECO_MAP_INPUTS)
	rm -rf $(ECO_MAP_DIR)
	mkdir -p $(ECO_MAP_DIR)
	@date +%s > $(ECO_MAP_DIR)/start
	$(call eco_map_step,$(ECO_MAP_SCRIPT) extract $(ECO_MAP_BASE) --spares $(ECO_SPARES) --out $(ECO_MAP_DIR),$(ECO_MAP_DIR)/extract.log)
	$(call map_to_spares,$(ECO_MAP_DIR),$(ECO_SPARE_MASTERS))
	$(call eco_map_step,$(ECO_MAP_SCRIPT) assign $(ECO_MAP_BASE) --spares $(ECO_SPARES) --out $(ECO_MAP_DIR) \
	  --mapped $(ECO_MAP_DIR)/patch_mapped.v --name $(ECO_NAME) $(ECO_MAP_DRIVE),$(ECO_MAP_DIR)/assign.log)
	$(call eco_map_session,$(ECO_MAP_DIR)/edit.tcl,$(ECO_MAP_DIR)/edited.v)
	$(call eco_map_step,$(ECO_MAP_SCRIPT) screen $(ECO_MAP_COMMON) --edited-v $(ECO_MAP_DIR)/edited.v \
	  --spares-used $(ECO_MAP_DIR)/spares_used.tsv --patterns $(ECO_SCREEN_PATTERNS) --seed $(ECO_SCREEN_SEED),$@.new)
	@echo "Wall time of the stage: $$(( $$(date +%s) - $$(cat $(ECO_MAP_DIR)/start) )) s" >> $@.new
	@grep '^screen\|^Wall' $@.new | sed 's/^screen: /Screen: /' >> $(ECO_MAP_DIR)/report.txt
	@tail -n 1 $@.new
	@mv $@.new $@

# BAD CASES
# A spare table without the flops of one region that the patch needs must stop the extraction on
# that region. A base DEF in which the tie net of a used cluster has an M7 wire must stop the
# assignment on that net. An edit whose first two endpoints trade their nets must fail the screen
# at both.
ECO_MAP_SELFTEST_DIR    = $(ECO_METAL_DIR)/map-selftest
ECO_MAP_SELFTEST_REGION ?= hazard0

eco-map-selftest: $(ECO_MAP_DIR)/screen.log
	rm -rf $(ECO_MAP_SELFTEST_DIR)
	mkdir -p $(ECO_MAP_SELFTEST_DIR)/flops $(ECO_MAP_SELFTEST_DIR)/held $(ECO_MAP_SELFTEST_DIR)/swapped
	awk -F'\t' '!($$3 == "$(ECO_MAP_SELFTEST_REGION)" && $$2 ~ /^SDFH/)' $(ECO_SPARES) \
	  > $(ECO_MAP_SELFTEST_DIR)/flops/spares.tsv
	@if $(ECO_MAP_SCRIPT) extract $(ECO_MAP_BASE) --spares $(ECO_MAP_SELFTEST_DIR)/flops/spares.tsv \
	    --out $(ECO_MAP_SELFTEST_DIR)/flops > $(ECO_MAP_SELFTEST_DIR)/flops.log 2>&1; then \
	  echo "eco-map-selftest: the extraction passed without spare flops in $(ECO_MAP_SELFTEST_REGION)"; exit 1; fi
	@grep '^FAIL no free spare flop .* in region $(ECO_MAP_SELFTEST_REGION) ' $(ECO_MAP_SELFTEST_DIR)/flops.log || \
	  { echo "eco-map-selftest: the missing flops were not reported"; tail -n 5 $(ECO_MAP_SELFTEST_DIR)/flops.log; exit 1; }
	grep -m 1 '^spare_.*_tie$$' $(ECO_MAP_DIR)/touched_nets.txt > $(ECO_MAP_SELFTEST_DIR)/held/net.txt
	awk -v net="$$(cat $(ECO_MAP_SELFTEST_DIR)/held/net.txt)" '/^NETS / { nets = 1 } nets && $$1 == "-" && $$2 == net { \
	  print "    - " net; print "      + ROUTED M7 ( 0 0 ) ( 1000 0 )"; sub(/^ *- [^ ]+/, "") } { print }' \
	  $(ECO_BASE_DEF) > $(ECO_MAP_SELFTEST_DIR)/held/base.def
	cp $(ECO_MAP_DIR)/patch.json $(ECO_MAP_DIR)/patch_mapped.v $(ECO_MAP_SELFTEST_DIR)/held/
	@if $(ECO_MAP_SCRIPT) assign $(ECO_MAP_COMMON) --base-v $(ECO_BASE_V) --base-def $(ECO_MAP_SELFTEST_DIR)/held/base.def \
	    --spares $(ECO_SPARES) --out $(ECO_MAP_SELFTEST_DIR)/held --mapped $(ECO_MAP_SELFTEST_DIR)/held/patch_mapped.v $(ECO_MAP_DRIVE) \
	    > $(ECO_MAP_SELFTEST_DIR)/held.log 2>&1; then \
	  echo "eco-map-selftest: the assignment passed a touched net with an M7 wire"; exit 1; fi
	@grep -q "^  $$(cat $(ECO_MAP_SELFTEST_DIR)/held/net.txt): M7$$" $(ECO_MAP_SELFTEST_DIR)/held/report.txt || \
	  { echo "eco-map-selftest: the M7 wire was not reported"; tail -n 5 $(ECO_MAP_SELFTEST_DIR)/held.log; exit 1; }
	@test ! -e $(ECO_MAP_SELFTEST_DIR)/held/edit.tcl || { echo "eco-map-selftest: an edit was written"; exit 1; }
	awk '{ line[NR] = $$0 } /^# ENDPOINTS/ { found = 1 } \
	  found && /^eco_(move|port) / && count < 2 { row[++count] = NR; net[count] = $$NF } \
	  END { if (count < 2 || net[1] == net[2]) exit 1; \
	    for (i = 1; i <= NR; i++) { text = line[i]; \
	      if (i == row[1]) sub(/[^ ]+$$/, net[2], text); if (i == row[2]) sub(/[^ ]+$$/, net[1], text); print text } }' \
	  $(ECO_MAP_DIR)/edit.tcl > $(ECO_MAP_SELFTEST_DIR)/swapped/edit.tcl
	$(call eco_map_session,$(ECO_MAP_SELFTEST_DIR)/swapped/edit.tcl,$(ECO_MAP_SELFTEST_DIR)/swapped/edited.v)
	@if $(ECO_MAP_SCRIPT) screen $(ECO_MAP_COMMON) --edited-v $(ECO_MAP_SELFTEST_DIR)/swapped/edited.v \
	    --spares-used $(ECO_MAP_DIR)/spares_used.tsv --patterns $(ECO_SCREEN_PATTERNS) --seed $(ECO_SCREEN_SEED) \
	    > $(ECO_MAP_SELFTEST_DIR)/swapped.log 2>&1; then \
	  echo "eco-map-selftest: the screen passed an edit with two endpoints swapped"; exit 1; fi
	@test "$$(grep -c '^FAIL [a-z]* .*: differs' $(ECO_MAP_SELFTEST_DIR)/swapped.log)" -ge 2 || \
	  { echo "eco-map-selftest: the swapped endpoints were not both reported"; tail -n 5 $(ECO_MAP_SELFTEST_DIR)/swapped.log; exit 1; }
	@grep '^FAIL' $(ECO_MAP_SELFTEST_DIR)/flops.log $(ECO_MAP_SELFTEST_DIR)/held.log $(ECO_MAP_SELFTEST_DIR)/swapped.log
	@echo "eco-map-selftest: the bad cases fail as they must"
