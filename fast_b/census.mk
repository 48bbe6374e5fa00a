# HOLD-BUFFER CENSUS
# Hold buffers of a layout by the pin that each protects and by the stage
# that added them, with their delay at FF. Each stage's name list is written
# in a router session of its own, since a session reads one database.
CENSUS_TOOL ?= $(PNR_EXE)
CENSUS_RESULTS ?= build/flow/results/asap7/aod/fast
CENSUS_STAGES ?= 3_place 4_1_cts 5_1_grt 6_final
CENSUS_SDC ?= constraints/aod_fast_func.sdc
CENSUS_SPEF ?=
CENSUS_DIR ?= build/checks/census
CENSUS_LIMIT ?=

CENSUS_FAST_RESULTS := build/flow/results/asap7/aod/fast
CENSUS_FAST_DIR := build/checks_fast/census
CENSUS_FAST_B_RESULTS := build/flow/results/asap7/aod/fast_b
CENSUS_FAST_B_DIR := build/checks_fast_b/census
# Half of the 8,568 hold buffers that release 1.4 added over the same stages
CENSUS_FAST_B_LIMIT := 4284

# $(call hold_census,RESULTS,STAGES,SDC,SPEF,DIR,LIMIT)
# An empty SPEF times the last stage with placement parasitics, and an empty
# limit sets none.
define hold_census
	@rm -rf $5/stages
	@mkdir -p $5/stages
	@for stage in $2; do \
	  CENSUS_RESULTS=$1 CENSUS_STAGES="$2" CENSUS_STAGE=$$stage CENSUS_DIR=$5 \
	    $(CENSUS_TOOL) -no_init -no_splash -exit scripts/hold_census.tcl > $5/stages/$$stage.log 2>&1 \
	    || { grep '^FAIL ' $5/stages/$$stage.log || echo "FAIL hold-census: the $$stage session stopped, see $5/stages/$$stage.log"; exit 2; }; \
	done
	@CENSUS_RESULTS=$1 CENSUS_STAGES="$2" CENSUS_SDC=$3 CENSUS_SPEF=$4 CENSUS_DIR=$5 CENSUS_LIMIT=$6 \
	  $(CENSUS_TOOL) -threads 4 -no_init -no_splash -exit scripts/hold_census.tcl > $5/census.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $5/census.log; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $5/census.log; then \
	    echo "FAIL hold-census: stopped with status $$status, see $5/census.log"; fi; \
	  exit $$status
endef

.PHONY: hold-census fast-census fast-b-census hold-census-faults fast-hold-reading fast-b-hold-reading
hold-census:
	$(call hold_census,$(CENSUS_RESULTS),$(CENSUS_STAGES),$(CENSUS_SDC),$(CENSUS_SPEF),$(CENSUS_DIR),$(CENSUS_LIMIT))

fast-census:
	$(call hold_census,$(CENSUS_FAST_RESULTS),$(CENSUS_STAGES),constraints/aod_fast_func.sdc,$(CENSUS_FAST_RESULTS)/6_final.spef,$(CENSUS_FAST_DIR),$(CENSUS_LIMIT))
	@cat $(CENSUS_FAST_DIR)/census.txt

fast-b-census:
	$(call hold_census,$(CENSUS_FAST_B_RESULTS),$(CENSUS_STAGES),constraints/aod_fast_func.sdc,$(CENSUS_FAST_B_RESULTS)/6_final.spef,$(CENSUS_FAST_B_DIR),$(CENSUS_FAST_B_LIMIT))
	@cat $(CENSUS_FAST_B_DIR)/census.txt

hold-census-faults:
	@CENSUS_TOOL=$(CENSUS_TOOL) FAULT_WORK=$(CENSUS_FAST_DIR)/faults tests/faults/hold_census.sh $(CENSUS_FAST_RESULTS)

# HOLD READING
# The routed database as sign-off times its functional mode, once at SS and
# once at FF.
# $(call hold_reading,RESULTS,DIR)
define hold_reading
	@mkdir -p $2
	@for corner in SS FF; do \
	  CORNER=$$corner READING_RESULTS=$1 READING_SDC=constraints/aod_fast_func.sdc \
	    READING_DIR=$2 $(CENSUS_TOOL) -threads 4 -no_init -no_splash -exit scripts/hold_reading.tcl \
	    > $2/reading_$$corner.log 2>&1 \
	    || { tail -5 $2/reading_$$corner.log; exit 1; }; \
	done
	@cat $2/reading_SS.txt $2/reading_FF.txt
endef

fast-hold-reading:
	$(call hold_reading,$(CENSUS_FAST_RESULTS),$(CENSUS_FAST_DIR))

fast-b-hold-reading:
	$(call hold_reading,$(CENSUS_FAST_B_RESULTS),$(CENSUS_FAST_B_DIR))
