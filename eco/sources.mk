.PHONY: eco-sources eco-bench eco-bench-faults FORCE

# ECO SOURCES
# build/eco holds copies of rtl/ and tb/ with the ECO patches applied, and
# eco/design.json names those copies.
ECO_BUILD := build/eco
ECO_BENCH_DIR := $(ECO_BUILD)/bench
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_INPUTS = $(sort $(wildcard rtl/*.sv) $(shell find tb -type f)) $(ECO_PATCHES) eco/sources.mk

eco_design_list = $(shell python3 -c 'import json; d = json.load(open("$1")); print(" ".join($2))')
ECO_RTL_FILES := $(call eco_design_list,eco/design.json,d["files"])
ECO_BENCH_FILES := $(call eco_design_list,eco/design.json,d["bench"]["files"])
ECO_PLUSARGS ?= $(call eco_design_list,eco/design.json,d["bench"]["plusargs"])
ECO_RELEASE_RTL_FILES := $(call eco_design_list,design.json,d["files"])

# A hunk that needs fuzz, or that finds its change already made, fails the copy.
ECO_PATCH := patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $(ECO_BUILD)

# The copy is redone when the content of rtl/, tb/ or the patches changes,
# not their dates.
define eco_stamp
	@mkdir -p $(@D)
	@sha256sum $1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(ECO_BUILD)/sources.sha256: FORCE
	$(call eco_stamp,$(ECO_INPUTS))

$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.sha256
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $@
	cp -R rtl tb $(ECO_BUILD)/
	$(ECO_PATCH) < eco/rtl.patch
	$(ECO_PATCH) < eco/tb.patch
	touch $@

eco-sources: $(ECO_BUILD)/sources.done

FORCE:

# BENCH ON THE PATCHED SOURCES
# $(call eco_file_list,LIST,RTL_FILES) lists the given RTL with the cell
# models and the patched bench.
define eco_file_list
	@mkdir -p $(dir $1)
	@printf '%s\n' $2 $(sort $(wildcard $(ECO_BUILD)/tb/models/*.v)) $(ECO_BENCH_FILES) > $1
endef

# Each plusargs entry of eco/design.json runs once, from the project's root,
# where the bench finds tests/cases. A run passes on exit 0 with BENCH PASS
# as its last line and no BENCH FAIL.
ECO_TIMEOUT ?= 600

eco-bench: $(ECO_BUILD)/sources.done
	$(call eco_file_list,$(ECO_BENCH_DIR)/files.f,$(ECO_RTL_FILES))
	@passed=0; failed=0; \
	for plusarg in $(ECO_PLUSARGS); do \
	  log=$(ECO_BENCH_DIR)/$${plusarg#+}.log; \
	  timeout $(ECO_TIMEOUT) $(BENCH_SIM) $(ECO_BENCH_DIR)/files.f $$plusarg > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "PASS eco-bench: $$plusarg, $$(grep -m1 ' clk cycles' $$log)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL eco-bench: $$plusarg ended with status $$status, see $$log"; \
	  fi; \
	done; \
	echo "eco-bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# FAULT TEST
# The patched bench on the release RTL, where a start bin in the take cycle
# is discarded, must fail test=busy at the first such bin.
eco-bench-faults: $(ECO_BUILD)/sources.done
	$(call eco_file_list,$(ECO_BENCH_DIR)/faults/release.f,$(ECO_RELEASE_RTL_FILES))
	@log=$(ECO_BENCH_DIR)/faults/release.log; \
	if timeout $(ECO_TIMEOUT) $(BENCH_SIM) $(ECO_BENCH_DIR)/faults/release.f +test=busy > $$log 2>&1; then \
	  echo "FAIL eco-bench-faults: test=busy passed on the release RTL"; exit 1; fi; \
	grep -m1 'BENCH FAIL: .*in the cycle of the take, began no NDP' $$log || \
	  { echo "FAIL eco-bench-faults: test=busy ended otherwise, see $$log"; exit 1; }
	@echo "PASS eco-bench-faults: test=busy failed on the release RTL"
