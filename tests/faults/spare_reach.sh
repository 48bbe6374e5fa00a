#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

good=${1:-build/flow/results/asap7/aod/spare/6_final.def}
work=${FAULT_WORK:-build/checks/faults/spare_reach}
tool=${LAYOUT_TOOL:-openroad}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if [[ ! -r $good ]]; then
  echo "FAIL spare-reach-faults: cannot read the layout '$good', build the spare layout first"
  exit 2
fi

run() {
  LAYOUT=$1 "$tool" -threads 1 -no_init -no_splash -exit scripts/spare_reach.tcl > "$work/log" 2>&1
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
cp "$work/log" "$work/good.log"
expect "the spare layout passes" "$([[ $status -eq 0 ]] && grep -q '^PASS spare-reach' "$work/out" && echo yes)"

# FAULTY COPIES
# One spare group moved 10 um straight away from a register that it alone
# serves, and a copy without any spare cell or the nets that tie them
python3 tests/faults/spare_reach_fault.py "$good" "$work/good.log" "$work" > "$work/plant" 2>&1
status=$?
if [[ $status -eq 3 ]]; then
  echo "FAIL spare-reach-faults: the moved group cannot be planted in '$good', $(cat "$work/plant")"
  exit 1
elif [[ $status -ne 0 ]]; then
  echo "FAIL spare-reach-faults: cannot plant the faults in '$good'"
  sed 's/^/     /' "$work/plant"
  exit 2
fi
cat "$work/plant"

run "$work/moved.def"
expect "the layout with the moved group fails" \
  "$([[ $status -eq 1 ]] && grep -q '^FAIL spare-reach: .* beyond 25 um' "$work/out" && echo yes)"

run "$work/bare.def"
expect "a layout without spare cells fails" \
  "$([[ $status -eq 2 ]] && grep -q '^FAIL spare-reach: .* no spare groups' "$work/out" && echo yes)"

run "$work/missing.def"
expect "a missing layout fails" "$([[ $status -eq 2 ]] && grep -q '^FAIL spare-reach' "$work/out" && echo yes)"

if [[ $failed -ne 0 ]]; then
  echo "FAIL spare-reach-faults: $failed of $((passed + failed)) cases wrong"
  exit 1
fi
echo "PASS spare-reach-faults: all $passed cases as expected"
