# SLACK SURVEY AT THE NEW PERIOD
# The routed release 1.3 database at SS, timed at both clk periods.
SURVEY_WORK ?= build/fast/survey
SURVEY_RESULTS ?= build/flow/results/asap7/aod/metal
SURVEY_INPUTS := $(SURVEY_RESULTS)/6_final.odb $(SURVEY_RESULTS)/6_final.spef constraints/aod_func.sdc \
  constraints/aod_fast_func.sdc scripts/period_survey.tcl
SURVEY_SETTINGS = SURVEY_PLATFORM=build/flow/platform/asap7 SURVEY_ODB=$(SURVEY_RESULTS)/6_final.odb \
  SURVEY_SPEF=$(SURVEY_RESULTS)/6_final.spef SURVEY_SDC=constraints/aod_func.sdc \
  SURVEY_FAST_SDC=constraints/aod_fast_func.sdc

.PHONY: fast-survey fast-survey-faults
fast-survey: $(SURVEY_WORK)/survey.txt
	@cat $<

$(SURVEY_WORK)/survey.txt: $(SURVEY_INPUTS)
	mkdir -p $(SURVEY_WORK)
	rm -f $@
	$(SURVEY_SETTINGS) SURVEY_OUT=$(SURVEY_WORK) $(PNR_EXE) -no_init -exit scripts/period_survey.tcl > $(SURVEY_WORK)/survey.log 2>&1 \
	  || { grep -E '^FAIL|Error' $(SURVEY_WORK)/survey.log | tail -5; rm -f $@; exit 1; }
	@test -s $@ || { echo "FAIL fast-survey: no $@"; exit 1; }

fast-survey-faults:
	$(SURVEY_SETTINGS) PNR_EXE=$(PNR_EXE) tests/faults/period_survey.sh
