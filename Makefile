include tools/tools.mk

TOP := aod
CLOCKS := clk bus_clk rng_clk
CONFIG := signoff/aod.toml
ECO_CONFIG := signoff/aod_eco.toml
SPARE_CONFIG := signoff/aod_spare.toml
SIGNOFF ?= signoff
STA ?= sta
FLOW_HOME ?= /opt/orfs/flow

# SOURCES
# design.json lists the RTL in dependency order, the package first.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# LIBRARIES
# Slow corner, LVT and SLVT. The RVT buffer library is read only for the
# ports' driving cell. The macros come last because the first file sets the
# units.
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBS := $(foreach vt,LVT SLVT,\
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
        $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
        $(LIB_DIR)/fakeram_256x64.lib \
        $(LIB_DIR)/fakeram_256x128.lib

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates.
# Its stamp holds their sha256 sums and is rewritten only when these differ,
# so make sees a new date only then.
define stamp
	@mkdir -p $(@D)
	@sha256sum $1 > $@.new
	@echo '$(TOOL_VERSIONS) $(LIBS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: eco-bench-signoff spare-design-signoff all synth timing equiv equiv-place place layout views reserved-drc bench model early crossings floorplan-check check signoff clean FORCE
all: synth

# SYNTHESIS
SYNTH_DIR := build/synth
SYNTH_SDC := constraints/aod_func.sdc

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk)

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/$(TOP).f
	$(SYNTH_RUN) $(TOP) $(SYNTH_DIR)/$(TOP).f $(SYNTH_SDC) $(SYNTH_DIR) $(LIBS) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/units.txt

synth: $(SYNTH_DIR)/$(TOP).v

# TIMING OF THE NETLIST
# Ideal clocks and no wires, at the slow corner, with the functional constraints.
define timing_script
foreach lib {$(LIBS)} { read_liberty $$lib }
read_verilog $(SYNTH_DIR)/$(TOP).v
link_design $(TOP)
read_sdc $(SYNTH_SDC)
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout}
endef

$(SYNTH_DIR)/timing.sha256: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(TOP).v $(SYNTH_SDC))

$(SYNTH_DIR)/timing.txt: $(SYNTH_DIR)/timing.sha256
	$(file >$(SYNTH_DIR)/timing.tcl,$(timing_script))
	$(STA) -no_init -exit $(SYNTH_DIR)/timing.tcl > $(SYNTH_DIR)/timing.log 2>&1
	grep -v '^Warning 1212' $(SYNTH_DIR)/timing.log > $@
	sed -n '/^tns/,/^wns/p' $@

timing: $(SYNTH_DIR)/timing.txt

# EQUIVALENCE WITH THE RTL
EQUIV_DIR := build/equiv

$(EQUIV_DIR)/synth.sha256: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(TOP).v $(RTL_FILES) tools/equiv_job.py tools/tools.mk)

$(EQUIV_DIR)/synth.pass: $(EQUIV_DIR)/synth.sha256
	$(call equiv_check,$(EQUIV_DIR)/synth,$(SYNTH_DIR)/$(TOP).v,$(SYNTH_DIR)/stages,)
	touch $@

equiv: $(EQUIV_DIR)/synth.pass

# The placed netlist has its scan chains stitched, so the scan outputs are
# taken off both sides and the scan inputs held at 0.
PLACED_NETLIST ?= build/flow/results/asap7/$(TOP)/base/3_place.v

$(EQUIV_DIR)/place.sha256: FORCE
	$(call stamp,$(PLACED_NETLIST) $(RTL_FILES) tools/equiv_job.py tools/tools.mk)

$(EQUIV_DIR)/place.pass: $(EQUIV_DIR)/place.sha256 $(SYNTH_DIR)/$(TOP).v
	$(call equiv_check,$(EQUIV_DIR)/place,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,scan_out)
	touch $@

equiv-place: place
	$(MAKE) $(EQUIV_DIR)/place.pass

# LAYOUT
# Through global placement and the resizer step, with the placed netlist and
# DEF written out, and the timing at the slow corner reported.
place: synth
	$(MAKE) -f flow/flow.mk place place-views place-timing

# Routed, filled GDS with the final DEF and netlist, then the hand-off views.
layout: place
	$(MAKE) -f flow/flow.mk layout

