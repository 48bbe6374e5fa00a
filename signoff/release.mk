# RUN SETTINGS
TIMES_DIR ?= build/times
RELEASE ?=
RELEASE_JOBS ?= 8
WHOLE_JOBS ?= 4
WHOLE_SLOTS ?= 2
POOLED_JOBS ?= 4
SCAN_LANES ?= 1

# A step's make is named through STEP_MAKE, not $(MAKE) itself, so that
# make -n prints the step instead of running it. Each step runs its targets
# one at a time, but for the own scripts of a hand-off level, which run
# POOLED_JOBS at a time in a make of their own.
STEP_MAKE = $(MAKE) --no-print-directory -j1
POOLED_MAKE = $(MAKE) --no-print-directory -j $(POOLED_JOBS)
STEP_TIME = scripts/step_time.py $(TIMES_DIR)

# LEVELS
# The configuration, the steps that build the database and then its views,
# and the settings that point the own scripts at the database.
aod_config = $(CONFIG)
aod_database := build-layout
aod_ready := build-views
aod_settings = SCAN_NETLIST=$(FINAL_NETLIST) SLVT_NETLIST=$(FINAL_NETLIST)
eco_config = $(ECO_CONFIG)
eco_database := build-eco-layout build-eco-synth
eco_ready := build-eco-views build-eco-synth
eco_settings = $(ECO_CHECK_SETTINGS)
spare_config = $(SPARE_CONFIG)
spare_database := build-spare-layout build-eco-synth
spare_ready := build-spare-views build-eco-synth
spare_settings = $(SPARE_CHECK_SETTINGS)

metal_config = $(METAL_CONFIG)
metal_ready := build-metal-views build-metal-synth
fast_config = $(FAST_CONFIG)
fast_ready := build-fast-views build-metal-views
fast_b_config = $(FAST_B_CONFIG)
fast_b_ready := build-fast-b-views build-metal-views
status_config = $(STATUS_CONFIG)
status_ready := build-status-views build-status-synth
fast_status_config = $(FAST_STATUS_CONFIG)
fast_status_ready := build-fast-status-views build-fast-status-synth

# make signoff signs off the two hand-off databases of release 1.6, status
# at 1.12 GHz and fast_status at 1.2 GHz, and rebuilds 1.0 to 1.5 on the way
# to compare their final DEFs with the records. SIGNOFF_ALL=1 (make
# signoff-all) adds the whole runs and own scripts of 1.0 to 1.5.
HANDOFF_LEVELS := status fast_status
OLDER_LEVELS := $(if $(SIGNOFF_ALL),aod eco spare)
LATER_LEVELS := $(if $(SIGNOFF_ALL),fast metal fast_b)
WHOLE_LEVELS := $(OLDER_LEVELS) $(LATER_LEVELS) $(HANDOFF_LEVELS)

# STEPS
# A build step that fails stops the steps after it. A check step records
# its exit status in steps.tsv and lets the others go on; the verdict of
# make signoff reads them all.
# $(call build_step,NAME,AFTER,TARGET...)
define build_step
RELEASE_STEPS += $(1)
.PHONY: release/$(1)
release/$(1): $(addprefix release/,$(2))
	@$$(STEP_TIME) $(1) $$(STEP_MAKE) $(3) > $$(TIMES_DIR)/$(1).log 2>&1 || { tail -20 $$(TIMES_DIR)/$(1).log; exit 1; }
endef

# $(call check_step,NAME,AFTER,COMMAND)
define check_step
RELEASE_STEPS += $(1)
.PHONY: release/$(1)
release/$(1): $(addprefix release/,$(2))
	-@$$(STEP_TIME) $(1) $(strip $(3)) > $$(TIMES_DIR)/$(1).log 2>&1
endef

