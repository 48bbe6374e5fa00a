FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_PROJECT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

ifndef PNR_EXE
-include $(FLOW_PROJECT)/tools/tools.mk
endif

# RUN SETTINGS
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_NETLIST ?= $(FLOW_PROJECT)/build/synth/aod.v
FLOW_SDC ?= $(firstword $(wildcard $(FLOW_PROJECT)/constraints/aod_flow.sdc $(FLOW_PROJECT)/constraints/aod_func.sdc))
NUM_CORES ?= 4
FLOW_VARIANT ?= base
FLOW_CONFIG ?= $(FLOW_DIR)/config.mk
FLOW_FUNC_SDC ?= $(FLOW_PROJECT)/constraints/aod_func.sdc
FLOW_PICTURES ?= $(FLOW_WORK)
FLOW_PLACE_TIMING ?= $(FLOW_WORK)/3_4_place_timing.txt

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/aod/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/aod/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/aod/$(FLOW_VARIANT)
FLOW_PLATFORM = $(FLOW_WORK)/platform/asap7
FLOW_STAMPS ?= $(FLOW_WORK)/stamps

# Synthesis happens outside the flow: make takes the netlist and SDC copies
# as old, so that it never tries to make them itself.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_VARIANT=$(FLOW_VARIANT) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.DEFAULT_GOAL := place
.PHONY: floorplan place place-views place-timing layout reserved-drc views picture picture-routed clean check-inputs FORCE

check-inputs:
	@test -n "$(PNR_EXE)" || { echo "flow: PNR_EXE is not set (tools/tools.mk)"; exit 1; }
	@test -f "$(FLOW_NETLIST)" || { echo "flow: no netlist $(FLOW_NETLIST)"; exit 1; }
	@test -f "$(FLOW_SDC)" || { echo "flow: no SDC $(FLOW_SDC)"; exit 1; }

# INPUT COPIES
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) | check-inputs
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) | check-inputs
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_PLATFORM)/setRC.tcl: $(FLOW_DIR)/platform.py
	python3 $< $(FLOW_HOME)/platforms/asap7 $(FLOW_PLATFORM)

# STAGE INPUTS
# A changed script or setting removes the database of the first stage that
# reads it. The flow's own rules then redo that stage and all after it.
# The third argument names the stage's own output where it is no database.
define flow_stage
$(FLOW_STAMPS)/$(1): $(2)
	@mkdir -p $$(@D)
	rm -f $(if $(3),$(3),$(FLOW_RESULTS)/$(1).odb)
	@touch $$@
FLOW_STAGE_STAMPS += $(FLOW_STAMPS)/$(1)
endef

$(eval $(call flow_stage,1_synth,$(FLOW_DIR)/constraints.tcl $(FLOW_DIR)/checks.tcl $(FLOW_MORE_1_synth)))
$(eval $(call flow_stage,2_1_floorplan,$(FLOW_DIR)/config.mk $(FLOW_DIR)/platform.py $(FLOW_DIR)/plan.tcl \
  $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOW_MORE_2_1_floorplan)))
$(eval $(call flow_stage,2_2_floorplan_macro,$(FLOW_DIR)/macros.tcl $(FLOW_DIR)/macro_checks.tcl $(FLOW_DIR)/checks.tcl \
  $(FLOW_DIR)/tracks.tcl $(FLOW_MORE_2_2_floorplan_macro)))
$(eval $(call flow_stage,2_3_floorplan_tapcell,$(FLOW_DIR)/taps.tcl $(FLOW_MORE_2_3_floorplan_tapcell)))
$(eval $(call flow_stage,2_4_floorplan_pdn,$(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/reserve.tcl $(FLOW_DIR)/strap_vias.tcl $(FLOW_MORE_2_4_floorplan_pdn)))
$(eval $(call flow_stage,3_1_place_gp_skip_io,$(FLOW_DIR)/scan_stitch.tcl $(FLOW_MORE_3_1_place_gp_skip_io)))
$(eval $(call flow_stage,3_3_place_gp,$(FLOW_DIR)/place.tcl $(FLOW_MORE_3_3_place_gp)))
$(eval $(call flow_stage,3_4_place_resized,$(FLOW_DIR)/padding.tcl $(FLOW_MORE_3_4_place_resized)))
$(eval $(call flow_stage,4_1_cts,$(FLOW_DIR)/clock_pre.tcl $(FLOW_DIR)/clock_post.tcl $(FLOW_DIR)/clock_nets.tcl \
  $(CLOCK_LEAF_TCL) $(CLOCK_TRUNK_TCL) $(FLOW_MORE_4_1_cts)))
$(eval $(call flow_stage,5_1_grt,$(FLOW_DIR)/route_pre.tcl $(FLOW_DIR)/route_checks.tcl $(FLOW_DIR)/routing.tcl $(FLOW_MORE_5_1_grt)))
$(eval $(call flow_stage,5_2_route,$(FLOW_DIR)/wire_checks.tcl $(FLOW_MORE_5_2_route)))
$(eval $(call flow_stage,6_report,$(FLOW_DIR)/final_report.tcl $(FLOW_MORE_6_report),$(FLOW_LOGS)/6_report.log))

FLOW_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_PLATFORM)/setRC.tcl $(FLOW_STAGE_STAMPS)

