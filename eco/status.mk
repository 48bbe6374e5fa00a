# RELEASE 1.6: STATUS ACROSS A DROP THAT ENDS A RECEPTION
# The same metal-only ECO on the hand-off database of each speed grade:
# release 1.3 (metal) at 1.12 GHz and release 1.5 (fast_b) at 1.2 GHz. Spares
# of each database make the recv_last register and the receiving terms, in
# the flow's status and fast_status variants. No cell is added, moved or
# resized, and fill stays as it is.
STATUS_CONFIG := signoff/aod_status.toml
FAST_STATUS_CONFIG := signoff/aod_fast_status.toml

include eco/status_sources.mk

# $(call status_layout,VARIANT,START) takes the spares on START's final
# database, routes the changed nets with every other net held, and writes the
# variant's final database, DEF and GDS. Where the router had to move a
# release wire beside a taken spare, the route stage lists that spare and
# stops. It is then passed over for the next-nearest free spare of its
# function, and both stages run again.
define status_layout
$(1)_WORK := build/eco_$(1)
$(1)_RESULTS := build/flow/results/asap7/aod/$(1)
$(1)_START := build/flow/results/asap7/aod/$(2)
$(1)_RUN = $$(call eco_flow,$(1)) run ECO_START_ODB=../$(2)/6_final.odb ECO_START_SDC=../$(2)/6_1_fill.sdc \
  METAL_SKIP=$$(abspath $$($(1)_WORK))/skip.txt
$(1)_ROUTE_INPUTS := $$($(1)_START)/6_final.odb $$($(1)_START)/6_1_fill.sdc $(ECO_DIR)/status.tcl \
  $(ECO_DIR)/status_route.tcl $(ECO_DIR)/metal_route.tcl $(ECO_DIR)/metal_common.tcl $(ECO_DIR)/common.tcl $(SPARE_SCRIPTS)

$$($(1)_WORK)/route.sha256: $$($(1)_ROUTE_INPUTS) FORCE
	$$(call stamp,$$($(1)_ROUTE_INPUTS))

$$($(1)_WORK)/route.done: $$($(1)_WORK)/route.sha256
	rm -f $$($(1)_WORK)/skip.txt $$($(1)_RESULTS)/metal_disturbed.txt
	touch $$($(1)_WORK)/skip.txt
	for round in 1 2 3 4; do \
	  $$($(1)_RUN) RUN_SCRIPT=$(ECO_DIR)/status.tcl RUN_LOG_NAME_STEM=status_take > $$($(1)_WORK)/take.log 2>&1 \
	    || { grep -E 'ERROR|Error' $$($(1)_WORK)/take.log | head -5; exit 1; }; \
	  grep -E '^\[(INFO|WARNING) ECO-01(8[1-9])' $$($(1)_WORK)/take.log | cut -c1-400; \
	  if $$($(1)_RUN) RUN_SCRIPT=$(ECO_DIR)/status_route.tcl RUN_LOG_NAME_STEM=status_route \
	      > $$($(1)_WORK)/route.log 2>&1; then \
	    grep -E '^\[(INFO|WARNING) ECO-01(5|7)' $$($(1)_WORK)/route.log | tail -4; touch $$@; exit 0; fi; \
	  grep -q 'ERROR ECO-0172' $$($(1)_WORK)/route.log || { grep -E 'ERROR|Error' $$($(1)_WORK)/route.log | head -5; exit 1; }; \
	  grep -E '^\[WARNING ECO-01(20|90)' $$($(1)_WORK)/route.log; \
	  echo "Round $$$$round: $$$$(cut -d' ' -f1 $$($(1)_RESULTS)/metal_disturbed.txt | sort -u | wc -l) spares passed over"; \
	  cut -d' ' -f1 $$($(1)_RESULTS)/metal_disturbed.txt | sort -u >> $$($(1)_WORK)/skip.txt; \
	done; \
	echo "Release nets are still routed again after $$$$round rounds."; exit 1

