#!/usr/bin/env bash
set -uo pipefail

# An optional folder holds RTL files that replace those of the same name.
replacements=${1:+$(realpath "$1")}
work=${RESET_WORK:+$(realpath -m "$RESET_WORK")}
cd "$(dirname "$0")/.."
work=${work:-build/checks/reset_x}
items=4

fail() {
  echo "FAIL $1"
  exit 1
}

[[ -n ${RESET_SIM:-} ]] || fail "reset: no simulator command in RESET_SIM"
rm -rf "$work"
mkdir -p "$work"

# SOURCES
python3 - "$replacements" > "$work/files.f" <<'EOF' || fail "reset: cannot read the RTL list of design.json"
import glob
import json
import os
import sys

replacements = sys.argv[1]
for path in json.load(open("design.json"))["files"]:
    other = os.path.join(replacements, os.path.basename(path)) if replacements else ""
    print(other if other and os.path.exists(other) else path)
for path in sorted(glob.glob("tb/models/*.v")) + ["tests/reset_x_tb.sv"]:
    print(path)
EOF

# SIMULATION
# RESET_SIM runs reset_x_tb in four states from the file list that ends it.
timeout 900 $RESET_SIM "$work/files.f" > "$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/sim.log"
passed=$(grep -c '^PASS ' "$work/sim.log")
if [[ $status -ne 0 && $passed -eq $items ]]; then
  fail "reset: the simulation stopped with status $status, see $work/sim.log"
fi
if [[ $passed -ne $items && $(grep -c '^FAIL ' "$work/sim.log") -eq 0 ]]; then
  fail "reset: the simulation gave no verdict (status $status), see $work/sim.log"
fi
[[ $status -eq 0 && $passed -eq $items ]]
