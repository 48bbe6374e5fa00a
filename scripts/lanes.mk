.PHONY: lanes lanes-faults

# BENCH_SIM, the simulator command for the testbench, comes from tools/tools.mk.
LANES_DIR ?= build/lanes
LANES_RUN = LANES_SIM="$(BENCH_SIM)" $1 python3 scripts/lanes_cycles.py

# The workload estimate measured at four, three and two lanes, each from its
# own copy of the RTL.
lanes:
	@$(call LANES_RUN) --work $(LANES_DIR) 4 3 2

# FAULT TESTS
# $(call lanes_fault,NAME,SETTINGS,ARGUMENTS,EXPECTED)
# Each bad input must end in a FAIL line that holds EXPECTED.
define lanes_fault
	@mkdir -p $(LANES_DIR)/faults
	@if $(call LANES_RUN,$2) --work $(LANES_DIR)/faults/$1 $3 > $(LANES_DIR)/faults/$1.log 2>&1; then \
	  echo "FAIL lanes-faults: $1 passed"; exit 1; fi; \
	grep '^FAIL lanes: .*$4' $(LANES_DIR)/faults/$1.log || \
	  { echo "FAIL lanes-faults: $1 ended otherwise, see $(LANES_DIR)/faults/$1.log"; exit 1; }
endef

lanes-faults:
	$(call lanes_fault,no_simulator,LANES_SIM=,4,no simulator command)
	$(call lanes_fault,five_lanes,,5,run at 5 lanes failed)
	$(call lanes_fault,no_figure,,--test ring 4,no FIGURE estimate_cycles)
	$(call lanes_fault,tight_bound,,--groups 240 4,above the schedule bound)
	$(call lanes_fault,time_out,,--timeout 0.05 4,timed out)
	$(call lanes_fault,no_design,,--design build/lanes/missing.json 4,cannot read the design file)
	@echo "PASS lanes-faults: 6 bad inputs failed"
