# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# The stock layout flow takes the router by its path.
PNR_EXE := $(shell command -v $(PNR))

# A change of version reruns the stages that a tool serves.
TOOL_VERSIONS := $(shell $(SYNTH) --version; $(EQUIV) --version)

# SYNTHESIS
# $(SYNTH_RUN) TOP FILE_LIST SDC OUT_DIR LIBERTY...
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# EQUIVALENCE
# $(call equiv_check,FOLDER,NETLIST,STAGES,PORTS_TO_DROP)
# The reference is the RTL as read. scan_en and test_mode are held at 0, and a
# dropped output is taken off both sides. Only exit 0 passes.
define equiv_check
	rm -rf $1
	mkdir -p $1/in
	$(SYNTH) ref --top $(TOP) --threads 2 $(addprefix --lib ,$(LIBS)) $(addprefix --remove-port ,$4) \
	    -o $1/in/ref.v --findings $1/in/ref.found $(RTL_FILES) > $1/ref.log 2>&1
	python3 tools/equiv_job.py $1 --top $(TOP) --netlist $2 $(if $3,--stages $3) \
	    $(addprefix --clock ,$(CLOCKS)) --constant scan_en=0 --constant test_mode=0 \
	    $(addprefix --drop-port ,$4) $(addprefix --lib ,$(LIBS))
	cd "$$(realpath $1)" && $(EQUIV) --config job.yaml > equiv.log 2>&1 || { tail -20 equiv.log; exit 1; }
	grep -m1 'Verdict' $1/equiv.log
endef

# $(call equiv_pair,FOLDER,GOLDEN,NETLIST,PORTS_TO_DROP) compares two
# netlists of one database register by register, with scan held as above.
# FOLDER/verdict.txt gets the verdict word and FOLDER/differs.txt the
# registers whose next state differs; the call fails only where the check
# could not run.
define equiv_pair
	rm -rf $1
	mkdir -p $1/in
	python3 tools/equiv_job.py $1 --top $(TOP) --netlist $3 --golden $2 \
	    $(addprefix --clock ,$(CLOCKS)) --constant scan_en=0 --constant test_mode=0 \
	    $(addprefix --drop-port ,$4) $(addprefix --lib ,$(LIBS))
	cd "$$(realpath $1)" && { $(EQUIV) --config job.yaml > equiv.log 2>&1; [ $$? -le 2 ]; } || { tail -20 $1/equiv.log; exit 1; }
	sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' $1/equiv.log | head -1 > $1/verdict.txt
	sed -n 's/.*Found difference for PO: \(.*\):data .*/\1/p' $1/equiv.log | sort -u > $1/differs.txt
endef

# FOUR-STATE RESET SIMULATION
# $(RESET_SIM) FILE_LIST runs the reset bench from an unknown start.
RESET_SIM := $(SIM) sim --seed 1 --top reset_x_tb -f

# TESTBENCH SIMULATION
# $(BENCH_SIM) FILE_LIST +test=NAME runs the testbench on a copy of the RTL.
BENCH_SIM := $(SIM) sim --seed 1 --threads 4 --top aod_tb -f

# LAYOUT HOOKS
# Holding the clock tree's leaf nets to low layers needs the router's own command.
export CLOCK_LEAF_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/clock_leaves.tcl
# The global router alone keeps the trunks to their layers, so the trunk nets
# get them through the router's own command as well.
export CLOCK_TRUNK_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/clock_trunks.tcl