views: layout
	$(MAKE) -f flow/flow.mk views

# The router's rule check on the final database with the reserved tracks'
# obstructions kept, which stands for a minimum-width wire on each of them.
reserved-drc: layout
	$(MAKE) -f flow/flow.mk reserved-drc

# SIGN-OFF
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# MODEL
# The model's own tests, and the generated cases rebuilt and compared.
model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# The early checks read the placed design, with its taps and stitched chains.
PLACED_DEF ?= build/flow/results/asap7/$(TOP)/base/3_place.def
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# The crossings check on the placed netlist, in both modes.
crossings: place
	$(SIGNOFF) run $(CONFIG) --only crossings -D stage=3_place --out build/signoff/crossings

# FLOORPLAN AND SCAN TARGETS
# The placed design against the outline, keep-outs, pin sides, macro
# orientation, chains and routing layers; then the same check on inputs
# broken on purpose, each of which must fail.
floorplan-check: place
	CHECK_DESIGN=$(PLACED_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	scripts/test_check_floorplan.sh $(PLACED_DEF)

# From a clean checkout to GDS for every release level: 1.0, the 1.1 ECO on
# it, the 1.2 spares on that, the 1.3 metal ECO on those, the 1.2 GHz grade
# of releases 1.4 and 1.5, and the 1.6 metal ECO on 1.3 and on 1.5. The final
# DEFs of 1.0 to 1.5 are compared with their records. The two hand-off
# databases of 1.6 then get the project's own scripts, the router's check of
# the reserved tracks, the whole sign-off run and the drop at the M9 pins
# with the power that the run wrote; signoff-all gives 1.0 to 1.5 the same.
# Steps run side by side, each once what it needs is built
# (signoff/release.mk). RELEASE=1 makes every whole
# run a release run. A failing step stops nothing, but fails the target;
# TIMES_DIR keeps each step's log and times.
FINAL_NETLIST ?= build/flow/results/asap7/$(TOP)/base/6_final.v
signoff:
	@rm -rf $(TIMES_DIR) && mkdir -p $(TIMES_DIR)
	-+$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) release-steps
	@$(call release_verdict,$(RELEASE_STEPS))

.PHONY: signoff-all
signoff-all:
	+$(MAKE) --no-print-directory signoff SIGNOFF_ALL=1

# The own scripts of every level alone, without the whole runs and the drops
.PHONY: own-checks
own-checks:
	@rm -rf $(TIMES_DIR) && mkdir -p $(TIMES_DIR)
	-+$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) release-own-checks
	@$(call release_verdict,$(OWN_CHECK_STEPS))

# The patched RTL and testbench of the ECO, and the patched test's fault test
eco-bench-signoff: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

# The spare configuration's lock and design checks; its bench is the ECO's.
spare-design-signoff: eco-sources
	$(SIGNOFF) run $(SPARE_CONFIG) --only lock,design --out build/signoff/spare_design

# What CI runs
check: model bench eco-bench-signoff eco-bench-faults spare-design-signoff metal-bench-faults \
  status-bench-signoff status-bench-faults fast-status-design-signoff lanes lanes-faults synth equiv place equiv-place \
  fast-sdc-check fast-sdc-check-faults fast-bench-signoff fast-synth fast-equiv-place placed-checks floorplan-check fast-floorplan-check \
  reset-x reset-x-faults slvt-share slvt-share-faults fast-b-dont-use-check fast-b-dont-use-check-faults

# The early checks of both grades and the crossings check take one or two
# cores each for some ten minutes, so they run side by side once both
# placements are built.
.PHONY: placed-checks
placed-checks: place fast-place
	+$(MAKE) --no-print-directory -j 3 early fast-early crossings -o place -o fast-place

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) build/signoff

# OWN SIGN-OFF SCRIPTS
include signoff/checks.mk
include signoff/views.mk
include scripts/ir.mk
include scripts/lanes.mk
include tools/mutant.mk
include tests/mutants/mutants.mk
include eco/eco.mk
include eco/spare.mk
include eco/metal.mk
include eco/status.mk
include fast/fast.mk
include fast_b/fast_b.mk
include signoff/release.mk