# BUILDS
# The ECO stages and the synthesis of the patched RTL keep content stamps,
# which two makes must not weigh at once. So each ECO level's layout waits
# for the one below, and the views of a level take its layout as done.
$(eval $(call build_step,build-layout,,layout))
$(eval $(call build_step,build-eco-synth,,eco-synth))
$(eval $(call build_step,build-eco-layout,build-layout,eco-layout))
$(eval $(call build_step,build-spare-layout,build-eco-layout,spare-layout))
$(eval $(call build_step,build-metal-synth,build-eco-synth,metal-synth))
$(eval $(call build_step,build-metal-views,build-spare-layout,metal-views))
$(eval $(call build_step,build-fast-layout,build-metal-synth,fast-layout))
$(eval $(call build_step,build-fast-b-views,build-fast-layout,fast-b-views -o fast-synth))
$(eval $(call build_step,build-status-synth,build-metal-synth,status-synth))
$(eval $(call build_step,build-fast-status-synth,build-status-synth,fast-status-synth))
$(eval $(call build_step,build-status-views,build-metal-views build-status-synth,status-views -o metal-layout))
$(eval $(call build_step,build-fast-status-views,build-fast-b-views build-status-views,\
  fast-status-views -o fast-b-layout -o fast-b-place -o fast-synth))
ifdef SIGNOFF_ALL
$(eval $(call build_step,build-fast-views,build-fast-b-views,fast-views -o fast-layout))
$(eval $(call build_step,build-views,build-layout,views -o layout))
$(eval $(call build_step,build-eco-views,build-eco-layout,eco-views -o eco-layout))
$(eval $(call build_step,build-spare-views,build-spare-layout,spare-views -o spare-layout))
endif

# RECORDED LAYOUTS
# Each level's final DEF against the sum that its record gives
$(eval $(call check_step,def-records,build-metal-views build-fast-b-views,scripts/def_records.sh \
  runs/final_defs.txt build/flow/results/asap7/aod base eco spare metal fast fast_b))
$(eval $(call check_step,def-records-faults,build-layout,env FAULT_WORK=build/checks/faults/def_records \
  tests/faults/def_records.sh))

# $(call in_lanes,COUNT,STEPS) lets at most COUNT of the steps run at once:
# each waits for the step COUNT places before it.
lane_padding = $(wordlist 1,$(1),- - - - - - - -)
in_lanes = $(foreach index,$(shell seq $(words $(2))),$(if $(filter-out -,$(word $(index),$(call lane_padding,$(1)) $(2))),\
  $(eval release/$(word $(index),$(2)): | release/$(word $(index),$(call lane_padding,$(1)) $(2)))))

# WHOLE RUNS
# A whole run at -j 4 kept its four cores busy for 91 to 103 minutes and
# peaked at 13 to 15 GB, two side by side at 23 GB. So two run at once.
# The 1.2 GHz run, the longest, starts first, beside the own scripts of both
# hand-off levels; the 1.12 GHz run starts once those have ended. With both
# whole runs, the two levels' own scripts and their two scan builds at once,
# the machine ran out of memory and the kernel stopped the 1.2 GHz run.
$(foreach level,$(WHOLE_LEVELS),$(eval $(call check_step,whole-$(level),$($(level)_ready),\
  $$(SIGNOFF) run $$($(level)_config) -j $$(WHOLE_JOBS) $$(if $$(RELEASE),--release))))
$(call in_lanes,$(WHOLE_SLOTS),$(addprefix whole-,fast_status status $(LATER_LEVELS) $(OLDER_LEVELS)))
release/whole-status: | release/status-checks release/fast_status-checks

# OWN SCRIPTS
# The same set on each level, each script a step of its own. A step that
# needs another's output follows it, and its make takes that target as done
# (-o), as it does the database and views that the build steps made.
OWN_STEPS := scan-shift reset-x slvt-share utilization clock-spread layout-rules layout-probe \
  scan-shift-faults reset-x-faults slvt-share-faults utilization-faults clock-spread-faults layout-rules-faults \
  reserved-drc handoff-check model-check abstract-check views-repeat handoff-check-faults model-check-faults \
  ir-feed-faults
eco_steps := eco-equiv eco-equiv-faults eco-bench-faults
spare_steps := spare-chains spare-reach spare-reach-faults spare-chains-faults

after.scan-shift-faults := scan-shift
after.utilization-faults := layout-probe
after.clock-spread-faults := layout-probe
after.layout-rules-faults := layout-probe
after.spare.scan-shift := spare-chains

