#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

probe=${PROBE_WORK:-build/checks/layout_probe}
work=${FAULT_WORK:-build/checks/faults/layout_rules}
tool=${LAYOUT_TOOL:-openroad}
good=$probe/results/asap7/layout_probe/base/6_final.def
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

tests/faults/layout_probe.sh || exit 2

run() {
  LAYOUT=$1 "$tool" -no_init -no_splash -exit scripts/layout_rules.tcl > "$work/log" 2>&1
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
expect "the routed probe passes all three rules" "$([[ $status -eq 0 ]] && [[ $(grep -c '^PASS' "$work/out") -eq 3 ]] && echo yes)"

for case in "no-wires reserved-tracks no routed" "no-wires clock-trunks no routed" \
            "reserved-track reserved-tracks within the clearance" "wide-strap reserved-tracks VDD on M6" \
            "padding padding touch a neighbour" \
            "trunk-layer clock-trunks faults"; do
  read -r fault rule words <<< "$case"
  if ! python3 tests/faults/def_faults.py "$fault" "$good" "$work/$fault.def" > "$work/out" 2>&1; then
    expect "$fault is planted" no
    continue
  fi
  run "$work/$fault.def"
  expect "$fault fails $rule" "$([[ $status -ne 0 ]] && grep -q "^FAIL $rule: .*$words" "$work/out" && echo yes)"
done

run "$work/missing.def"
expect "a missing layout fails" "$([[ $status -eq 2 ]] && grep -q '^FAIL ' "$work/out" && echo yes)"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
