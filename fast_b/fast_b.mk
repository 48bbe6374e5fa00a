# RELEASE 1.5: THE 1.2 GHZ GRADE RECOVERED
# The release 1.4 netlist, floorplan, pins and spares, laid out again from
# the clock tree on with the variant's own hooks and cell list.
FAST_B_CONFIG := signoff/aod_fast_b.toml
FAST_B_WORK := build/fast_b
FAST_B_RESULTS := build/flow/results/asap7/aod/fast_b
FAST_B_REPORTS := build/flow/reports/asap7/aod/fast_b
FAST_B_LOGS := build/flow/logs/asap7/aod/fast_b

FAST_B_CTS_SCRIPTS = $(abspath fast_b/config.mk fast_b/dont_use.txt fast_b/clock_post.tcl fast_b/repair.tcl \
  fast_b/sram_offset.tcl fast_b/scan_order.tcl)
FAST_B_GRT_SCRIPTS = $(abspath fast_b/route_pre.tcl fast_b/repair.tcl)
FAST_B_FLOW = $(FAST_FLOW) FLOW_VARIANT=fast_b FLOW_CONFIG=$(abspath fast_b/config.mk) \
  FLOW_STAMPS=$(abspath build/flow/stamps_fast_b) FLOW_PICTURES=$(abspath build/flow/fast_b) \
  FLOW_PLACE_TIMING=$(abspath build/flow/fast_b/3_4_place_timing.txt) FLOW_VIEWS=$(abspath build/flow/views_fast_b) \
  FLOW_MORE_4_1_cts="$(FAST_CTS_SCRIPTS) $(FAST_B_CTS_SCRIPTS)" \
  FLOW_MORE_5_1_grt="$(abspath fast/route_checks.tcl) $(FAST_B_GRT_SCRIPTS)"

.PHONY: fast-b-place fast-b-layout fast-b-views fast-b-picture
fast-b-place: fast-synth
	@mkdir -p build/flow/fast_b
	$(FAST_B_FLOW) place place-views place-timing

fast-b-layout: fast-b-place
	$(FAST_B_FLOW) layout

fast-b-views: fast-b-layout
	$(FAST_B_FLOW) views

fast-b-picture: fast-b-layout
	$(FAST_B_FLOW) picture picture-routed

# EQUIVALENCE WITH THE RTL
# The final netlist, whose chains are the ones made after the tree, against
# the release 1.3 RTL.
$(FAST_B_WORK)/equiv.pass: RTL_FILES = $(METAL_RTL_FILES)
$(FAST_B_WORK)/equiv.pass: $(FAST_B_RESULTS)/6_final.v $(FAST_SYNTH_DIR)/$(TOP).v tools/equiv_job.py tools/tools.mk
	$(call equiv_check,$(FAST_B_WORK)/equiv,$(FAST_B_RESULTS)/6_final.v,$(FAST_SYNTH_DIR)/stages,scan_out)
	touch $@

$(FAST_B_RESULTS)/6_final.v $(FAST_B_RESULTS)/6_final.def $(FAST_B_RESULTS)/6_final.odb: fast-b-layout

.PHONY: fast-b-equiv
fast-b-equiv: $(FAST_B_WORK)/equiv.pass

# HAND-OFF VIEWS OF RELEASE 1.5
FAST_B_CHECKS := build/checks_fast_b
FAST_B_VIEW_SETTINGS = FLOW_RESULTS=$(abspath $(FAST_B_RESULTS)) FLOW_VIEWS=$(abspath build/flow/views_fast_b) \
  FLOW_REPORTS=$(abspath $(FAST_B_REPORTS)) FLOW_LOGS=$(abspath $(FAST_B_LOGS)) FLOW_FUNC_SDC=$(abspath $(FAST_SDC)) \
  VIEWS_CHECKS=$(FAST_B_CHECKS)/views COMMITTED_VIEWS=views_fast_b HANDOFF_CONSTRAINTS=$(FAST_WORK)/constraints

