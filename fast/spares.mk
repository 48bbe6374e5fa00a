# RELEASE 1.4 SPARE CELLS
# fast/spares.tcl opens the fast flow's clock tree stage. Its trial runs in a
# scratch variant on a copy of the release placement.
FAST_SPARE_WORK := build/fast_spares
FAST_SPARE_RESULTS := build/flow/results/asap7/aod/fast_spare_test
FAST_SPARE_START := build/flow/results/asap7/aod/base
FAST_SPARE_INPUTS := $(FAST_SPARE_START)/3_place.odb $(FAST_SPARE_START)/3_place.sdc fast/spares.tcl \
  eco/spare_common.tcl flow/padding.tcl

fast_spare_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath build/flow) FLOW_VARIANT=fast_spare_test \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=4 SYNTH_NETLIST_FILES=$(abspath build/synth/aod.v) FLOW_DIR=$(abspath flow)
fast_spare_run = $(fast_spare_flow) run RUN_SCRIPT=$(abspath $(FAST_SPARE_WORK))/$(1).tcl \
  RUN_LOG_NAME_STEM=fast_spares_$(1)

# DRIVERS
define fast_spare_place
source $$::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $(abspath fast/spares.tcl)
orfs_write_db $$::env(RESULTS_DIR)/3_place_spares.odb
write_def $$::env(RESULTS_DIR)/3_place_spares.def
endef

define fast_spare_check
source $$::env(SCRIPTS_DIR)/load.tcl
load_design 3_place_spares.odb 3_place.sdc
check_placement -verbose
set spares 0
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g* [$$inst getName]]} {
    incr spares
    incr fixed [$$inst isDoNotTouch]
  }
}
puts "Placement legal; $$spares spare and tie cells, $$fixed of them dont_touch."
endef

# A placement blockage of 80 x 80 um over the middle of the core leaves
# registers that no free group box can serve.
define fast_spare_fault
source $$::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set dbu [$$block getDbUnitsPerMicron]
odb::dbBlockage_create $$block [expr {68 * $$dbu}] [expr {38 * $$dbu}] [expr {148 * $$dbu}] [expr {118 * $$dbu}]
source $(abspath fast/spares.tcl)
endef

# The clock tree stage of the fast flow as it will run, with the spares
# sourced ahead of the project's clock tree hook
define fast_spare_pre_cts
source $(abspath fast/spares.tcl)
source $(abspath flow/clock_pre.tcl)
endef

define fast_spare_cts_check
source $$::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
check_placement -verbose
set block [ord::get_db_block]
set spares 0
set fixed 0
set loose 0
foreach inst [$$block getInsts] {
  if {![string match spare_g* [$$inst getName]]} {
    continue
  }
  incr spares
  incr fixed [$$inst isDoNotTouch]
  regexp {^spare_g([0-9]+)_} [$$inst getName] -> group
  foreach iterm [$$inst getITerms] {
    if {[$$iterm isInputSignal] && ([$$iterm getNet] eq "NULL" || [[$$iterm getNet] getName] ne "spare_g$${group}_low")} {
      incr loose
    }
  }
}
set nets [llength [lsearch -all -glob [lmap net [$$block getNets] {expr {[$$net isDoNotTouch] ? [$$net getName] : [continue]}}] spare_g*_low]]
set clocked [llength [lsearch -all -glob [lmap inst [all_registers -clock [all_clocks] -cells] {get_full_name $$inst}] spare_g*]]
puts "After the clock tree: $$spares spare and tie cells, $$fixed dont_touch, $$nets tie nets dont_touch,\
  $$loose spare inputs off their tie net, $$clocked spare flops clocked."
write_def $$::env(RESULTS_DIR)/4_1_cts.def
endef

# TEST RUN
$(FAST_SPARE_WORK)/place.sha256: $(FAST_SPARE_INPUTS) FORCE
	$(call stamp,$(FAST_SPARE_INPUTS))

