# RELEASE 1.3 PINS FOR THE FAST GRADE
# The release DEF is read by the recipes and is never a prerequisite, so that
# make cannot set out to rebuild a release database.
FAST_PINS_DEF := build/flow/results/asap7/aod/metal/6_final.def
FAST_PINS_TABLE := fast/pins.txt
FAST_PINS_WORK := build/fast_pins
FAST_PINS_FROM := make fast-pins from the release 1.3 final DEF
FAST_PINS_FLOORPLAN := build/flow/results/asap7/aod/base/2_1_floorplan.odb
FAST_LEF ?= build/flow/views_fast/aod.lef
RELEASE_LEF ?= views_metal/aod.lef

.PHONY: fast-pins fast-pins-check fast-pins-trial fast-pins-faults fast-pin-compare fast-pin-compare-faults

# TABLE
fast-pins:
	@test -f $(FAST_PINS_DEF) || { echo "FAIL fast-pins: no $(FAST_PINS_DEF)"; exit 1; }
	python3 scripts/pin_table.py $(FAST_PINS_DEF) -o $(FAST_PINS_TABLE) --generator '$(FAST_PINS_FROM)'

fast-pins-check:
	@test -f $(FAST_PINS_DEF) || { echo "FAIL fast-pins-check: no $(FAST_PINS_DEF)"; exit 1; }
	@mkdir -p $(FAST_PINS_WORK)
	@python3 scripts/pin_table.py $(FAST_PINS_DEF) -o $(FAST_PINS_WORK)/pins.txt --generator '$(FAST_PINS_FROM)' \
	  > $(FAST_PINS_WORK)/table.log || { cat $(FAST_PINS_WORK)/table.log; exit 1; }
	@diff $(FAST_PINS_TABLE) $(FAST_PINS_WORK)/pins.txt > $(FAST_PINS_WORK)/table.diff \
	  || { head -6 $(FAST_PINS_WORK)/table.diff; \
	       echo "FAIL fast-pins-check: $(FAST_PINS_TABLE) differs from make fast-pins"; exit 1; }
	@echo "PASS fast-pins-check: $(FAST_PINS_TABLE) follows from the release 1.3 final DEF"

# PLACEMENT ON THE 1.0 FLOORPLAN
# The 1.0 floorplan has no pins placed yet, as the fast floorplan will not
# when the script runs.
fast-pins-trial:
	@mkdir -p $(FAST_PINS_WORK)/trial
	FLOW_ODB=$(FAST_PINS_FLOORPLAN) FLOW_DEF_OUT=$(FAST_PINS_WORK)/trial/2_1_pins.def \
	  $(PNR_EXE) -no_init -exit fast/pins_trial.tcl > $(FAST_PINS_WORK)/trial/place.log 2>&1 \
	  || { tail -5 $(FAST_PINS_WORK)/trial/place.log; exit 1; }
	@grep 'FLW-1109' $(FAST_PINS_WORK)/trial/place.log
	python3 scripts/pin_compare.py def $(FAST_PINS_WORK)/trial/2_1_pins.def $(FAST_PINS_TABLE) --status FIXED

fast-pins-faults:
	FAULT_WORK=$(FAST_PINS_WORK)/faults/table PNR_EXE=$(PNR_EXE) FAST_PINS_FLOORPLAN=$(FAST_PINS_FLOORPLAN) \
	  tests/faults/pin_table.sh $(FAST_PINS_DEF)

# ABSTRACT
fast-pin-compare:
	python3 scripts/pin_compare.py lef $(FAST_LEF) $(RELEASE_LEF)

fast-pin-compare-faults:
	FAULT_WORK=$(FAST_PINS_WORK)/faults/compare tests/faults/pin_compare.sh $(RELEASE_LEF) $(FAST_PINS_DEF)
