#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

good=${1:-build/flow/results/asap7/aod/metal/6_final.def}
plan=${2:-build/flow/results/asap7/aod/metal/metal_plan.txt}
work=${FAULT_WORK:-build/checks/faults/spare_inventory}
tool=${LAYOUT_TOOL:-openroad}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

for file in "$good" "$plan"; do
  if [[ ! -r $file ]]; then
    echo "FAIL spare-inventory-faults: cannot read '$file', build the metal layout first"
    exit 2
  fi
done

run() {
  LAYOUT=$2 PLAN=$3 "$tool" -threads 1 -no_init -no_splash -exit scripts/spare_inventory.tcl > "$work/$1.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL) ' "$work/$1.log" > "$work/out"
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

run good "$good" "$plan"
expect "the metal layout passes with its plan" \
  "$([[ $status -eq 0 ]] && grep -q '^PASS spare-inventory' "$work/out" && echo yes)"

# FAULTY COPIES
python3 tests/faults/spare_inventory_fault.py "$good" "$plan" "$work" > "$work/plant" 2>&1
if [[ $? -ne 0 ]]; then
  echo "FAIL spare-inventory-faults: cannot plant the faults in '$good'"
  sed 's/^/     /' "$work/plant"
  exit 2
fi
cat "$work/plant"

run output_connected "$work/output_connected.def" "$plan"
expect "a free spare whose output drives a net outside the plan fails" \
  "$([[ $status -eq 1 ]] && grep -q '^FAIL spare-inventory: .* drives .* but is not in the plan' "$work/out" && echo yes)"

run plan_short "$good" "$work/plan_short.txt"
expect "a taken spare missing from the plan fails" \
  "$([[ $status -eq 1 ]] && grep -q '^FAIL spare-inventory: .* drives .* but is not in the plan' "$work/out" && echo yes)"

run plan_extra "$good" "$work/plan_extra.txt"
expect "a free spare listed in the plan fails" \
  "$([[ $status -eq 1 ]] && grep -q '^FAIL spare-inventory: .* of the plan is not taken' "$work/out" && echo yes)"

run input_moved "$work/input_moved.def" "$plan"
expect "a spare with an input off its tie net and its output open fails" \
  "$([[ $status -eq 1 ]] && grep -q '^FAIL spare-inventory: .* neither free nor taken: output open' "$work/out" && echo yes)"

run missing_layout "$work/missing.def" "$plan"
expect "a missing layout fails" \
  "$([[ $status -eq 2 ]] && grep -q '^FAIL spare-inventory: cannot read the layout' "$work/out" && echo yes)"

run missing_plan "$good" "$work/missing_plan.txt"
expect "a missing plan fails" \
  "$([[ $status -eq 2 ]] && grep -q '^FAIL spare-inventory: cannot read the plan' "$work/out" && echo yes)"

if [[ $failed -ne 0 ]]; then
  echo "FAIL spare-inventory-faults: $failed of $((passed + failed)) cases wrong"
  exit 1
fi
echo "PASS spare-inventory-faults: all $passed cases as expected"