$$($(1)_RESULTS)/1_metal.odb $$($(1)_RESULTS)/6_1_fill.odb $$($(1)_RESULTS)/metal_plan.txt: $$($(1)_WORK)/route.done

$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/6_1_fill.odb $$($(1)_START)/6_1_fill.sdc
	cp $$($(1)_START)/6_1_fill.sdc $$($(1)_RESULTS)/6_1_fill.sdc
	$$(call eco_flow,$(1)) do-6_report > $$($(1)_WORK)/report.log 2>&1 || { tail -5 $$($(1)_WORK)/report.log; exit 1; }
	cat build/flow/reports/asap7/aod/$(1)/6_figures.rpt

$$($(1)_RESULTS)/6_final.def: $$($(1)_RESULTS)/6_final.odb flow/write_final.tcl flow/routing.tcl
	FLOW_ODB=$$< FLOW_DEF_OUT=$$@.tmp $$(PNR_EXE) -no_init -exit flow/write_final.tcl > $$($(1)_WORK)/def.log 2>&1 \
	  || { tail -5 $$($(1)_WORK)/def.log; exit 1; }
	mv $$@.tmp $$@

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.def
	$$(call eco_flow,$(1)) do-gds > $$($(1)_WORK)/gds.log 2>&1 || { tail -5 $$($(1)_WORK)/gds.log; exit 1; }
endef

$(eval $(call status_layout,status,metal))
$(eval $(call status_layout,fast_status,fast_b))

.PHONY: status-layout fast-status-layout
status-layout: $(status_RESULTS)/6_final.gds
fast-status-layout: $(fast_status_RESULTS)/6_final.gds

# SYNTHESIS OF THE PATCHED RTL
# Sign-off proves the ECO netlists of both grades against this netlist and
# the 1.6 RTL.
STATUS_SYNTH_DIR := $(STATUS_BUILD)/synth

