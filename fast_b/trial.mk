# TRIAL OF THE SPARES ON RELEASE 1.5
# The release 1.2 trial again, on a scratch copy of the fast_b database in
# the flow's fast_b_trial variant. One spare of each function in the group
# beside separation's control is taken in metal only, routed, and judged
# against the fast_b database with the base layers kept.
FAST_B_TRIAL_WORK := build/fast_b_trial
FAST_B_TRIAL_RESULTS := build/flow/results/asap7/aod/fast_b_trial
FAST_B_TRIAL_REPORTS := build/flow/reports/asap7/aod/fast_b_trial

# The 1.4 netlist has no cell under the release 1.1 gate's name, which
# eco/trial.tcl looks for, so the stage runs the 1.5 version of the script.
$(eval $(call eco_stage,trial,$(FAST_B_RESULTS)/6_final.odb $(FAST_B_RESULTS)/6_1_fill.sdc,fast_b_trial,fast_b,$(FAST_B_TRIAL_WORK),../fast_b/trial,$(SPARE_SCRIPTS)))

# The final report hangs on the stage's stamp. A rule without a recipe for
# 6_1_fill.odb would let make keep the old date of that file, and the report
# would not be redone after the stage.
$(FAST_B_TRIAL_RESULTS)/6_final.odb: $(FAST_B_TRIAL_WORK)/trial.done
	cp $(FAST_B_RESULTS)/6_1_fill.sdc $(FAST_B_TRIAL_RESULTS)/6_1_fill.sdc
	$(call eco_flow,fast_b_trial) do-6_report > $(FAST_B_TRIAL_WORK)/report.log 2>&1 \
	  || { tail -5 $(FAST_B_TRIAL_WORK)/report.log; exit 1; }
	cat $(FAST_B_TRIAL_REPORTS)/6_figures.rpt

$(FAST_B_TRIAL_RESULTS)/6_final.def: $(FAST_B_TRIAL_RESULTS)/6_final.odb flow/write_final.tcl flow/routing.tcl
	FLOW_ODB=$< FLOW_DEF_OUT=$@.tmp $(PNR_EXE) -no_init -exit flow/write_final.tcl > $(FAST_B_TRIAL_WORK)/def.log 2>&1 \
	  || { tail -5 $(FAST_B_TRIAL_WORK)/def.log; exit 1; }
	mv $@.tmp $@

# ARCS OF THE TAKEN SPARES
$(FAST_B_TRIAL_WORK)/arcs.rpt: $(FAST_B_TRIAL_RESULTS)/6_final.def fast_b/trial_timing.tcl eco/common.tcl
	FLOW_PLATFORM=build/flow/platform/asap7 TRIAL_SDC=$(FAST_SDC) TRIAL_DEF=$< \
	  TRIAL_SPEF=$(FAST_B_TRIAL_RESULTS)/6_final.spef $(PNR_EXE) -threads $(ECO_CORES) -no_init -no_splash -exit \
	  fast_b/trial_timing.tcl > $@.tmp 2>&1 || { tail -5 $@.tmp; exit 1; }
	mv $@.tmp $@

.PHONY: fast-b-spare-trial
fast-b-spare-trial: $(FAST_B_TRIAL_WORK)/arcs.rpt
	grep -E '^(Release|Taken|Arc)' $<
	$(SIGNOFF) run fast_b/trial.toml --only frozen,routing -j $(ECO_CORES) --out build/signoff/fast_b_trial