.PHONY: fast-b-views-commit
fast-b-views-commit: fast-b-views
	$(MAKE) views-commit $(FAST_B_VIEW_SETTINGS)

# OWN CHECKS ON THE 1.5 DATABASE
# As on release 1.4, with the chain check on the chains made after the tree,
# the hold census against its limit and the variant's cell list.
FAST_B_CHECK_SETTINGS = $(FAST_B_VIEW_SETTINGS) CHECKS_DIR=$(FAST_B_CHECKS) CHECK_RESULTS=$(FAST_B_RESULTS) \
  SCAN_NETLIST=$(FAST_B_RESULTS)/6_final.v SLVT_NETLIST=$(FAST_B_RESULTS)/6_final.v \
  SCAN_REPORT=$(FAST_B_CHECKS)/scan_chains.rpt RESET_RTL=$(METAL_BUILD)/rtl CLOCK_SDC=$(FAST_SDC) POWER_SDC=$(FAST_SDC) \
  IR_LAYOUT=$(FAST_B_RESULTS)/6_final.def IR_POWER=build/signoff/aod_fast_b/power/instances.tsv \
  IR_DIR=$(FAST_B_CHECKS)/ir_feed FAST_LEF=build/flow/views_fast_b/aod.lef

.PHONY: fast-b-checks fast-b-chains fast-b-chains-faults fast-b-route-checks-faults fast-b-reach fast-b-reach-faults \
  fast-b-pins-final fast-b-slvt-goal fast-b-ir-feed
fast-b-chains: fast-b-layout
	@mkdir -p $(FAST_B_CHECKS)
	python3 scripts/chain_report.py $(FAST_B_RESULTS)/6_final.v $(FAST_B_CHECKS)/scan_chains.rpt

fast-b-chains-faults:
	FAULT_WORK=$(FAST_B_CHECKS)/faults/chain_report tests/faults/chain_report.sh $(FAST_B_RESULTS)/6_final.v

fast-b-reach: CHECKS_DIR = $(FAST_B_CHECKS)
fast-b-reach:
	$(call layout_check,spare_reach,scripts/spare_reach.tcl,LAYOUT=$(FAST_B_RESULTS)/6_final.def)

fast-b-reach-faults:
	FAULT_WORK=$(FAST_B_CHECKS)/faults/spare_reach tests/faults/spare_reach.sh $(FAST_B_RESULTS)/6_final.def

fast-b-route-checks-faults:
	FAULT_WORK=$(FAST_B_CHECKS)/faults/route_checks PNR_EXE=$(PNR_EXE) tests/faults/route_checks.sh \
	  $(FAST_B_RESULTS)/5_1_grt.odb

fast-b-pins-final:
	python3 scripts/pin_compare.py def $(FAST_B_RESULTS)/6_final.def $(FAST_PINS_TABLE) --status FIXED

# SLVT at or below release 1.4's share
fast-b-slvt-goal:
	@python3 scripts/slvt_share.py $(FAST_B_RESULTS)/6_final.v --limit 17.2

fast-b-checks: fast-b-views fast-b-chains fast-handoff-constraints
	$(MAKE) -k checks checks-faults handoff-check model-check abstract-check views-repeat views-faults \
	  fast-b-chains-faults fast-b-route-checks-faults fast-b-reach fast-b-reach-faults fast-pin-compare \
	  fast-pin-compare-faults fast-b-pins-final fast-b-slvt-goal fast-sdc-check fast-sdc-check-faults fast-lanes \
	  fast-b-census hold-census-faults fast-b-chain-check fast-b-chain-check-cts fast-b-chain-check-faults fast-b-dont-use-check \
	  fast-b-dont-use-check-faults $(FAST_B_CHECK_SETTINGS)
	$(MAKE) -f flow/flow.mk reserved-drc $(FAST_B_VIEW_SETTINGS)

fast-b-ir-feed:
	$(MAKE) ir-feed ir-feed-faults $(FAST_B_CHECK_SETTINGS)

include fast_b/census.mk
include fast_b/checks.mk
include fast_b/trial.mk
