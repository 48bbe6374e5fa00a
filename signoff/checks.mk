checks_default_goal := $(.DEFAULT_GOAL)

# INPUTS
CHECKS_DIR ?= build/checks
CHECK_RESULTS ?= build/flow/results/asap7/aod/base
SCAN_NETLIST ?= $(CHECK_RESULTS)/3_place.v
SCAN_REPORT ?= build/flow/reports/asap7/aod/base/scan_chains.rpt
SLVT_NETLIST ?= $(CHECK_RESULTS)/3_place.v
FINAL_DEF ?= $(CHECK_RESULTS)/6_final.def
FINAL_SPEF ?= $(CHECK_RESULTS)/6_final.spef
LAYOUT_TOOL ?= openroad
CHECK_TIMEOUT ?= 1800
# A folder of RTL files that replace the release files of the same name
RESET_RTL ?=
# RESET_SIM, the four-state simulator command, comes from tools/tools.mk.

export FLOW_HOME ?= /opt/orfs/flow

# $(call layout_check,NAME,SCRIPT,SETTINGS)
# Runs a layout script and shows only its verdicts; the log stays beside.
define layout_check
	@mkdir -p $(CHECKS_DIR)
	@$3 timeout $(CHECK_TIMEOUT) $(LAYOUT_TOOL) -no_init -no_splash -exit $2 > $(CHECKS_DIR)/$1.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/$1.log; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(CHECKS_DIR)/$1.log; then \
	    echo "FAIL $1: stopped with status $$status, see $(CHECKS_DIR)/$1.log"; fi; \
	  exit $$status
endef

.PHONY: scan-shift reset-x slvt-share utilization clock-spread layout-rules checks layout-probe \
  scan-shift-faults reset-x-faults slvt-share-faults utilization-faults clock-spread-faults \
  layout-rules-faults checks-faults

# CHECKS
scan-shift:
	@SCAN_NETLIST=$(SCAN_NETLIST) SCAN_REPORT=$(SCAN_REPORT) SCAN_WORK=$(CHECKS_DIR)/scan_shift \
	  scripts/scan_shift.sh

reset-x:
	@RESET_SIM="$(RESET_SIM)" RESET_WORK=$(CHECKS_DIR)/reset_x scripts/reset_x.sh $(RESET_RTL)

slvt-share:
	@python3 scripts/slvt_share.py $(SLVT_NETLIST)

utilization:
	$(call layout_check,utilization,scripts/utilization.tcl,LAYOUT=$(FINAL_DEF))

clock-spread:
	$(call layout_check,clock_spread_ss,scripts/clock_spread.tcl,CORNER=SS LAYOUT=$(FINAL_DEF) PARASITICS=$(FINAL_SPEF))
	$(call layout_check,clock_spread_ff,scripts/clock_spread.tcl,CORNER=FF LAYOUT=$(FINAL_DEF) PARASITICS=$(FINAL_SPEF))

layout-rules:
	$(call layout_check,layout_rules,scripts/layout_rules.tcl,LAYOUT=$(FINAL_DEF))

checks: scan-shift reset-x slvt-share utilization clock-spread layout-rules

# FAULT TESTS
# The layout faults are planted in copies of a small routed design that the
# flow makes in the checks folder.
probe_settings = PROBE_WORK=$(CHECKS_DIR)/layout_probe PNR_EXE=$(PNR_EXE) LAYOUT_TOOL=$(LAYOUT_TOOL)

layout-probe:
	$(probe_settings) tests/faults/layout_probe.sh

# The good netlist's build is the one that scan-shift leaves.
scan-shift-faults: scan-shift
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_REPORT=$(SCAN_REPORT) SCAN_WORK=$(CHECKS_DIR)/scan_shift \
	  FAULT_WORK=$(CHECKS_DIR)/faults/scan_shift tests/faults/scan_shift.sh

reset-x-faults:
	RESET_SIM="$(RESET_SIM)" FAULT_WORK=$(CHECKS_DIR)/faults/reset_x tests/faults/reset_x.sh

slvt-share-faults:
	FAULT_WORK=$(CHECKS_DIR)/faults/slvt_share tests/faults/slvt_share.sh $(SLVT_NETLIST)

utilization-faults: layout-probe
	$(probe_settings) FAULT_WORK=$(CHECKS_DIR)/faults/utilization tests/faults/utilization.sh

clock-spread-faults: layout-probe
	$(probe_settings) FAULT_WORK=$(CHECKS_DIR)/faults/clock_spread tests/faults/clock_spread.sh

layout-rules-faults: layout-probe
	$(probe_settings) FAULT_WORK=$(CHECKS_DIR)/faults/layout_rules tests/faults/layout_rules.sh

checks-faults: scan-shift-faults reset-x-faults slvt-share-faults utilization-faults clock-spread-faults \
  layout-rules-faults

# Included ahead of the first target, this file must not become the default.
.DEFAULT_GOAL := $(checks_default_goal)
