# RELEASE 1.1 ECO
# The take-cycle change as a patch on the routed release database. Each stage
# writes its own database into the flow's eco variant and is redone when the
# content of its inputs changes.
ECO_DIR := $(abspath eco)
ECO_WORK := build/eco
ECO_RESULTS := build/flow/results/asap7/aod/eco
ECO_REPORTS := build/flow/reports/asap7/aod/eco
ECO_LOGS := build/flow/logs/asap7/aod/eco
RELEASE_RESULTS := build/flow/results/asap7/aod/base
ECO_CORES ?= 8

include eco/sources.mk

# $(call eco_flow,VARIANT) is the flow's make for the results of one ECO.
eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath build/flow) FLOW_VARIANT=$(1) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_CORES) \
  SYNTH_NETLIST_FILES=$(abspath build/synth/aod.v) \
  ECO_DIR=$(ECO_DIR) FLOW_DIR=$(abspath flow)
ECO_MAKE = $(call eco_flow,eco)

# $(call eco_stage,NAME,INPUTS[,VARIANT,START,WORK,SCRIPT,MORE]) runs eco/SCRIPT.tcl
# (default NAME) in the VARIANT's results (default eco), from START's final
# database (default base), once the content of its inputs or of the MORE
# scripts changed.
define eco_stage
$(or $(5),$(ECO_WORK))/$(1).sha256: $(2) $(ECO_DIR)/$(or $(6),$(1)).tcl $(ECO_DIR)/common.tcl $(7) FORCE
	$$(call stamp,$(2) $(ECO_DIR)/$(or $(6),$(1)).tcl $(ECO_DIR)/common.tcl $(7))

$(or $(5),$(ECO_WORK))/$(1).done: $(or $(5),$(ECO_WORK))/$(1).sha256
	$(call eco_flow,$(or $(3),eco)) run RUN_SCRIPT=$(ECO_DIR)/$(or $(6),$(1)).tcl RUN_LOG_NAME_STEM=eco_$(1) \
	  ECO_START_ODB=../$(or $(4),base)/6_final.odb ECO_START_SDC=../$(or $(4),base)/6_1_fill.sdc \
	  > $(or $(5),$(ECO_WORK))/$(1).log 2>&1 \
	  || { grep -E 'ERROR|Error' $(or $(5),$(ECO_WORK))/$(1).log | head -5; tail -5 $(or $(5),$(ECO_WORK))/$(1).log; exit 1; }
	grep -E '^\[(INFO|WARNING) ECO' $(or $(5),$(ECO_WORK))/$(1).log | tail -20
	touch $$@
endef

$(eval $(call eco_stage,patch,$(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_1_fill.sdc))

.PHONY: eco-patch
eco-patch: $(ECO_WORK)/patch.done

$(eval $(call eco_stage,route,$(ECO_RESULTS)/1_patch.odb))

.PHONY: eco-route
eco-route: $(ECO_WORK)/route.done

$(ECO_RESULTS)/1_patch.odb: $(ECO_WORK)/patch.done
$(ECO_RESULTS)/2_route.odb: $(ECO_WORK)/route.done

$(eval $(call eco_stage,fill,$(ECO_RESULTS)/2_route.odb))
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/fill.done

# FINAL REPORT, DEF AND GDS
# The flow's own final stage and stream-out, as for the release database
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(RELEASE_RESULTS)/6_1_fill.sdc
	cp $(RELEASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_MAKE) do-6_report > $(ECO_WORK)/report.log 2>&1 || { tail -5 $(ECO_WORK)/report.log; exit 1; }
	cat $(ECO_REPORTS)/6_figures.rpt

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_final.odb flow/write_final.tcl flow/routing.tcl
	FLOW_ODB=$< FLOW_DEF_OUT=$@.tmp $(PNR_EXE) -no_init -exit flow/write_final.tcl > $(ECO_WORK)/def.log 2>&1 \
	  || { tail -5 $(ECO_WORK)/def.log; exit 1; }
	mv $@.tmp $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_MAKE) do-gds > $(ECO_WORK)/gds.log 2>&1 || { tail -5 $(ECO_WORK)/gds.log; exit 1; }

.PHONY: eco-layout
eco-layout: $(ECO_RESULTS)/6_final.gds

# SYNTHESIS OF THE PATCHED RTL
# Sign-off proves the ECO netlist against this netlist and the patched RTL.
ECO_SYNTH_DIR := $(ECO_WORK)/synth

$(ECO_SYNTH_DIR)/inputs.sha256: eco-sources FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk)

$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SYNTH_DIR)/inputs.sha256
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/$(TOP).f
	$(SYNTH_RUN) $(TOP) $(ECO_SYNTH_DIR)/$(TOP).f $(SYNTH_SDC) $(ECO_SYNTH_DIR) $(LIBS) \
	    > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/units.txt

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

# HAND-OFF VIEWS OF RELEASE 1.1
# The same views as the release's, from the ECO database, into a folder of
# their own. views_eco/ holds the committed set.
ECO_VIEW_SETTINGS = FLOW_RESULTS=$(abspath $(ECO_RESULTS)) FLOW_VIEWS=$(abspath build/flow/views_eco) \
  FLOW_REPORTS=$(abspath $(ECO_REPORTS)) FLOW_LOGS=$(abspath $(ECO_LOGS)) \
  VIEWS_CHECKS=build/checks_eco/views COMMITTED_VIEWS=views_eco

