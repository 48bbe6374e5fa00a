# RELEASE 1.2 SPARE CELLS
# Spare groups on the routed release 1.1 database, in the flow's spare
# variant. Each stage writes its own database and is redone when the content
# of its inputs changes.
SPARE_WORK := build/spare
SPARE_RESULTS := build/flow/results/asap7/aod/spare
SPARE_REPORTS := build/flow/reports/asap7/aod/spare
SPARE_LOGS := build/flow/logs/asap7/aod/spare
SPARE_SCRIPTS := $(ECO_DIR)/spare_common.tcl

# PLACEMENT AND TIE ROUTES
# The tie nets are routed right after each placement. Where the router had
# to move a release wire to reach a spare pin, the route stage lists the
# spares beside it and stops; their sites are then held clear, and both
# stages run again.
SPARE_RUN = $(call eco_flow,spare) run ECO_START_ODB=../eco/6_final.odb ECO_START_SDC=../eco/6_1_fill.sdc \
  SPARE_SITES=$(abspath $(SPARE_WORK))/sites.txt
SPARE_INPUTS := $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_1_fill.sdc $(ECO_DIR)/spare.tcl \
  $(ECO_DIR)/spare_route.tcl $(ECO_DIR)/common.tcl $(SPARE_SCRIPTS)

$(SPARE_WORK)/route.sha256: $(SPARE_INPUTS) FORCE
	$(call stamp,$(SPARE_INPUTS))

$(SPARE_WORK)/route.done: $(SPARE_WORK)/route.sha256
	rm -f $(SPARE_WORK)/sites.txt $(SPARE_RESULTS)/spare_sites_found.txt
	touch $(SPARE_WORK)/sites.txt
	for round in 1 2 3 4 5 6; do \
	  $(SPARE_RUN) RUN_SCRIPT=$(ECO_DIR)/spare.tcl RUN_LOG_NAME_STEM=spare_place > $(SPARE_WORK)/place.log 2>&1 \
	    || { grep -E 'ERROR|Error' $(SPARE_WORK)/place.log | head -5; exit 1; }; \
	  grep -E '^\[(INFO|WARNING) ECO-01' $(SPARE_WORK)/place.log | tail -8; \
	  if $(SPARE_RUN) RUN_SCRIPT=$(ECO_DIR)/spare_route.tcl RUN_LOG_NAME_STEM=spare_route \
	      > $(SPARE_WORK)/route.log 2>&1; then \
	    grep -E '^\[(INFO|WARNING) ECO' $(SPARE_WORK)/route.log | tail -3; touch $@; exit 0; fi; \
	  grep -q 'ERROR ECO-0126' $(SPARE_WORK)/route.log || { grep -E 'ERROR|Error' $(SPARE_WORK)/route.log | head -5; exit 1; }; \
	  grep -E '^\[WARNING ECO-0120' $(SPARE_WORK)/route.log; \
	  echo "Round $$round: $$(wc -l < $(SPARE_RESULTS)/spare_sites_found.txt) spare sites to hold clear"; \
	  cat $(SPARE_RESULTS)/spare_sites_found.txt >> $(SPARE_WORK)/sites.txt; \
	done; \
	echo "Start nets are still routed again after $$round rounds."; exit 1

$(SPARE_RESULTS)/1_spare.odb $(SPARE_RESULTS)/1_spare.def $(SPARE_RESULTS)/2_route.odb: $(SPARE_WORK)/route.done

$(eval $(call eco_stage,fill,$(SPARE_RESULTS)/2_route.odb,spare,eco,$(SPARE_WORK)))
$(SPARE_RESULTS)/6_1_fill.odb: $(SPARE_WORK)/fill.done

.PHONY: spare-route
spare-route: $(SPARE_WORK)/route.done

