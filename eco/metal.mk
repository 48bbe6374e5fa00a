# RELEASE 1.3 METAL-ONLY ECO
# The clear of the drop total, built from release 1.2 spares on the routed
# release 1.2 database, in the flow's metal variant. No cell is added, moved
# or resized, and fill stays as it is.
METAL_CONFIG := signoff/aod_metal.toml
METAL_WORK := build/metal
METAL_RESULTS := build/flow/results/asap7/aod/metal
METAL_REPORTS := build/flow/reports/asap7/aod/metal
METAL_LOGS := build/flow/logs/asap7/aod/metal

include eco/metal_sources.mk

# TAKE AND ROUTE
# Where the router had to move a release wire beside a taken spare, the
# route stage lists that spare and stops. It is then passed over for the
# next-nearest free spare of its function, and both stages run again.
METAL_RUN = $(call eco_flow,metal) run ECO_START_ODB=../spare/6_final.odb ECO_START_SDC=../spare/6_1_fill.sdc \
  METAL_SKIP=$(abspath $(METAL_WORK))/skip.txt
METAL_ROUTE_INPUTS := $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_1_fill.sdc $(ECO_DIR)/metal.tcl \
  $(ECO_DIR)/metal_route.tcl $(ECO_DIR)/metal_common.tcl $(ECO_DIR)/common.tcl $(SPARE_SCRIPTS)

$(METAL_WORK)/route.sha256: $(METAL_ROUTE_INPUTS) FORCE
	$(call stamp,$(METAL_ROUTE_INPUTS))

$(METAL_WORK)/route.done: $(METAL_WORK)/route.sha256
	rm -f $(METAL_WORK)/skip.txt $(METAL_RESULTS)/metal_disturbed.txt
	touch $(METAL_WORK)/skip.txt
	for round in 1 2 3 4; do \
	  $(METAL_RUN) RUN_SCRIPT=$(ECO_DIR)/metal.tcl RUN_LOG_NAME_STEM=metal_take > $(METAL_WORK)/take.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(METAL_WORK)/take.log | head -5; exit 1; }; \
	  grep -E '^\[(INFO|WARNING) ECO-01(6[03578])' $(METAL_WORK)/take.log | cut -c1-400; \
	  if $(METAL_RUN) RUN_SCRIPT=$(ECO_DIR)/metal_route.tcl RUN_LOG_NAME_STEM=metal_route \
	      > $(METAL_WORK)/route.log 2>&1; then \
	    grep -E '^\[(INFO|WARNING) ECO-01(5|7)' $(METAL_WORK)/route.log | tail -4; touch $@; exit 0; fi; \
	  grep -q 'ERROR ECO-0172' $(METAL_WORK)/route.log || { grep -E 'ERROR|Error' $(METAL_WORK)/route.log | head -5; exit 1; }; \
	  grep -E '^\[WARNING ECO-0120' $(METAL_WORK)/route.log; \
	  echo "Round $$round: $$(cut -d' ' -f1 $(METAL_RESULTS)/metal_disturbed.txt | sort -u | wc -l) spares passed over"; \
	  cut -d' ' -f1 $(METAL_RESULTS)/metal_disturbed.txt | sort -u >> $(METAL_WORK)/skip.txt; \
	done; \
	echo "Release nets are still routed again after $$round rounds."; exit 1