.PHONY: eco-views eco-views-commit
eco-views: eco-layout
	$(MAKE) -f flow/flow.mk views $(ECO_VIEW_SETTINGS)

eco-views-commit: eco-views
	$(MAKE) views-commit $(ECO_VIEW_SETTINGS)

# OWN CHECKS ON THE ECO DATABASE
# The same scripts and fault tests as on the release database. The chains
# are those of the release, which the ECO leaves as they are.
ECO_CHECK_SETTINGS = $(ECO_VIEW_SETTINGS) CHECKS_DIR=build/checks_eco CHECK_RESULTS=$(ECO_RESULTS) \
  SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SLVT_NETLIST=$(ECO_RESULTS)/6_final.v \
  SCAN_REPORT=build/flow/reports/asap7/aod/base/scan_chains.rpt RESET_RTL=$(ECO_WORK)/rtl \
  IR_LAYOUT=$(ECO_RESULTS)/6_final.def IR_POWER=build/signoff/aod_eco/power/instances.tsv \
  IR_DIR=build/checks_eco/ir_feed

.PHONY: eco-checks eco-reserved-drc eco-ir-feed
eco-checks: eco-views
	$(MAKE) -k checks checks-faults handoff-check model-check abstract-check views-repeat views-faults \
	  $(ECO_CHECK_SETTINGS)
	$(MAKE) -f flow/flow.mk reserved-drc $(ECO_VIEW_SETTINGS)

eco-ir-feed:
	$(MAKE) ir-feed ir-feed-faults $(ECO_CHECK_SETTINGS)

# PATHS FROM RES_READY
# Before and after, on each layout's own parasitics, for the run record
ECO_PATH_SETTINGS = FLOW_PLATFORM=build/flow/platform/asap7 ECO_SDC=constraints/aod_func.sdc

$(ECO_WORK)/path_%.rpt: eco/path_report.tcl
	$(ECO_PATH_SETTINGS) ECO_DEF=build/flow/results/asap7/aod/$*/6_final.def \
	  ECO_SPEF=build/flow/results/asap7/aod/$*/6_final.spef \
	  openroad -no_init -no_splash -exit eco/path_report.tcl > $@.tmp 2>&1 || { tail -5 $@.tmp; exit 1; }
	mv $@.tmp $@

.PHONY: eco-paths
eco-paths: $(ECO_WORK)/path_base.rpt $(ECO_WORK)/path_eco.rpt
	grep -A3 '^Endpoint' $(ECO_WORK)/path_base.rpt | head -8
	grep -A3 '^Endpoint' $(ECO_WORK)/path_eco.rpt | head -8

# EQUIVALENCE OF THE ECO NETLIST WITH THE PATCHED RTL
# The routed netlist has its chains stitched, so the scan outputs are taken
# off both sides.
$(ECO_WORK)/equiv.pass: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_WORK)/equiv.pass: $(ECO_RESULTS)/6_final.odb $(ECO_SYNTH_DIR)/$(TOP).v tools/equiv_job.py tools/tools.mk
	$(call equiv_check,$(ECO_WORK)/equiv,$(ECO_RESULTS)/6_final.v,$(ECO_SYNTH_DIR)/stages,scan_out)
	touch $@

.PHONY: eco-equiv
eco-equiv: $(ECO_WORK)/equiv.pass

# The release netlist against the patched RTL must not pass. The checker
# ends it undecided rather than with a trace, as it does for the mutant
# proof's fault test, so any verdict but a pass is taken, and a run that
# stops before a verdict is not.
.PHONY: eco-equiv-faults eco-equiv-release
eco-equiv-release: RTL_FILES = $(ECO_RTL_FILES)
eco-equiv-release: $(RELEASE_RESULTS)/6_final.odb $(ECO_SYNTH_DIR)/$(TOP).v
	$(call equiv_check,$(ECO_WORK)/equiv_fault,$(RELEASE_RESULTS)/6_final.v,$(ECO_SYNTH_DIR)/stages,scan_out)

# The patched RTL's netlist is brought up to date here, so that the inner
# make leaves its stamps alone while other steps run.
eco-equiv-faults: $(ECO_SYNTH_DIR)/$(TOP).v
	@if $(MAKE) --no-print-directory eco-equiv-release -o $(ECO_SYNTH_DIR)/$(TOP).v > $(ECO_WORK)/equiv_fault.log 2>&1; then \
	  echo "FAIL eco-equiv-faults: the release netlist passed as the patched RTL"; exit 1; fi
	@$(call equiv_refused,$(ECO_WORK)/equiv_fault) \
	  || { echo "FAIL eco-equiv-faults: no verdict, see $(ECO_WORK)/equiv_fault.log"; exit 1; }
	@echo "PASS eco-equiv-faults: the release netlist is not taken as the patched RTL"

# The release layout, where an ECO target is asked for first
$(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_1_fill.sdc $(RELEASE_RESULTS)/6_final.def:
	$(MAKE) layout
