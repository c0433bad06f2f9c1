# PATCHED COPY
# A change that goes in as a metal-only ECO keeps its RTL and test changes as patches in
# eco/$(ECO_NAME)/. They are applied to a copy of the sources, never to rtl/, so that the frozen
# design still rebuilds its database.
ECO_NAME      ?= close_hold
ECO_METAL_DIR ?= build/eco-$(ECO_NAME)
ECO_BASE_V    ?= $(FLOW_BUILD)/eco/7_eco.v
ECO_ROUTED_V  ?= $(ECO_METAL_DIR)/route/eco.v

ECO_PATCH_DIR = eco/$(ECO_NAME)
ECO_SRC_DIR   = $(ECO_METAL_DIR)/src
ECO_COPIED    = rtl tb tests doc model design.json

# rtl.patch goes first, the rest in name order.
ECO_PATCH_FILES = $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_PATCHES     = $(filter %/rtl.patch,$(ECO_PATCH_FILES)) $(filter-out %/rtl.patch,$(ECO_PATCH_FILES))

.PHONY: eco-patch-src eco-patch-synth eco-patch-equiv eco-patch-equiv-selftest eco-patch-equiv-routed \
        eco-patch-equiv-routed-selftest eco-patch-release-bench

eco-patch-src: $(ECO_SRC_DIR)/patches.txt

# The copy is made again only when the content of what it copies, the patches or these rules
# changes.
$(ECO_SRC_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@test -d $(ECO_PATCH_DIR) || { echo "eco-patch-src: no patch folder $(ECO_PATCH_DIR)"; exit 1; }
	@find $(ECO_COPIED) $(ECO_PATCH_DIR) flow/eco_patch.mk scripts/eco_design.py -type f | LC_ALL=C sort \
	  | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-patch-src: inputs changed"; fi

$(ECO_SRC_DIR)/patches.txt: $(ECO_SRC_DIR)/inputs.sha256
	@test -n "$(ECO_PATCHES)" || { echo "eco-patch-src: no patch in $(ECO_PATCH_DIR)"; exit 1; }
	find $(ECO_SRC_DIR) -mindepth 1 -maxdepth 1 ! -name inputs.sha256 -exec rm -rf {} +
	cp -r $(ECO_COPIED) $(ECO_SRC_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC_DIR) -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_SRC_DIR)/design.json $(ECO_SRC_DIR) $(ECO_SRC_DIR)/design.json \
	  $(ECO_PATCH_DIR)/bench.json
	sha256sum $(ECO_PATCHES) > $@