$(METAL_RESULTS)/1_metal.odb $(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/metal_plan.txt: $(METAL_WORK)/route.done

.PHONY: metal-route
metal-route: $(METAL_WORK)/route.done

# FINAL REPORT, DEF AND GDS
$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_1_fill.odb $(SPARE_RESULTS)/6_1_fill.sdc
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc
	$(call eco_flow,metal) do-6_report > $(METAL_WORK)/report.log 2>&1 || { tail -5 $(METAL_WORK)/report.log; exit 1; }
	cat $(METAL_REPORTS)/6_figures.rpt

$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/6_final.odb flow/write_final.tcl flow/routing.tcl
	FLOW_ODB=$< FLOW_DEF_OUT=$@.tmp $(PNR_EXE) -no_init -exit flow/write_final.tcl > $(METAL_WORK)/def.log 2>&1 \
	  || { tail -5 $(METAL_WORK)/def.log; exit 1; }
	mv $@.tmp $@

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def
	$(call eco_flow,metal) do-gds > $(METAL_WORK)/gds.log 2>&1 || { tail -5 $(METAL_WORK)/gds.log; exit 1; }

.PHONY: metal-layout
metal-layout: $(METAL_RESULTS)/6_final.gds

# SYNTHESIS OF THE PATCHED RTL
# Sign-off proves the ECO netlist against this netlist and the 1.3 RTL.
METAL_SYNTH_DIR := $(METAL_WORK)/synth

$(METAL_SYNTH_DIR)/inputs.sha256: metal-sources FORCE
	$(call stamp,$(METAL_RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk)

$(METAL_SYNTH_DIR)/$(TOP).v: $(METAL_SYNTH_DIR)/inputs.sha256
	printf '%s\n' $(METAL_RTL_FILES) > $(METAL_SYNTH_DIR)/$(TOP).f
	$(SYNTH_RUN) $(TOP) $(METAL_SYNTH_DIR)/$(TOP).f $(SYNTH_SDC) $(METAL_SYNTH_DIR) $(LIBS) \
	    > $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	cat $(METAL_SYNTH_DIR)/units.txt

.PHONY: metal-synth
metal-synth: $(METAL_SYNTH_DIR)/$(TOP).v

# HAND-OFF VIEWS OF RELEASE 1.3
# views_metal/ holds the committed set.
METAL_VIEW_SETTINGS = FLOW_RESULTS=$(abspath $(METAL_RESULTS)) FLOW_VIEWS=$(abspath build/flow/views_metal) \
  FLOW_REPORTS=$(abspath $(METAL_REPORTS)) FLOW_LOGS=$(abspath $(METAL_LOGS)) \
  VIEWS_CHECKS=build/checks_metal/views COMMITTED_VIEWS=views_metal

.PHONY: metal-views metal-views-commit
metal-views: metal-layout
	$(MAKE) -f flow/flow.mk views $(METAL_VIEW_SETTINGS)

metal-views-commit: metal-views
	$(MAKE) views-commit $(METAL_VIEW_SETTINGS)

# NEW PATHS
# Setup at SS and hold at FF through every spare taken, in both modes, on
# the layout's own parasitics, one corner a session.
METAL_TIMING := $(foreach corner,SS FF,$(foreach mode,func shift,$(METAL_WORK)/timing_$(corner)_$(mode).rpt))

$(METAL_WORK)/timing_%.rpt: $(METAL_RESULTS)/6_final.def eco/metal_timing.tcl
	FLOW_PLATFORM=build/flow/platform/asap7 CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) \
	  METAL_SDC=constraints/aod_$(word 2,$(subst _, ,$*)).sdc METAL_DEF=$< METAL_SPEF=$(METAL_RESULTS)/6_final.spef \
	  METAL_PLAN=$(METAL_RESULTS)/metal_plan.txt openroad -no_init -no_splash -exit eco/metal_timing.tcl > $@.tmp 2>&1 \
	  || { tail -5 $@.tmp; exit 1; }
	mv $@.tmp $@

.PHONY: metal-timing
metal-timing: $(METAL_TIMING)
	@grep -h '^Worst new path' $(METAL_TIMING)
	@grep -h '^Path ' $(METAL_TIMING)

# EQUIVALENCE
# The ECO netlist against the 1.3 RTL; the scan outputs are taken off both
# sides, as the routed chains are stitched.
$(METAL_WORK)/equiv.pass: RTL_FILES = $(METAL_RTL_FILES)
$(METAL_WORK)/equiv.pass: $(METAL_RESULTS)/6_final.odb $(METAL_SYNTH_DIR)/$(TOP).v tools/equiv_job.py tools/tools.mk
	$(call equiv_check,$(METAL_WORK)/equiv,$(METAL_RESULTS)/6_final.v,$(METAL_SYNTH_DIR)/stages,scan_out)
	touch $@

.PHONY: metal-equiv metal-equiv-faults metal-equiv-release
metal-equiv: $(METAL_WORK)/equiv.pass

# FAULT TEST
# The release 1.2 netlist must differ from the 1.3 RTL in a decided verdict.
# Against the RTL the checker ends it undecided, as it did the 1.1 fault test,
# so it is compared with the ECO netlist, which the proof above holds equal
# to the 1.3 RTL. Both netlists come from one database and keep every
# register name, so the comparison is register by register, and it must find
# the eight drop total registers and nothing else.
metal-equiv-faults: $(METAL_WORK)/equiv.pass
	$(call equiv_pair,$(METAL_WORK)/equiv_fault,$(METAL_RESULTS)/6_final.v,$(SPARE_RESULTS)/6_final.v,scan_out)
	@verdict=$$(cat $(METAL_WORK)/equiv_fault/verdict.txt); \
	  others=$$(grep -cv '^u_regs\.drop_total\[[0-7]\]' $(METAL_WORK)/equiv_fault/differs.txt); \
	  count=$$(grep -c '^u_regs\.drop_total\[[0-7]\]' $(METAL_WORK)/equiv_fault/differs.txt); \
	  if [ "$$verdict" != NOT-EQUIVALENT ] || [ "$$count" -ne 8 ] || [ "$$others" -ne 0 ]; then \
	    echo "FAIL metal-equiv-faults: verdict $$verdict, $$count drop total registers and $$others others differ"; exit 1; fi
	@echo "PASS metal-equiv-faults: the release 1.2 netlist differs in the 8 drop total registers alone"

# OWN CHECKS ON THE 1.3 DATABASE
# As on release 1.2, with the chains traced from the 1.3 netlist and the
# spare inventory added.
METAL_CHECKS := build/checks_metal
METAL_CHECK_SETTINGS = $(METAL_VIEW_SETTINGS) CHECKS_DIR=$(METAL_CHECKS) CHECK_RESULTS=$(METAL_RESULTS) \
  SCAN_NETLIST=$(METAL_RESULTS)/6_final.v SLVT_NETLIST=$(METAL_RESULTS)/6_final.v \
  SCAN_REPORT=$(METAL_CHECKS)/scan_chains.rpt RESET_RTL=$(METAL_WORK)/rtl \
  IR_LAYOUT=$(METAL_RESULTS)/6_final.def IR_POWER=build/signoff/aod_metal/power/instances.tsv \
  IR_DIR=$(METAL_CHECKS)/ir_feed

.PHONY: metal-checks metal-chains metal-chains-faults metal-ir-feed
metal-chains: metal-layout
	@mkdir -p $(METAL_CHECKS)
	python3 scripts/chain_report.py $(METAL_RESULTS)/6_final.v $(METAL_CHECKS)/scan_chains.rpt

metal-chains-faults:
	FAULT_WORK=$(METAL_CHECKS)/faults/chain_report tests/faults/chain_report.sh $(METAL_RESULTS)/6_final.v

metal-checks: metal-views metal-chains
	$(MAKE) -k checks checks-faults handoff-check model-check abstract-check views-repeat views-faults \
	  metal-chains-faults metal-inventory metal-inventory-faults $(METAL_CHECK_SETTINGS)
	$(MAKE) -f flow/flow.mk reserved-drc $(METAL_VIEW_SETTINGS)

metal-ir-feed:
	$(MAKE) ir-feed ir-feed-faults $(METAL_CHECK_SETTINGS)

# The 1.3 configuration's lock, design and bench checks, for CI
.PHONY: metal-bench-signoff
metal-bench-signoff: metal-sources
	$(SIGNOFF) run $(METAL_CONFIG) --only lock,design,bench --out build/signoff/metal_bench

include scripts/inventory.mk
