.PHONY: status-sources status-bench status-bench-faults

# STATUS ECO SOURCES
# build/status holds the release 1.3 copies of build/metal with the STATUS
# patches applied on top. eco/status_design.json names them for the
# 1.12 GHz grade and eco/status_fast_design.json for the 1.2 GHz grade.
STATUS_BUILD := build/status
STATUS_BENCH_DIR := $(STATUS_BUILD)/bench
STATUS_PATCHES := eco/status_rtl.patch eco/status_tb.patch
STATUS_INPUTS = $(METAL_INPUTS) $(STATUS_PATCHES) eco/status_sources.mk

STATUS_RTL_FILES := $(call eco_design_list,eco/status_design.json,d["files"])
STATUS_BENCH_FILES := $(call eco_design_list,eco/status_design.json,d["bench"]["files"])
STATUS_PLUSARGS ?= $(call eco_design_list,eco/status_design.json,d["bench"]["plusargs"])

STATUS_PATCH := $(patsubst $(ECO_BUILD),$(STATUS_BUILD),$(ECO_PATCH))

$(STATUS_BUILD)/sources.sha256: FORCE
	$(call eco_stamp,$(STATUS_INPUTS))

$(STATUS_BUILD)/sources.done: $(STATUS_BUILD)/sources.sha256 $(METAL_BUILD)/sources.done
	rm -rf $(STATUS_BUILD)/rtl $(STATUS_BUILD)/tb $@
	cp -R $(METAL_BUILD)/rtl $(METAL_BUILD)/tb $(STATUS_BUILD)/
	$(STATUS_PATCH) < eco/status_rtl.patch
	$(STATUS_PATCH) < eco/status_tb.patch
	touch $@

status-sources: $(STATUS_BUILD)/sources.done

# BENCH ON THE STATUS SOURCES
status-bench status-bench-faults: ECO_BENCH_FILES = $(STATUS_BENCH_FILES)

status-bench: $(STATUS_BUILD)/sources.done
	$(call eco_file_list,$(STATUS_BENCH_DIR)/files.f,$(STATUS_RTL_FILES))
	@passed=0; failed=0; \
	for plusarg in $(STATUS_PLUSARGS); do \
	  log=$(STATUS_BENCH_DIR)/$${plusarg#+}.log; \
	  timeout $(ECO_TIMEOUT) $(BENCH_SIM) $(STATUS_BENCH_DIR)/files.f $$plusarg > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "PASS status-bench: $$plusarg, $$(grep -m1 ' clk cycles' $$log)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL status-bench: $$plusarg ended with status $$status, see $$log"; \
	  fi; \
	done; \
	echo "status-bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# FAULT TEST
# On the release 1.3 RTL a read in the cycle of a drop that ends a reception
# shows the reception ended with the old total, so test=clear, which ends
# with that sweep, must fail there.
status-bench-faults: $(STATUS_BUILD)/sources.done
	$(call eco_file_list,$(STATUS_BENCH_DIR)/faults/release.f,$(METAL_RTL_FILES))
	@log=$(STATUS_BENCH_DIR)/faults/release.log; \
	if timeout $(ECO_TIMEOUT) $(BENCH_SIM) $(STATUS_BENCH_DIR)/faults/release.f +test=clear > $$log 2>&1; then \
	  echo "FAIL status-bench-faults: test=clear passed on the release 1.3 RTL"; exit 1; fi; \
	grep -m1 'BENCH FAIL: STATUS [0-9a-f]* across a drop that ends a reception' $$log || \
	  { echo "FAIL status-bench-faults: test=clear ended otherwise, see $$log"; exit 1; }
	@echo "PASS status-bench-faults: test=clear failed on the release 1.3 RTL at the STATUS sweep"