done.scan-shift-faults := scan-shift
done.utilization-faults := layout-probe
done.clock-spread-faults := layout-probe
done.layout-rules-faults := layout-probe
done.reserved-drc := layout
VIEWS_STEPS := handoff-check model-check abstract-check views-repeat handoff-check-faults model-check-faults
$(foreach step,$(VIEWS_STEPS),$(eval done.$(step) := views-build))
done.eco-equiv = $(ECO_RESULTS)/6_final.odb $(ECO_SYNTH_DIR)/$(TOP).v
done.eco-equiv-faults = $(ECO_SYNTH_DIR)/$(TOP).v
done.eco-bench-faults = $(ECO_BUILD)/sources.done
done.spare-chains := spare-layout

# $(call step_name,LEVEL,TARGET) is TARGET where it already starts with the level.
step_name = $(if $(filter $(1)-%,$(2)),$(2),$(1)-$(2))

define own_step
$(call check_step,$(call step_name,$(1),$(2)),\
  $(if $(filter $(VIEWS_STEPS),$(2)),$($(1)_ready),$($(1)_database)) \
  $(foreach after,$(after.$(2)) $(after.$(1).$(2)),$(call step_name,$(1),$(after))),\
  $$(STEP_MAKE) $(2) $(addprefix -o ,$(done.$(2))) $$($(1)_settings))
endef
$(foreach level,$(OLDER_LEVELS),$(foreach step,$(OWN_STEPS) $($(level)_steps),$(eval $(call own_step,$(level),$(step)))))

# Release 1.6's own scripts stand as one step for each grade, in the set
# that eco/status.mk gives them, and share the free jobs. Their proofs and
# the patched bench's fault test are steps of their own.
$(eval $(call check_step,status-checks,$(status_ready),\
  $$(POOLED_MAKE) -k status-checks -o status-views -o status-layout -o metal-layout))
$(eval $(call check_step,status-equiv,$(status_ready),\
  $$(STEP_MAKE) status-equiv -o $$(status_RESULTS)/6_final.odb -o $$(STATUS_SYNTH_DIR)/$$(TOP).v))
$(eval $(call check_step,status-equiv-faults,status-equiv,\
  $$(STEP_MAKE) status-equiv-faults -o $$(status_WORK)/equiv.pass -o $$(METAL_RESULTS)/6_final.odb))
$(eval $(call check_step,status-bench-faults,$(status_ready),$$(STEP_MAKE) status-bench-faults -o $$(STATUS_BUILD)/sources.done))
$(eval $(call check_step,fast_status-checks,$(fast_status_ready),\
  $$(POOLED_MAKE) -k fast-status-checks -o fast-status-views -o fast-status-layout -o fast-b-layout -o fast-b-place \
  -o fast-synth))
$(eval $(call check_step,fast_status-equiv,$(fast_status_ready),\
  $$(STEP_MAKE) fast-status-equiv -o $$(fast_status_RESULTS)/6_final.odb -o $$(FAST_STATUS_SYNTH_DIR)/$$(TOP).v))
$(eval $(call check_step,fast_status-equiv-faults,fast_status-equiv,\
  $$(STEP_MAKE) fast-status-equiv-faults -o $$(fast_status_WORK)/equiv.pass -o fast-b-layout))
$(eval $(call check_step,fast-pins-check,build-metal-views,$$(STEP_MAKE) fast-pins-check fast-pins-faults))
$(eval $(call check_step,fast-spare-faults,build-fast-layout,$$(STEP_MAKE) fast-spare-faults))

# Releases 1.3 and 1.5, the hand-offs before 1.6, under make signoff-all,
# with their own scripts, proofs and the patched bench's fault test
ifdef SIGNOFF_ALL
$(eval $(call check_step,metal-checks,$(metal_ready),\
  $$(POOLED_MAKE) -k metal-checks -o metal-views -o metal-layout))
$(eval $(call check_step,metal-equiv,$(metal_ready),\
  $$(STEP_MAKE) metal-equiv -o $$(METAL_RESULTS)/6_final.odb -o $$(METAL_SYNTH_DIR)/$$(TOP).v))
$(eval $(call check_step,metal-equiv-faults,metal-equiv,$$(STEP_MAKE) metal-equiv-faults -o $$(METAL_WORK)/equiv.pass))
$(eval $(call check_step,metal-bench-faults,$(metal_ready),$$(STEP_MAKE) metal-bench-faults -o $$(METAL_BUILD)/sources.done))

