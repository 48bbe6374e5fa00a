#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(realpath -m "${PROBE_WORK:-build/checks/layout_probe}")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
results=$work/results/asap7/layout_probe/base

if [[ -z ${PNR_EXE:-} ]]; then
  echo "layout probe: PNR_EXE names no router" >&2
  exit 2
fi
if [[ -r $results/6_final.def && -r $results/6_final.spef && -r $results/3_place.def ]]; then
  exit 0
fi

# INPUTS
# The netlist is built from cells, so the flow starts at the floorplan.
mkdir -p "$results"
python3 tests/faults/layout_probe.py "$work" || exit 2
python3 flow/platform.py "$flow_home/platforms/asap7" "$work/platform/asap7" || exit 2
cp "$work/layout_probe.v" "$results/1_2_yosys.v"
cp "$work/layout_probe.sdc" "$results/1_2_yosys.sdc"

# FLOW
# The flow writes some files as side products of a step and has no rule for
# them, so it runs one step at a time (-j 1) whatever jobs a calling make
# allows: under a parallel make its next step looked for 2_1_floorplan.sdc
# before the floorplan had written it.
make --no-print-directory -j 1 -f "$flow_home/Makefile" DESIGN_CONFIG="$PWD/tests/faults/layout_probe.mk" \
  WORK_HOME="$work" PROBE_WORK="$work" OPENROAD_EXE="$PNR_EXE" NUM_CORES=2 \
  -o "$results/1_2_yosys.v" -o "$results/1_2_yosys.sdc" "$results/6_final.def" > "$work/flow.log" 2>&1
status=$?
if [[ $status -ne 0 || ! -r $results/6_final.def ]]; then
  tail -20 "$work/flow.log" >&2
  echo "layout probe: the flow failed, see $work/flow.log" >&2
  exit 2
fi

# PLACED DEF
# The placed design, before the clock tree, for checks that must see no tree.
printf 'read_db %s\nwrite_def %s\n' "$results/3_place.odb" "$results/3_place.def" > "$work/write_place.tcl"
if ! "$PNR_EXE" -no_init -exit "$work/write_place.tcl" > "$work/write_place.log" 2>&1; then
  echo "layout probe: the placed DEF was not written, see $work/write_place.log" >&2
  exit 2
fi
