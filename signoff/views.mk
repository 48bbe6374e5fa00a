views_default_goal := $(.DEFAULT_GOAL)

# INPUTS
# The hand-off views as flow/flow.mk builds them. FLOW_RESULTS and FLOW_VIEWS
# on make's command line point both at a frozen copy of the results.
FLOW_RESULTS ?= build/flow/results/asap7/aod/base
FLOW_VIEWS ?= build/flow/views
VIEWS_CHECKS ?= build/checks/views
COMMITTED_VIEWS := views
COMMITTED_FILES := aod.lef aod_ss.lib aod_tt.lib aod_ff.lib aod_func.sdc aod_shift.sdc
VIEWS_TIMEOUT ?= 1800
# The mode SDCs that the hand-off ones are made from, as aod_<mode>.sdc
HANDOFF_CONSTRAINTS ?= constraints

.PHONY: views-build handoff-check model-check abstract-check views-commit views-repeat \
  handoff-check-faults model-check-faults views-faults

# Only the views, from the layout that FLOW_RESULTS holds
views-build:
	$(MAKE) -f flow/flow.mk views

# CHECKS
handoff-check: views-build
	timeout $(VIEWS_TIMEOUT) python3 scripts/handoff_check.py --handoff $(FLOW_VIEWS) --constraints $(HANDOFF_CONSTRAINTS) \
	  --netlist $(FLOW_VIEWS)/aod.v --spef SS=$(FLOW_VIEWS)/aod_ss.spef --spef FF=$(FLOW_VIEWS)/aod_ff.spef \
	  --work $(VIEWS_CHECKS)/handoff

model-check: views-build
	timeout $(VIEWS_TIMEOUT) python3 scripts/model_check.py timing --netlist $(FLOW_VIEWS)/aod.v \
	  --sdc $(FLOW_VIEWS)/aod_model.sdc --work $(VIEWS_CHECKS)/model \
	  $(foreach corner,ss tt ff,--model $(call upper,$(corner))=$(FLOW_VIEWS)/aod_$(corner).lib \
	    --spef $(call upper,$(corner))=$(FLOW_VIEWS)/aod_$(corner).spef)

abstract-check: views-build
	python3 scripts/model_check.py abstract --lef $(FLOW_VIEWS)/aod.lef --def $(FLOW_RESULTS)/6_final.def

upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# COMMITTED VIEWS
# The abstract, the models and the hand-off SDCs. Netlist and parasitics stay
# in the build folder.
views-commit: views-build
	mkdir -p $(COMMITTED_VIEWS)
	cp $(addprefix $(FLOW_VIEWS)/,$(COMMITTED_FILES)) $(COMMITTED_VIEWS)/
	ls -l $(COMMITTED_VIEWS)

# A second build from the same layout must give the same files, since sign-off
# compares the committed ones with a fresh build.
views-repeat: views-build
	rm -rf $(VIEWS_CHECKS)/repeat
	$(MAKE) -f flow/flow.mk views FLOW_VIEWS=$(abspath $(VIEWS_CHECKS))/repeat
	@status=0; for file in $(COMMITTED_FILES); do \
	  if cmp -s $(FLOW_VIEWS)/$$file $(VIEWS_CHECKS)/repeat/$$file; then echo "same $$file"; \
	  else echo "FAIL views-repeat: $$file differs"; status=1; fi; done; \
	  [ $$status -eq 0 ] && echo "PASS views-repeat: $(words $(COMMITTED_FILES)) files rebuilt identical"; exit $$status

# FAULT TESTS
handoff-check-faults: views-build
	FLOW_VIEWS=$(FLOW_VIEWS) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) FAULT_WORK=$(VIEWS_CHECKS)/faults/handoff \
	  tests/faults/handoff_check.sh

model-check-faults: views-build
	FLOW_VIEWS=$(FLOW_VIEWS) FLOW_RESULTS=$(FLOW_RESULTS) FAULT_WORK=$(VIEWS_CHECKS)/faults/model \
	  tests/faults/model_check.sh

views-faults: handoff-check-faults model-check-faults

# Included ahead of the first target, this file must not become the default.
.DEFAULT_GOAL := $(views_default_goal)
