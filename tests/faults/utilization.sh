#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

probe=${PROBE_WORK:-build/checks/layout_probe}
work=${FAULT_WORK:-build/checks/faults/utilization}
tool=${LAYOUT_TOOL:-openroad}
good=$probe/results/asap7/layout_probe/base/6_final.def
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

tests/faults/layout_probe.sh || exit 2

# The probe's core is sized at 40%.
run() {
  START_UTILIZATION=40 LAYOUT=$1 "$tool" -no_init -no_splash -exit scripts/utilization.tcl > "$work/log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL) ' "$work/log" > "$work/out"
}

expect() {
  if [[ $2 == yes ]]; then
    echo "ok   $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1"
    sed 's/^/     /' "$work/out"
    failed=$((failed + 1))
  fi
}

run "$good"
expect "the routed probe passes" "$([[ $status -eq 0 ]] && grep -q '^PASS utilization' "$work/out" && echo yes)"

python3 tests/faults/def_faults.py core-grown "$good" "$work/grown.def" > "$work/out" 2>&1 \
  && run "$work/grown.def"
expect "a core grown to twice its height fails" \
  "$([[ $status -eq 1 ]] && grep -q '^FAIL utilization: .* points from the starting' "$work/out" && echo yes)"

run "$work/missing.def"
expect "a missing layout fails" "$([[ $status -eq 2 ]] && grep -q '^FAIL ' "$work/out" && echo yes)"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
