# MUTANT SYNTHESIS
# $(call mutant_synth,FOLDER) builds FOLDER/rtl, a patched copy of the RTL,
# into FOLDER/$(TOP).v with its stages, by the project's own synthesis script.
# synth.tcl asks for 8 threads, so set_thread_count is wrapped to hold the
# run to MUTANT_THREADS.
MUTANT_THREADS ?= 4

define mutant_synth
	printf '%s\n' $(addprefix $1/,$(RTL_FILES)) > $1/$(TOP).f
	$(SYNTH) -e 'rename set_thread_count _set_thread_count' \
	    'proc set_thread_count {count} { _set_thread_count $(MUTANT_THREADS) }' \
	    'set argv {$(TOP) $1/$(TOP).f $(SYNTH_SDC) $1 $(LIBS)}' \
	    'source tools/synth.tcl' > $1/synth.log 2>&1 || { tail -20 $1/synth.log; exit 1; }
	grep -q 'PROOF-001.*proved' $1/synth.log || { echo "mutant synthesis: no self-check verdict in $1/synth.log"; exit 1; }
endef

# VERDICT
# $(call equiv_refused,FOLDER) is a command that passes only where the check
# of equiv_check in FOLDER ended as not equal or with no answer.
equiv_refused = grep -m1 -E 'Verdict: (NOT-EQUIVALENT|INCONCLUSIVE)' $1/equiv.log
