.PHONY: metal-sources metal-bench metal-bench-faults

# METAL ECO SOURCES
# build/metal holds the release 1.2 copies of build/eco with the metal ECO
# patches applied on top, and eco/metal_design.json names them.
METAL_BUILD := build/metal
METAL_BENCH_DIR := $(METAL_BUILD)/bench
METAL_PATCHES := eco/metal_rtl.patch eco/metal_tb.patch
METAL_INPUTS = $(ECO_INPUTS) $(METAL_PATCHES) eco/metal_sources.mk

METAL_RTL_FILES := $(call eco_design_list,eco/metal_design.json,d["files"])
METAL_BENCH_FILES := $(call eco_design_list,eco/metal_design.json,d["bench"]["files"])
METAL_PLUSARGS ?= $(call eco_design_list,eco/metal_design.json,d["bench"]["plusargs"])

# The ECO copies' patch command, pointed at build/metal
METAL_PATCH := $(patsubst $(ECO_BUILD),$(METAL_BUILD),$(ECO_PATCH))

$(METAL_BUILD)/sources.sha256: FORCE
	$(call eco_stamp,$(METAL_INPUTS))

$(METAL_BUILD)/sources.done: $(METAL_BUILD)/sources.sha256 $(ECO_BUILD)/sources.done
	rm -rf $(METAL_BUILD)/rtl $(METAL_BUILD)/tb $@
	cp -R $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $(METAL_BUILD)/
	$(METAL_PATCH) < eco/metal_rtl.patch
	$(METAL_PATCH) < eco/metal_tb.patch
	touch $@

metal-sources: $(METAL_BUILD)/sources.done

# BENCH ON THE METAL ECO SOURCES
# eco_file_list takes the bench from ECO_BENCH_FILES, so these targets give
# it the patched bench of build/metal.
metal-bench metal-bench-faults: ECO_BENCH_FILES = $(METAL_BENCH_FILES)

metal-bench: $(METAL_BUILD)/sources.done
	$(call eco_file_list,$(METAL_BENCH_DIR)/files.f,$(METAL_RTL_FILES))
	@passed=0; failed=0; \
	for plusarg in $(METAL_PLUSARGS); do \
	  log=$(METAL_BENCH_DIR)/$${plusarg#+}.log; \
	  timeout $(ECO_TIMEOUT) $(BENCH_SIM) $(METAL_BENCH_DIR)/files.f $$plusarg > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "PASS metal-bench: $$plusarg, $$(grep -m1 ' clk cycles' $$log)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL metal-bench: $$plusarg ended with status $$status, see $$log"; \
	  fi; \
	done; \
	echo "metal-bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# FAULT TEST
# The patched bench on the release 1.2 RTL, where CTRL bit 1 is ignored, must
# fail test=clear at its first clear, which leaves the drop total in place.
metal-bench-faults: $(METAL_BUILD)/sources.done
	$(call eco_file_list,$(METAL_BENCH_DIR)/faults/release.f,$(ECO_RTL_FILES))
	@log=$(METAL_BENCH_DIR)/faults/release.log; \
	if timeout $(ECO_TIMEOUT) $(BENCH_SIM) $(METAL_BENCH_DIR)/faults/release.f +test=clear > $$log 2>&1; then \
	  echo "FAIL metal-bench-faults: test=clear passed on the release 1.2 RTL"; exit 1; fi; \
	grep -m1 'BENCH FAIL: drop total [0-9]* after a CTRL write of 0003 while estimating, expected 0 ' $$log || \
	  { echo "FAIL metal-bench-faults: test=clear ended otherwise, see $$log"; exit 1; }
	@echo "PASS metal-bench-faults: test=clear failed on the release 1.2 RTL"
