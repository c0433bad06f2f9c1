# WHOLE ECO STAGE
# From the patch to the timed, streamed and checked ECO layout, then the routed equivalence and the
# change's bench on the ECO and base netlists, one step after another. Each step is redone only
# when its inputs changed, so the record gives what this call took, step by step and in total.
ECO_NAME      ?= close_hold
ECO_METAL_DIR ?= build/eco-$(ECO_NAME)
ECO_STAGE_LOG  = $(ECO_METAL_DIR)/stage.log
ECO_STAGE_STEPS = eco-patch-src eco-patch-synth eco-map eco-metal-route eco-patch-equiv-routed eco-bench eco-bench-base

.PHONY: eco-metal
eco-metal:
	@mkdir -p $(ECO_METAL_DIR)
	@rm -f $(ECO_STAGE_LOG).new
	@start=$$(date +%s); \
	for step in $(ECO_STAGE_STEPS); do \
	  begin=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || { echo "eco-metal: $$step failed"; exit 1; }; \
	  echo "ECO stage $$step $$(( $$(date +%s) - begin )) s" >> $(ECO_STAGE_LOG).new; \
	done; \
	echo "ECO stage wall time $$(( $$(date +%s) - start )) s" >> $(ECO_STAGE_LOG).new
	@mv $(ECO_STAGE_LOG).new $(ECO_STAGE_LOG)
	@cat $(ECO_STAGE_LOG)