$(STATUS_SYNTH_DIR)/inputs.sha256: status-sources FORCE
	$(call stamp,$(STATUS_RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk)

$(STATUS_SYNTH_DIR)/$(TOP).v: $(STATUS_SYNTH_DIR)/inputs.sha256
	printf '%s\n' $(STATUS_RTL_FILES) > $(STATUS_SYNTH_DIR)/$(TOP).f
	$(SYNTH_RUN) $(TOP) $(STATUS_SYNTH_DIR)/$(TOP).f $(SYNTH_SDC) $(STATUS_SYNTH_DIR) $(LIBS) \
	    > $(STATUS_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(STATUS_SYNTH_DIR)/synth.log; exit 1; }
	cat $(STATUS_SYNTH_DIR)/units.txt

.PHONY: status-synth
status-synth: $(STATUS_SYNTH_DIR)/$(TOP).v

# The 1.2 GHz grade's netlist comes from the release 1.4 synthesis at
# 833.33 ps, whose lane multipliers differ from those of the 1.12 GHz
# synthesis: against that one, sign-off's equiv left 264 multiplier
# registers undecided. Its proofs take the 1.6 RTL synthesized at 833.33 ps.
FAST_STATUS_SYNTH_DIR := $(STATUS_BUILD)/fast_synth

$(FAST_STATUS_SYNTH_DIR)/inputs.sha256: status-sources FORCE
	$(call stamp,$(STATUS_RTL_FILES) $(FAST_SDC) tools/synth.tcl tools/tools.mk)

$(FAST_STATUS_SYNTH_DIR)/$(TOP).v: $(FAST_STATUS_SYNTH_DIR)/inputs.sha256
	printf '%s\n' $(STATUS_RTL_FILES) > $(FAST_STATUS_SYNTH_DIR)/$(TOP).f
	$(SYNTH_RUN) $(TOP) $(FAST_STATUS_SYNTH_DIR)/$(TOP).f $(FAST_SDC) $(FAST_STATUS_SYNTH_DIR) $(LIBS) \
	    > $(FAST_STATUS_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(FAST_STATUS_SYNTH_DIR)/synth.log; exit 1; }
	cat $(FAST_STATUS_SYNTH_DIR)/units.txt

.PHONY: fast-status-synth
fast-status-synth: $(FAST_STATUS_SYNTH_DIR)/$(TOP).v

# EQUIVALENCE
# Each grade's ECO netlist against the 1.6 RTL; the scan outputs are taken
# off both sides, as the routed chains are stitched.

$(status_WORK)/equiv.pass $(fast_status_WORK)/equiv.pass: RTL_FILES = $(STATUS_RTL_FILES)
$(status_WORK)/equiv.pass: $(status_RESULTS)/6_final.odb $(STATUS_SYNTH_DIR)/$(TOP).v tools/equiv_job.py tools/tools.mk
	$(call equiv_check,$(status_WORK)/equiv,$(status_RESULTS)/6_final.v,$(STATUS_SYNTH_DIR)/stages,scan_out)
	touch $@

$(fast_status_WORK)/equiv.pass: $(fast_status_RESULTS)/6_final.odb $(FAST_STATUS_SYNTH_DIR)/$(TOP).v tools/equiv_job.py \
    tools/tools.mk
	$(call equiv_check,$(fast_status_WORK)/equiv,$(fast_status_RESULTS)/6_final.v,$(FAST_STATUS_SYNTH_DIR)/stages,scan_out)
	touch $@

.PHONY: status-equiv fast-status-equiv status-equiv-faults fast-status-equiv-faults
status-equiv: $(status_WORK)/equiv.pass
fast-status-equiv: $(fast_status_WORK)/equiv.pass

# FAULT TEST
# The start netlist of each grade must differ from its ECO netlist in a
# decided verdict, in the taken spare flop and in registers of the register
# file alone, which read receiving.
# $(call status_equiv_fault,VARIANT,START)
define status_equiv_fault
	$(call equiv_pair,$($(1)_WORK)/equiv_fault,$($(1)_RESULTS)/6_final.v,build/flow/results/asap7/aod/$(2)/6_final.v,scan_out)
	@verdict=$$(cat $($(1)_WORK)/equiv_fault/verdict.txt); \
	  flop=$$(cut -d' ' -f1 $($(1)_RESULTS)/metal_plan.txt | grep '_flop' | head -1); \
	  spare=$$(grep -c "^$$flop" $($(1)_WORK)/equiv_fault/differs.txt); \
	  regs=$$(grep -c '^u_regs\.' $($(1)_WORK)/equiv_fault/differs.txt); \
	  others=$$(grep -v "^$$flop" $($(1)_WORK)/equiv_fault/differs.txt | grep -cv '^u_regs\.'); \
	  if [ "$$verdict" != NOT-EQUIVALENT ] || [ "$$spare" -ne 1 ] || [ "$$regs" -eq 0 ] || [ "$$others" -ne 0 ]; then \
	    echo "FAIL $(1)-equiv-faults: verdict $$verdict, spare flop $$flop $$spare, $$regs register file registers and $$others others differ"; exit 1; fi; \
	  echo "PASS $(1)-equiv-faults: the start netlist differs in $$flop and $$regs register file registers alone"
endef

status-equiv-faults: $(status_WORK)/equiv.pass
	$(call status_equiv_fault,status,metal)

fast-status-equiv-faults: $(fast_status_WORK)/equiv.pass
	$(call status_equiv_fault,fast_status,fast_b)

# HAND-OFF VIEWS OF RELEASE 1.6
# views_status/ and views_fast_status/ hold the committed sets.
STATUS_VIEW_SETTINGS = FLOW_RESULTS=$(abspath $(status_RESULTS)) FLOW_VIEWS=$(abspath build/flow/views_status) \
  FLOW_REPORTS=$(abspath build/flow/reports/asap7/aod/status) FLOW_LOGS=$(abspath build/flow/logs/asap7/aod/status) \
  VIEWS_CHECKS=build/checks_status/views COMMITTED_VIEWS=views_status
FAST_STATUS_VIEW_SETTINGS = FLOW_RESULTS=$(abspath $(fast_status_RESULTS)) \
  FLOW_VIEWS=$(abspath build/flow/views_fast_status) FLOW_REPORTS=$(abspath build/flow/reports/asap7/aod/fast_status) \
  FLOW_LOGS=$(abspath build/flow/logs/asap7/aod/fast_status) FLOW_FUNC_SDC=$(abspath $(FAST_SDC)) \
  VIEWS_CHECKS=build/checks_fast_status/views COMMITTED_VIEWS=views_fast_status \
  HANDOFF_CONSTRAINTS=$(FAST_WORK)/constraints

.PHONY: status-views status-views-commit fast-status-views fast-status-views-commit
status-views: status-layout
	$(MAKE) -f flow/flow.mk views $(STATUS_VIEW_SETTINGS)

status-views-commit: status-views
	$(MAKE) views-commit $(STATUS_VIEW_SETTINGS)

fast-status-views: fast-status-layout
	$(MAKE) -f flow/flow.mk views $(FAST_STATUS_VIEW_SETTINGS)

fast-status-views-commit: fast-status-views
	$(MAKE) views-commit $(FAST_STATUS_VIEW_SETTINGS)

# OWN CHECKS ON THE 1.6 DATABASES
# As on releases 1.3 and 1.5, with the chains traced from each 1.6 netlist.
# The spare inventory of the 1.12 GHz grade takes the 1.3 and 1.6 plans
# together. The 1.5 chain order check is not run on the 1.2 GHz grade, whose
# recv_last flop lengthens one chain by one; the scan shift simulation
# measures every chain of the 1.6 netlist.
STATUS_CHECKS := build/checks_status
STATUS_CHECK_SETTINGS = $(STATUS_VIEW_SETTINGS) CHECKS_DIR=$(STATUS_CHECKS) CHECK_RESULTS=$(status_RESULTS) \
  SCAN_NETLIST=$(status_RESULTS)/6_final.v SLVT_NETLIST=$(status_RESULTS)/6_final.v \
  SCAN_REPORT=$(STATUS_CHECKS)/scan_chains.rpt RESET_RTL=$(STATUS_BUILD)/rtl \
  IR_LAYOUT=$(status_RESULTS)/6_final.def IR_POWER=build/signoff/aod_status/power/instances.tsv \
  IR_DIR=$(STATUS_CHECKS)/ir_feed
FAST_STATUS_CHECKS := build/checks_fast_status
FAST_STATUS_CHECK_SETTINGS = $(FAST_STATUS_VIEW_SETTINGS) CHECKS_DIR=$(FAST_STATUS_CHECKS) \
  CHECK_RESULTS=$(fast_status_RESULTS) SCAN_NETLIST=$(fast_status_RESULTS)/6_final.v \
  SLVT_NETLIST=$(fast_status_RESULTS)/6_final.v SCAN_REPORT=$(FAST_STATUS_CHECKS)/scan_chains.rpt \
  RESET_RTL=$(STATUS_BUILD)/rtl CLOCK_SDC=$(FAST_SDC) POWER_SDC=$(FAST_SDC) \
  IR_LAYOUT=$(fast_status_RESULTS)/6_final.def IR_POWER=build/signoff/aod_fast_status/power/instances.tsv \
  IR_DIR=$(FAST_STATUS_CHECKS)/ir_feed FAST_LEF=build/flow/views_fast_status/aod.lef

.PHONY: status-checks status-chains status-chains-faults status-inventory status-inventory-faults status-ir-feed \
  fast-status-checks fast-status-chains fast-status-chains-faults fast-status-inventory fast-status-inventory-faults \
  fast-status-ir-feed
status-chains: status-layout
	@mkdir -p $(STATUS_CHECKS)
	python3 scripts/chain_report.py $(status_RESULTS)/6_final.v $(STATUS_CHECKS)/scan_chains.rpt

fast-status-chains: fast-status-layout
	@mkdir -p $(FAST_STATUS_CHECKS)
	python3 scripts/chain_report.py $(fast_status_RESULTS)/6_final.v $(FAST_STATUS_CHECKS)/scan_chains.rpt

status-chains-faults:
	FAULT_WORK=$(STATUS_CHECKS)/faults/chain_report tests/faults/chain_report.sh $(status_RESULTS)/6_final.v

fast-status-chains-faults:
	FAULT_WORK=$(FAST_STATUS_CHECKS)/faults/chain_report tests/faults/chain_report.sh $(fast_status_RESULTS)/6_final.v

$(STATUS_CHECKS)/plan.txt: $(METAL_RESULTS)/metal_plan.txt $(status_RESULTS)/metal_plan.txt
	@mkdir -p $(@D)
	cat $^ > $@

status-inventory: CHECKS_DIR = $(STATUS_CHECKS)
status-inventory: $(STATUS_CHECKS)/plan.txt
	$(call layout_check,spare_inventory,scripts/spare_inventory.tcl,LAYOUT=$(status_RESULTS)/6_final.def \
	  PLAN=$(STATUS_CHECKS)/plan.txt)
	@grep '^WARN ' $(STATUS_CHECKS)/spare_inventory.log || true

status-inventory-faults: $(STATUS_CHECKS)/plan.txt
	FAULT_WORK=$(STATUS_CHECKS)/faults/spare_inventory tests/faults/spare_inventory.sh \
	  $(status_RESULTS)/6_final.def $(STATUS_CHECKS)/plan.txt

fast-status-inventory: CHECKS_DIR = $(FAST_STATUS_CHECKS)
fast-status-inventory:
	$(call layout_check,spare_inventory,scripts/spare_inventory.tcl,LAYOUT=$(fast_status_RESULTS)/6_final.def \
	  PLAN=$(fast_status_RESULTS)/metal_plan.txt)
	@grep '^WARN ' $(FAST_STATUS_CHECKS)/spare_inventory.log || true

fast-status-inventory-faults:
	FAULT_WORK=$(FAST_STATUS_CHECKS)/faults/spare_inventory tests/faults/spare_inventory.sh \
	  $(fast_status_RESULTS)/6_final.def $(fast_status_RESULTS)/metal_plan.txt

status-checks: status-views status-chains
	$(MAKE) -k checks checks-faults handoff-check model-check abstract-check views-repeat views-faults \
	  status-chains-faults status-inventory status-inventory-faults $(STATUS_CHECK_SETTINGS)
	$(MAKE) -f flow/flow.mk reserved-drc $(STATUS_VIEW_SETTINGS)

fast-status-checks: fast-status-views fast-status-chains fast-handoff-constraints
	$(MAKE) -k checks checks-faults handoff-check model-check abstract-check views-repeat views-faults \
	  fast-status-chains-faults fast-status-inventory fast-status-inventory-faults fast-pin-compare \
	  fast-pin-compare-faults fast-sdc-check fast-sdc-check-faults $(FAST_STATUS_CHECK_SETTINGS)
	$(MAKE) -f flow/flow.mk reserved-drc $(FAST_STATUS_VIEW_SETTINGS)

status-ir-feed:
	$(MAKE) ir-feed ir-feed-faults $(STATUS_CHECK_SETTINGS)

fast-status-ir-feed:
	$(MAKE) ir-feed ir-feed-faults $(FAST_STATUS_CHECK_SETTINGS)

# The 1.6 configurations' lock, design and bench checks, for CI. The bench
# is the same RTL at either period, so the 1.2 GHz grade's is left to its
# whole run.
.PHONY: status-bench-signoff fast-status-design-signoff
status-bench-signoff: status-sources
	$(SIGNOFF) run $(STATUS_CONFIG) --only lock,design,bench --out build/signoff/status_bench

fast-status-design-signoff: status-sources
	$(SIGNOFF) run $(FAST_STATUS_CONFIG) --only lock,design --out build/signoff/fast_status_design

# ECO REGION PICTURES
# As runs/r14_metal_region.png, from each grade's 1.6 database, with the
# drop register marked
STATUS_REGION_IMAGES := runs/r22_status_region.png runs/r22_fast_status_region.png

.PHONY: status-region
status-region: $(STATUS_REGION_IMAGES)

runs/r22_%_region.png: build/flow/results/asap7/aod/%/6_final.def build/flow/results/asap7/aod/%/metal_plan.txt \
    scripts/eco_region.tcl
	@mkdir -p build/checks_$*
	@rm -f build/checks_$*/eco_region.png
	@QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=build/flow/platform/asap7 REGION_RESULTS=build/flow/results/asap7/aod/$* \
	  REGION_REGISTERS='u_sep.drop$$*' \
	  REGION_IMAGE=build/checks_$*/eco_region.png timeout 600 openroad -gui -no_init -no_splash \
	  scripts/eco_region.tcl > build/checks_$*/eco_region.log 2>&1; \
	  if [ $$? -ne 0 ] || grep -q '^ERROR' build/checks_$*/eco_region.log || [ ! -s build/checks_$*/eco_region.png ]; then \
	    grep '^ERROR' build/checks_$*/eco_region.log; echo "FAIL status-region: no picture, see build/checks_$*/eco_region.log"; \
	    exit 1; fi
	mv build/checks_$*/eco_region.png $@

# NEW PATHS
# Setup at SS and hold at FF through every spare taken, in both modes, on
# each layout's own parasitics, one corner a session.
STATUS_TIMING := $(foreach corner,SS FF,$(foreach mode,func shift,build/eco_status/timing_$(corner)_$(mode).rpt))
FAST_STATUS_TIMING := $(foreach corner,SS FF,$(foreach mode,func shift,build/eco_fast_status/timing_$(corner)_$(mode).rpt))
status_sdc_func := constraints/aod_func.sdc
fast_status_sdc_func = $(FAST_SDC)

build/eco_%/timing_SS_func.rpt build/eco_%/timing_SS_shift.rpt build/eco_%/timing_FF_func.rpt \
    build/eco_%/timing_FF_shift.rpt: build/flow/results/asap7/aod/%/6_final.def eco/metal_timing.tcl
	for corner in SS FF; do for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $($*_sdc_func) || echo constraints/aod_shift.sdc); \
	  FLOW_PLATFORM=build/flow/platform/asap7 CORNER=$$corner MODE=$$mode METAL_SDC=$$sdc METAL_DEF=$< \
	    METAL_SPEF=build/flow/results/asap7/aod/$*/6_final.spef METAL_PLAN=build/flow/results/asap7/aod/$*/metal_plan.txt \
	    openroad -no_init -no_splash -exit eco/metal_timing.tcl > build/eco_$*/timing_$${corner}_$$mode.rpt.tmp 2>&1 \
	    || { tail -5 build/eco_$*/timing_$${corner}_$$mode.rpt.tmp; exit 1; }; \
	  mv build/eco_$*/timing_$${corner}_$$mode.rpt.tmp build/eco_$*/timing_$${corner}_$$mode.rpt; \
	done; done

.PHONY: status-timing fast-status-timing
status-timing: $(STATUS_TIMING)
	@grep -h '^Worst new path' $(STATUS_TIMING)
	@grep -h '^Path ' $(STATUS_TIMING)

fast-status-timing: $(FAST_STATUS_TIMING)
	@grep -h '^Worst new path' $(FAST_STATUS_TIMING)
	@grep -h '^Path ' $(FAST_STATUS_TIMING)