$(eval $(call check_step,fast_b-checks,$(fast_b_ready),\
  $$(POOLED_MAKE) -k fast-b-checks -o fast-b-views -o fast-b-layout -o fast-b-place -o fast-synth))
$(eval $(call check_step,fast_b-equiv,$(fast_b_ready),\
  $$(STEP_MAKE) fast-b-equiv -o fast-b-layout -o fast-b-place -o fast-synth -o $$(FAST_SYNTH_DIR)/$$(TOP).v))
$(eval $(call check_step,fast-checks,$(fast_ready),\
  $$(POOLED_MAKE) -k fast-checks -o fast-views -o fast-layout -o fast-place -o fast-synth))
$(eval $(call check_step,fast-equiv,$(fast_ready),\
  $$(STEP_MAKE) fast-equiv -o fast-layout -o fast-place -o fast-synth -o $$(FAST_SYNTH_DIR)/$$(TOP).v))
endif

# SCAN BUILDS
# A scan build took 25 to 30 minutes on one core and held 9 GB. The steps
# that make one (the own scripts of a hand-off level build theirs inside)
# run one at a time.
SCAN_STEPS := status-checks fast_status-checks $(if $(SIGNOFF_ALL),metal-checks fast_b-checks fast-checks) $(foreach level,$(OLDER_LEVELS),$(level)-scan-shift) \
  $(foreach level,$(OLDER_LEVELS),$(level)-scan-shift-faults)
$(call in_lanes,$(SCAN_LANES),$(SCAN_STEPS))

# DROP AT THE M9 PINS
# With the power of each instance that the level's whole run wrote
$(foreach level,$(OLDER_LEVELS),$(eval $(call check_step,$(level)-ir-feed,whole-$(level),\
  $$(STEP_MAKE) ir-feed $$($(level)_settings))))
$(eval $(call check_step,status-ir-feed,whole-status,$$(STEP_MAKE) status-ir-feed))
$(eval $(call check_step,fast_status-ir-feed,whole-fast_status,$$(STEP_MAKE) fast-status-ir-feed))
ifdef SIGNOFF_ALL
$(eval $(call check_step,metal-ir-feed,whole-metal,$$(STEP_MAKE) metal-ir-feed))
$(eval $(call check_step,fast_b-ir-feed,whole-fast_b,$$(STEP_MAKE) fast-b-ir-feed))
$(eval $(call check_step,fast-ir-feed,whole-fast,$$(STEP_MAKE) fast-ir-feed))
endif

OWN_CHECK_STEPS = $(filter-out whole-% %-ir-feed,$(RELEASE_STEPS))

.PHONY: release-steps release-own-checks
release-steps: $(addprefix release/,$(RELEASE_STEPS))
release-own-checks: $(addprefix release/,$(OWN_CHECK_STEPS))

# VERDICT
# $(call release_verdict,STEPS) prints every step's verdict lines and the
# table of times, then a FAIL line for each step that failed or never ran.
define release_verdict
for step in $(1); do \
  [ -f $(TIMES_DIR)/$$step.log ] && grep -E '^(PASS|FAIL|ERROR|ok|SIGNOFF) ' $(TIMES_DIR)/$$step.log; \
done; \
echo; \
awk -F'\t' 'BEGIN { printf "%-28s %-8s %8s %8s %s\n", "step", "start", "minutes", "peak GB", "status" } \
  { printf "%-28s %-8s %8.1f %8.1f %s\n", $$1, substr($$2, 12), $$4 / 60, $$6 / 1024, $$7 }' $(TIMES_DIR)/steps.tsv; \
status=0; \
for step in $(1); do \
  exit_status=$$(awk -F'\t' -v step=$$step '$$1 == step { print $$7 }' $(TIMES_DIR)/steps.tsv 2>/dev/null); \
  if [ -z "$$exit_status" ]; then echo "FAIL $$step: did not run"; status=1; \
  elif [ "$$exit_status" != 0 ]; then echo "FAIL $$step: exit status $$exit_status, see $(TIMES_DIR)/$$step.log"; status=1; fi; \
done; \
exit $$status
endef