$(FAST_SPARE_WORK)/place.done: $(FAST_SPARE_WORK)/place.sha256
	@mkdir -p $(FAST_SPARE_RESULTS)
	cp $(FAST_SPARE_START)/3_place.odb $(FAST_SPARE_START)/3_place.sdc $(FAST_SPARE_RESULTS)/
	$(file >$(FAST_SPARE_WORK)/place.tcl,$(fast_spare_place))
	$(call fast_spare_run,place) > $(FAST_SPARE_WORK)/place.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(FAST_SPARE_WORK)/place.log | head -5; tail -5 $(FAST_SPARE_WORK)/place.log; exit 1; }
	grep -E '^\[(INFO|WARNING) FLW-104|displacement' $(FAST_SPARE_WORK)/place.log
	touch $@

.PHONY: fast-spare-test fast-spare-cts fast-spare-faults
fast-spare-test: CHECKS_DIR := $(FAST_SPARE_WORK)
fast-spare-test: $(FAST_SPARE_WORK)/place.done
	$(file >$(FAST_SPARE_WORK)/check.tcl,$(fast_spare_check))
	$(call fast_spare_run,check) > $(FAST_SPARE_WORK)/check.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(FAST_SPARE_WORK)/check.log | head -5; tail -5 $(FAST_SPARE_WORK)/check.log; exit 1; }
	grep -E '^Placement legal' $(FAST_SPARE_WORK)/check.log
	$(call layout_check,spare_reach,scripts/spare_reach.tcl,LAYOUT=$(FAST_SPARE_RESULTS)/3_place_spares.def)

fast-spare-cts: CHECKS_DIR := $(FAST_SPARE_WORK)
fast-spare-cts: $(FAST_SPARE_WORK)/place.done
	$(file >$(FAST_SPARE_WORK)/pre_cts.tcl,$(fast_spare_pre_cts))
	$(file >$(FAST_SPARE_WORK)/cts_check.tcl,$(fast_spare_cts_check))
	$(fast_spare_flow) PRE_CTS_TCL=$(abspath $(FAST_SPARE_WORK))/pre_cts.tcl do-4_1_cts \
	  > $(FAST_SPARE_WORK)/cts.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(FAST_SPARE_WORK)/cts.log | head -5; tail -5 $(FAST_SPARE_WORK)/cts.log; exit 1; }
	grep -E '^\[(INFO|WARNING) FLW-(104|100[15])' $(FAST_SPARE_WORK)/cts.log
	$(call fast_spare_run,cts_check) > $(FAST_SPARE_WORK)/cts_check.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(FAST_SPARE_WORK)/cts_check.log | head -5; tail -5 $(FAST_SPARE_WORK)/cts_check.log; exit 1; }
	grep -E '^After the clock tree' $(FAST_SPARE_WORK)/cts_check.log
	$(call layout_check,spare_reach_cts,scripts/spare_reach.tcl,LAYOUT=$(FAST_SPARE_RESULTS)/4_1_cts.def)

# FAULT TESTS
# The second pass must stop with its message where no group can be placed
# near a register, and the reach check must fail on the result's faulty
# copies.
fast-spare-faults: $(FAST_SPARE_WORK)/place.done
	$(file >$(FAST_SPARE_WORK)/fault.tcl,$(fast_spare_fault))
	@if $(call fast_spare_run,fault) > $(FAST_SPARE_WORK)/fault.log 2>&1; then \
	  echo "FAIL fast-spare-faults: the blocked core passed"; exit 1; fi; \
	  if grep -q 'FLW-1041' $(FAST_SPARE_WORK)/fault.log; then grep -m1 'FLW-1041' $(FAST_SPARE_WORK)/fault.log; \
	  echo "PASS fast-spare-faults: the blocked core stops the second pass"; \
	  else echo "FAIL fast-spare-faults: stopped without FLW-1041, see $(FAST_SPARE_WORK)/fault.log"; exit 1; fi
	FAULT_WORK=$(FAST_SPARE_WORK)/faults/spare_reach tests/faults/spare_reach.sh $(FAST_SPARE_RESULTS)/3_place_spares.def
