#!/usr/bin/env bash
set -uo pipefail

odb=$(realpath -m "${1:-build/flow/results/asap7/aod/fast/5_1_grt.odb}")
cd "$(dirname "$0")/../.."
work=${FAULT_WORK:-build/checks_fast/faults/route_checks}
tool=${PNR_EXE:?PNR_EXE names the router}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if [[ ! -r $odb ]]; then
  echo "FAIL route-checks-faults: cannot read the database '$odb'"
  exit 2
fi

run() {
  FLOW_PLATFORM=build/flow/platform/asap7 FAULT_ODB=$odb FAULT_CASE=$1 FAULT_SCRIPT=fast/route_checks.tcl \
    timeout 600 "$tool" -no_init -exit tests/faults/route_checks_fault.tcl > "$work/$1.log" 2>&1
}

# CLEAN COPY
if run clean && grep -q 'FLW-1411' "$work/clean.log"; then
  echo "ok   clean copy"
  passed=$((passed + 1))
else
  echo "FAIL clean copy: the check did not pass, see $work/clean.log"
  failed=$((failed + 1))
fi

# PLANTED FAULTS
for case in spare:1410 design:1412; do
  name=${case%%:*}
  if ! run "$name" && grep -q "ERROR FLW-${case##*:}" "$work/$name.log"; then
    echo "ok   $name flop"
    passed=$((passed + 1))
  else
    echo "FAIL $name flop: no FLW-${case##*:} error, see $work/$name.log"
    failed=$((failed + 1))
  fi
done

echo "route-checks-faults: $passed passed, $failed failed"
[[ $failed -eq 0 ]] && echo "PASS route-checks-faults: all $passed cases as expected"
[[ $failed -eq 0 ]]