# FINAL REPORT, DEF AND GDS
$(SPARE_RESULTS)/6_final.odb: $(SPARE_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_1_fill.sdc
	$(call eco_flow,spare) do-6_report > $(SPARE_WORK)/report.log 2>&1 || { tail -5 $(SPARE_WORK)/report.log; exit 1; }
	cat $(SPARE_REPORTS)/6_figures.rpt

$(SPARE_RESULTS)/6_final.def: $(SPARE_RESULTS)/6_final.odb flow/write_final.tcl flow/routing.tcl
	FLOW_ODB=$< FLOW_DEF_OUT=$@.tmp $(PNR_EXE) -no_init -exit flow/write_final.tcl > $(SPARE_WORK)/def.log 2>&1 \
	  || { tail -5 $(SPARE_WORK)/def.log; exit 1; }
	mv $@.tmp $@

$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/6_final.def
	$(call eco_flow,spare) do-gds > $(SPARE_WORK)/gds.log 2>&1 || { tail -5 $(SPARE_WORK)/gds.log; exit 1; }

.PHONY: spare-layout
spare-layout: $(SPARE_RESULTS)/6_final.gds

# The release 1.1 final stage copies its constraints beside its database.
$(ECO_RESULTS)/6_1_fill.sdc: $(ECO_RESULTS)/6_final.odb

# HAND-OFF VIEWS OF RELEASE 1.2
# The tape-out set, from the spare database, into a folder of its own.
# views_spare/ holds the committed set.
SPARE_VIEW_SETTINGS = FLOW_RESULTS=$(abspath $(SPARE_RESULTS)) FLOW_VIEWS=$(abspath build/flow/views_spare) \
  FLOW_REPORTS=$(abspath $(SPARE_REPORTS)) FLOW_LOGS=$(abspath $(SPARE_LOGS)) \
  VIEWS_CHECKS=build/checks_spare/views COMMITTED_VIEWS=views_spare

.PHONY: spare-views spare-views-commit
spare-views: spare-layout
	$(MAKE) -f flow/flow.mk views $(SPARE_VIEW_SETTINGS)

spare-views-commit: spare-views
	$(MAKE) views-commit $(SPARE_VIEW_SETTINGS)

# TRIAL OF THE SPARES
# A scratch copy of the release 1.2 database, not a release: one spare of
# each function in the group beside separation's control is taken as a
# later metal-only ECO would take it, routed, and judged against the 1.2
# database with the base layers kept.
TRIAL_WORK := build/trial
TRIAL_RESULTS := build/flow/results/asap7/aod/trial

$(eval $(call eco_stage,trial,$(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_1_fill.sdc,trial,spare,$(TRIAL_WORK),,$(SPARE_SCRIPTS)))
$(TRIAL_RESULTS)/6_1_fill.odb: $(TRIAL_WORK)/trial.done
$(SPARE_RESULTS)/6_1_fill.sdc: $(SPARE_RESULTS)/6_final.odb

$(TRIAL_RESULTS)/6_final.odb: $(TRIAL_RESULTS)/6_1_fill.odb
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(TRIAL_RESULTS)/6_1_fill.sdc
	$(call eco_flow,trial) do-6_report > $(TRIAL_WORK)/report.log 2>&1 || { tail -5 $(TRIAL_WORK)/report.log; exit 1; }
	cat build/flow/reports/asap7/aod/trial/6_figures.rpt

$(TRIAL_RESULTS)/6_final.def: $(TRIAL_RESULTS)/6_final.odb flow/write_final.tcl flow/routing.tcl
	FLOW_ODB=$< FLOW_DEF_OUT=$@.tmp $(PNR_EXE) -no_init -exit flow/write_final.tcl > $(TRIAL_WORK)/def.log 2>&1 \
	  || { tail -5 $(TRIAL_WORK)/def.log; exit 1; }
	mv $@.tmp $@

$(TRIAL_WORK)/arcs.rpt: $(TRIAL_RESULTS)/6_final.def eco/trial_timing.tcl
	FLOW_PLATFORM=build/flow/platform/asap7 TRIAL_SDC=constraints/aod_func.sdc TRIAL_DEF=$< \
	  TRIAL_SPEF=$(TRIAL_RESULTS)/6_final.spef openroad -no_init -no_splash -exit eco/trial_timing.tcl > $@.tmp 2>&1 \
	  || { tail -5 $@.tmp; exit 1; }
	mv $@.tmp $@

.PHONY: spare-trial
spare-trial: $(TRIAL_WORK)/arcs.rpt
	grep -E '^(Release|Taken|Arc)' $<
	$(SIGNOFF) run eco/trial.toml --only frozen,routing --out build/signoff/trial

# OWN CHECKS ON THE SPARE DATABASE
# The same scripts and fault tests as on release 1.1, with the reach of the
# groups added. The chains are traced in the spare database's own netlist,
# leaving out the tied spare flops, which are on no chain while unused.
SPARE_CHECKS := build/checks_spare
SPARE_CHECK_SETTINGS = $(SPARE_VIEW_SETTINGS) CHECKS_DIR=$(SPARE_CHECKS) CHECK_RESULTS=$(SPARE_RESULTS) \
  SCAN_NETLIST=$(SPARE_RESULTS)/6_final.v SLVT_NETLIST=$(SPARE_RESULTS)/6_final.v \
  SCAN_REPORT=$(SPARE_CHECKS)/scan_chains.rpt RESET_RTL=$(ECO_WORK)/rtl \
  IR_LAYOUT=$(SPARE_RESULTS)/6_final.def IR_POWER=build/signoff/aod_spare/power/instances.tsv \
  IR_DIR=$(SPARE_CHECKS)/ir_feed

.PHONY: spare-checks spare-chains spare-chains-faults spare-reach spare-reach-faults spare-ir-feed
spare-chains: spare-layout
	@mkdir -p $(SPARE_CHECKS)
	python3 scripts/chain_report.py $(SPARE_RESULTS)/6_final.v $(SPARE_CHECKS)/scan_chains.rpt

spare-chains-faults:
	FAULT_WORK=$(SPARE_CHECKS)/faults/chain_report tests/faults/chain_report.sh $(SPARE_RESULTS)/6_final.v

# Reach after placement and on the final database
spare-reach:
	$(call layout_check,spare_reach_place,scripts/spare_reach.tcl,LAYOUT=$(SPARE_RESULTS)/1_spare.def)
	$(call layout_check,spare_reach,scripts/spare_reach.tcl,LAYOUT=$(SPARE_RESULTS)/6_final.def)

spare-reach-faults:
	FAULT_WORK=$(SPARE_CHECKS)/faults/spare_reach tests/faults/spare_reach.sh $(SPARE_RESULTS)/6_final.def

spare-checks: spare-views spare-chains
	$(MAKE) -k checks checks-faults handoff-check model-check abstract-check views-repeat views-faults \
	  spare-reach spare-reach-faults spare-chains-faults $(SPARE_CHECK_SETTINGS)
	$(MAKE) -f flow/flow.mk reserved-drc $(SPARE_VIEW_SETTINGS)

spare-ir-feed:
	$(MAKE) ir-feed ir-feed-faults $(SPARE_CHECK_SETTINGS)

# LEAKAGE OF THE SPARES
# At TT, the sign-off power corner, and at SS
.PHONY: spare-power
spare-power: spare-layout
	@for corner in TT SS; do \
	  FLOW_PLATFORM=build/flow/platform/asap7 CORNER=$$corner SPARE_DEF=$(SPARE_RESULTS)/6_final.def \
	    SPARE_SDC=constraints/aod_func.sdc openroad -no_init -no_splash -exit eco/spare_power.tcl \
	    > $(SPARE_WORK)/power_$$corner.log 2>&1 || { tail -3 $(SPARE_WORK)/power_$$corner.log; exit 1; }; \
	  grep '^Spare' $(SPARE_WORK)/power_$$corner.log; done
