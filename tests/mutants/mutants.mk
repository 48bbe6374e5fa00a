.PHONY: mutant-proof mutant-proof-faults mutant-proof-run

MUTANT_DIR ?= build/mutants
MUTANT_PATCH ?= tests/mutants/survivor33_ref_axis.patch
MUTANT_FAULT_PATCH ?= tests/mutants/fault_ref_axis_stays.patch
MUTANT_RUN_DIR ?= $(MUTANT_DIR)/proof

# $(call mutant_copy,FOLDER,PATCH)
# A fresh copy of the RTL with the mutant applied. A patch that does not apply
# cleanly stops the run.
define mutant_copy
	rm -rf $1
	mkdir -p $1/rtl
	cp $(RTL_FILES) $1/rtl/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $1 < $2
endef

# SURVIVOR PROOF
# The patched copy is synthesized and its netlist is proved against the
# unchanged RTL, as in the equiv target, where only a pass of the
# equivalence checker passes.
mutant-proof:
	$(call mutant_copy,$(MUTANT_DIR)/proof,$(MUTANT_PATCH))
	$(call mutant_synth,$(MUTANT_DIR)/proof)
	$(call equiv_check,$(MUTANT_DIR)/proof/equiv,$(MUTANT_DIR)/proof/$(TOP).v,$(MUTANT_DIR)/proof/stages,)

# The checker alone, on a folder that holds a netlist and its stages
mutant-proof-run:
	$(call equiv_check,$(MUTANT_RUN_DIR)/equiv,$(MUTANT_RUN_DIR)/$(TOP).v,$(MUTANT_RUN_DIR)/stages,)

# FAULT TEST
# A mutant that changes the result must not pass. The copy and the synthesis
# must succeed, so that the failure is the checker's own verdict.
mutant-proof-faults:
	$(call mutant_copy,$(MUTANT_DIR)/fault,$(MUTANT_FAULT_PATCH))
	$(call mutant_synth,$(MUTANT_DIR)/fault)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-run \
	    MUTANT_RUN_DIR=$(MUTANT_DIR)/fault > $(MUTANT_DIR)/fault/proof.log 2>&1; then \
	  echo "FAIL mutant-proof-faults: $(MUTANT_FAULT_PATCH) was proved equal"; exit 1; fi
	@$(call equiv_refused,$(MUTANT_DIR)/fault/equiv) || \
	  { echo "FAIL mutant-proof-faults: the checker gave no verdict, see $(MUTANT_DIR)/fault/proof.log"; exit 1; }
	@echo "PASS mutant-proof-faults: $(MUTANT_FAULT_PATCH) did not pass the proof"
