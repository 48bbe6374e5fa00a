ir_default_goal := $(.DEFAULT_GOAL)

# INPUTS
# The power table is the one that the sign-off power step writes. IR_POWER=
# (empty) takes the timer's own power at IR_CORNER instead.
IR_DIR ?= build/checks/ir_feed
IR_LAYOUT ?= build/flow/results/asap7/aod/base/6_final.def
IR_PARASITICS ?= $(patsubst %.def,%.spef,$(IR_LAYOUT))
IR_POWER ?= build/signoff/aod/power/instances.tsv
IR_CORNER ?= TT
IR_THREADS ?= 4
IR_TIMEOUT ?= 1800
LAYOUT_TOOL ?= openroad

.PHONY: ir-feed ir-feed-faults

# DROP AT THE M9 PINS
# Only exit 0 with a verdict for each rail passes.
ir-feed:
	@mkdir -p $(IR_DIR)
	@CORNER=$(IR_CORNER) LAYOUT=$(IR_LAYOUT) PARASITICS=$(IR_PARASITICS) INSTANCE_POWER=$(IR_POWER) \
	  IR_WORK=$(IR_DIR) timeout $(IR_TIMEOUT) $(LAYOUT_TOOL) -threads $(IR_THREADS) -no_init -no_splash \
	  -exit scripts/ir_feed.tcl > $(IR_DIR)/ir_feed.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(IR_DIR)/ir_feed.log; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(IR_DIR)/ir_feed.log; then \
	    echo "FAIL ir-feed: stopped with status $$status, see $(IR_DIR)/ir_feed.log"; fi; \
	  if [ $$status -eq 0 ] && ! grep -q '^PASS ' $(IR_DIR)/ir_feed.log; then \
	    echo "FAIL ir-feed: no verdict, see $(IR_DIR)/ir_feed.log"; status=2; fi; \
	  exit $$status

# FAULT TESTS
ir-feed-faults:
	IR_LAYOUT=$(IR_LAYOUT) IR_THREADS=$(IR_THREADS) LAYOUT_TOOL=$(LAYOUT_TOOL) FAULT_WORK=$(IR_DIR)/faults \
	  tests/faults/ir_feed.sh

# Included ahead of the first target, this file must not become the default.
.DEFAULT_GOAL := $(ir_default_goal)