# STAGES
floorplan: $(FLOW_INPUTS)
	$(FLOW_MAKE) $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_INPUTS)
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_4_place_resized.odb

# The flow's own rules decide what to redo, so they are always asked.
$(FLOW_LOGS)/6_report.log: $(FLOW_INPUTS) FORCE
	$(FLOW_MAKE) $@

# LAYOUT
# Clock tree, routing, fill and the final report, then the DEF from the final
# database and the GDS merged from it.
layout: $(FLOW_RESULTS)/6_final_def.log
	$(FLOW_MAKE) $(FLOW_RESULTS)/6_final.gds
	cat $(FLOW_REPORTS)/6_figures.rpt

$(FLOW_RESULTS)/6_final_def.log: $(FLOW_LOGS)/6_report.log $(FLOW_DIR)/write_final.tcl $(FLOW_DIR)/routing.tcl
	FLOW_ODB=$(FLOW_RESULTS)/6_final.odb FLOW_DEF_OUT=$(FLOW_RESULTS)/6_final.def \
	  $(PNR_EXE) -no_init -exit $(FLOW_DIR)/write_final.tcl > $@.tmp 2>&1
	mv $@.tmp $@

# RESERVED TRACKS
# The router's rule check with the obstructions of the reserved tracks kept
reserved-drc: $(FLOW_REPORTS)/reserved_drc.rpt

$(FLOW_REPORTS)/reserved_drc.rpt: $(FLOW_RESULTS)/6_final.odb $(FLOW_DIR)/reserved_drc.tcl
	FLOW_ODB=$< FLOW_REPORT=$@.tmp $(PNR_EXE) -no_init -exit $(FLOW_DIR)/reserved_drc.tcl > $(FLOW_LOGS)/reserved_drc.log 2>&1 \
	  || { tail -3 $(FLOW_LOGS)/reserved_drc.log; exit 1; }
	grep FLW-0971 $(FLOW_LOGS)/reserved_drc.log
	mv $@.tmp $@

# HAND-OFF VIEWS
# LEF abstract, netlist, constraints, and a timing view and parasitics for
# each corner, each corner in a session of its own. FLOW_RESULTS may name a
# frozen copy of the results, which the flow then leaves alone.
FLOW_VIEWS = $(FLOW_WORK)/views
FLOW_MODES = func shift
VIEW_CORNERS = SS TT FF
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

views: $(FLOW_VIEWS)/aod.lef $(FLOW_VIEWS)/aod.v $(foreach mode,$(FLOW_MODES),$(FLOW_VIEWS)/aod_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(FLOW_VIEWS)/aod_$(call lower,$(corner)).lib)
	ls -l $(FLOW_VIEWS)

ifeq ($(FLOW_RESULTS),$(FLOW_WORK)/results/asap7/aod/$(FLOW_VARIANT))
$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef: $(FLOW_LOGS)/6_report.log
$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/6_final_def.log
endif

$(FLOW_VIEWS)/aod.lef: $(FLOW_RESULTS)/6_final.odb $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/abstract.py
	mkdir -p $(@D)
	FLOW_ODB=$< FLOW_LEF_BLOCKED=$(FLOW_VIEWS)/aod_blocked.lef FLOW_LEF_EXACT=$(FLOW_VIEWS)/aod_exact.lef \
	  $(PNR_EXE) -no_init -exit $(FLOW_DIR)/abstract.tcl > $(FLOW_VIEWS)/aod_lef.log 2>&1
	python3 $(FLOW_DIR)/abstract.py $(FLOW_VIEWS)/aod_blocked.lef $(FLOW_VIEWS)/aod_exact.lef $@ --layers M6 M7
	rm $(FLOW_VIEWS)/aod_blocked.lef $(FLOW_VIEWS)/aod_exact.lef