# SYNTHESIS
# The same script, constraints and settings as the base, run on the patched RTL.
ECO_SYNTH_DIR     = $(ECO_METAL_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/kinneret_eft.v

eco-patch-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC_DIR)/patches.txt FORCE
	@mkdir -p $(@D)
	@{ echo LANES=$(LANES) $(synthesis_version); \
	   cd $(ECO_SRC_DIR) && sha256sum $$(ls rtl/*.sv | LC_ALL=C sort) && cd $(CURDIR) && \
	   sha256sum $(SYNTH_CONSTRAINTS) $(synthesis_inputs) tools/eco_patch.mk; } | sha256sum | cut -c1-16 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/hints $(ECO_SYNTH_DIR)/work
	mkdir -p $(ECO_SYNTH_DIR)/work
	cp -r $(ECO_SRC_DIR)/rtl constraints $(ECO_SYNTH_DIR)/work/
	$(call synthesize_in,$(ECO_SYNTH_DIR),$(ECO_SYNTH_DIR)/work)

# EQUIVALENCE
# The folder holds the netlist, the reference and the hints, as a synthesis folder does.
ECO_EQUIV_INPUT ?= $(ECO_SYNTH_DIR)

eco-patch-equiv: $(ECO_SYNTH_NETLIST)
	$(call check_equivalence,$(ECO_EQUIV_INPUT))

# BAD CASES
# The netlist with STATUS bits 24 and 25 traded must fail, and on hrdata[25]. The release netlist,
# which lacks the change, is no quick bad case: hrdata[25] there is left undecided after about
# 14 minutes rather than shown to differ.
ECO_SWAP_STATUS = sed 's/hrdata\[25\]/hrdata_swap/g; s/hrdata\[24\]/hrdata[25]/g; s/hrdata_swap/hrdata[24]/g'
ECO_EQUIV_BAD   = $(ECO_SYNTH_DIR)/selftest

eco-patch-equiv-selftest: $(ECO_SYNTH_NETLIST)
	rm -rf $(ECO_EQUIV_BAD)
	mkdir -p $(ECO_EQUIV_BAD)
	$(ECO_SWAP_STATUS) $(ECO_SYNTH_NETLIST) > $(ECO_EQUIV_BAD)/kinneret_eft.v
	cp -r $(ECO_SYNTH_DIR)/reference.v $(ECO_SYNTH_DIR)/reference.v.boxes $(ECO_SYNTH_DIR)/hints $(ECO_EQUIV_BAD)/
	@if $(MAKE) --no-print-directory eco-patch-equiv ECO_EQUIV_INPUT=$(ECO_EQUIV_BAD) > $(ECO_EQUIV_BAD)/check.log 2>&1; then \
	  echo "eco-patch-equiv-selftest: the netlist with STATUS bits 24 and 25 traded passed"; exit 1; fi
	@grep -q 'hrdata\[25\]' $(ECO_EQUIV_BAD)/equiv/report.json || \
	  { echo "eco-patch-equiv-selftest: the check failed, but not on hrdata[25]"; tail -n 5 $(ECO_EQUIV_BAD)/check.log; exit 1; }
	@echo "eco-patch-equiv-selftest: the bad case fails as it must"

# ROUTED EQUIVALENCE
# The routed ECO netlist against the patched RTL, with the scan chains stitched and scan_en low,
# as for the base. The hints come from the patched synthesis. The spare flops that took the new
# registers keep their spare names in the layout, which the check cannot pair with the RTL's
# registers, so it reads a copy in which they carry the names of the patched synthesis.
ECO_ROUTED_EQUIV ?= $(ECO_METAL_DIR)/equiv-routed
ECO_SPARES_USED  ?= $(ECO_METAL_DIR)/map/spares_used.tsv

eco-patch-equiv-routed: $(ECO_SYNTH_NETLIST)
	@test "$(LANES)" = 2 || { echo "eco-patch-equiv-routed: the reference is written at LANES = 2"; exit 1; }
	@test -f $(ECO_ROUTED_V) || { echo "eco-patch-equiv-routed: no routed netlist $(ECO_ROUTED_V)"; exit 1; }
	python3 scripts/eco_patch.py rename --spares-used $(ECO_SPARES_USED) --patched-v $(ECO_SYNTH_NETLIST) \
	  --netlist $(ECO_ROUTED_V) --out $(ECO_ROUTED_EQUIV).v
	$(call check_routed_equivalence,$(ECO_ROUTED_EQUIV),$(ECO_ROUTED_EQUIV).v,$(ECO_SYNTH_DIR),$(ECO_SRC_DIR)/rtl)

# On a routed ECO netlist the checker proves the good netlist within a minute, but it leaves the
# traded bits undecided (exit 2) rather than showing them, which fails the check all the same. A
# register table naming registers that the patched netlist lacks must stop the renaming.
ECO_ROUTED_BAD = $(ECO_METAL_DIR)/equiv-routed-selftest

eco-patch-equiv-routed-selftest: $(ECO_SYNTH_NETLIST)
	@test -f $(ECO_ROUTED_V) || { echo "eco-patch-equiv-routed-selftest: no routed netlist $(ECO_ROUTED_V)"; exit 1; }
	rm -rf $(ECO_ROUTED_BAD)
	mkdir -p $(ECO_ROUTED_BAD)
	$(ECO_SWAP_STATUS) $(ECO_ROUTED_V) > $(ECO_ROUTED_BAD)/kinneret_eft.v
	@if $(MAKE) --no-print-directory eco-patch-equiv-routed ECO_ROUTED_V=$(ECO_ROUTED_BAD)/kinneret_eft.v \
	    ECO_ROUTED_EQUIV=$(ECO_ROUTED_BAD)/check > $(ECO_ROUTED_BAD)/check.log 2>&1; then \
	  echo "eco-patch-equiv-routed-selftest: the netlist with STATUS bits 24 and 25 traded passed"; exit 1; fi
	@grep -q 'hrdata\[25\]\|"verdict": *"INCONCLUSIVE"' $(ECO_ROUTED_BAD)/check/report.json || \
	  { echo "eco-patch-equiv-routed-selftest: the check failed, but neither on hrdata[25] nor undecided"; \
	    tail -n 5 $(ECO_ROUTED_BAD)/check.log; exit 1; }
	@if python3 scripts/eco_patch.py rename --spares-used $(ECO_SPARES_USED) --patched-v $(SYNTH_NETLIST) \
	    --netlist $(ECO_ROUTED_V) --out $(ECO_ROUTED_BAD)/renamed.v > $(ECO_ROUTED_BAD)/rename.log; then \
	  echo "eco-patch-equiv-routed-selftest: registers were named after a netlist without them"; exit 1; fi
	@grep '^FAIL register .* is not one instance' $(ECO_ROUTED_BAD)/rename.log
	@echo "eco-patch-equiv-routed-selftest: the bad cases fail as they must"

# RELEASE TESTBENCH
# The patched RTL must still pass every run of the release testbench. It reads the copy's cases,
# whose STATUS mask leaves HOLD out. The configuration is the design's own with the copy's
# description.
ECO_RELEASE_BENCH = $(ECO_METAL_DIR)/release-bench

eco-patch-release-bench: $(ECO_SRC_DIR)/patches.txt
	rm -rf $(ECO_RELEASE_BENCH)
	mkdir -p $(ECO_RELEASE_BENCH)
	python3 scripts/eco_design.py design.json $(ECO_SRC_DIR) $(ECO_RELEASE_BENCH)/design.json
	sed 's#^design = .*#design = "$(ECO_RELEASE_BENCH)/design.json"#' signoff/kinneret_eft.toml \
	  > $(ECO_RELEASE_BENCH)/kinneret_eft.toml
	signoff run -j $(SIGNOFF_JOBS) $(ECO_RELEASE_BENCH)/kinneret_eft.toml --only design,bench --out $(ECO_RELEASE_BENCH)/signoff