$(FLOW_VIEWS)/aod.v: $(FLOW_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# HAND-OFF SDCS
# Each mode's constraints with the port budgets resolved on the final layout,
# with SS and FF loaded together. openroad resolves them, because it times as
# sign-off does. The router's own timer chose reference registers whose clock
# arrival was up to 1.2 ps off in a plain STA session.
HANDOFF_TOOL ?= openroad
HANDOFF_CORNERS = SS FF
HANDOFF_LEFS = $(addprefix $(FLOW_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)

FLOW_MODE_SDC_func ?= $(FLOW_FUNC_SDC)
FLOW_MODE_SDC_shift ?= $(FLOW_PROJECT)/constraints/aod_shift.sdc
.SECONDEXPANSION:

$(FLOW_VIEWS)/aod_%.sdc: $$(FLOW_MODE_SDC_$$*) $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.spef \
  $(FLOW_DIR)/handoff_sdc.tcl
	mkdir -p $(@D)
	FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_CORNERS="$(HANDOFF_CORNERS)" FLOW_MODE_SDC=$< \
	  FLOW_LEFS="$(HANDOFF_LEFS)" FLOW_DEF=$(FLOW_RESULTS)/6_final.def FLOW_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  FLOW_SDC_OUT=$@.tmp $(HANDOFF_TOOL) -no_init -no_splash -exit $(FLOW_DIR)/handoff_sdc.tcl > $(@:.sdc=.log) 2>&1 \
	  || { tail -5 $(@:.sdc=.log); exit 1; }
	mv $@.tmp $@

# TIMING MODELS
# The model SDC leaves out set_driving_cell, because a model could count the
# clock port's driver into every arc.
$(FLOW_VIEWS)/aod_model.sdc: $(FLOW_FUNC_SDC)
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

define view_corner
$(FLOW_VIEWS)/aod_$(call lower,$(1)).lib: $(FLOW_RESULTS)/6_final.odb $(FLOW_VIEWS)/aod_model.sdc $(FLOW_DIR)/views.tcl
	FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_ODB=$$< FLOW_CORNER=$(1) FLOW_MODEL_SDC=$(FLOW_VIEWS)/aod_model.sdc \
	  FLOW_VIEWS=$(FLOW_VIEWS) $(PNR_EXE) -no_init -exit $(FLOW_DIR)/views.tcl > $(FLOW_VIEWS)/aod_$(call lower,$(1)).log 2>&1
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

# PICTURES
# Global placement and the final report write the DEFs; the open tools draw them.
picture: $(FLOW_PICTURES)/3_3_place_gp.png
picture-routed: $(FLOW_PICTURES)/6_final.png

$(FLOW_PICTURES)/%.png: $(FLOW_RESULTS)/%.def $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_DEF=$< FLOW_IMAGE=$@ \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl

# PLACED VIEWS
place-views: $(FLOW_RESULTS)/3_place.v

$(FLOW_RESULTS)/3_place.v: $(FLOW_RESULTS)/3_4_place_resized.odb $(FLOW_DIR)/write_place.tcl
	FLOW_ODB=$< FLOW_NETLIST_OUT=$@ FLOW_DEF_OUT=$(FLOW_RESULTS)/3_place.def \
	  $(PNR_EXE) -no_init -exit $(FLOW_DIR)/write_place.tcl > $(FLOW_RESULTS)/3_place.log 2>&1

# TIMING AT PLACEMENT
# The functional mode's own constraints, with the test inputs held.
place-timing: $(FLOW_PLACE_TIMING)

$(FLOW_PLACE_TIMING): $(FLOW_RESULTS)/3_4_place_resized.odb $(FLOW_DIR)/report_timing.tcl
	FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_ODB=$< FLOW_MODE_SDC=$(FLOW_FUNC_SDC) \
	  $(PNR_EXE) -no_init -exit $(FLOW_DIR)/report_timing.tcl > $@.log 2>&1
	grep -v '^read \|^\[INFO' $@.log > $@
	sed -n '/^tns/,/^worst slack/p' $@

clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports \
	  $(FLOW_WORK)/platform $(FLOW_STAMPS) $(FLOW_WORK)/views $(FLOW_WORK)/*.png
