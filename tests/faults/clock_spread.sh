#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

probe=${PROBE_WORK:-build/checks/layout_probe}
work=${FAULT_WORK:-build/checks/faults/clock_spread}
tool=${LAYOUT_TOOL:-openroad}
results=$probe/results/asap7/layout_probe/base
good=$results/6_final.def
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

tests/faults/layout_probe.sh || exit 2

# The probe has 17 pass-through registers. Parasitics are estimated from the
# placement, because the faulty copy has nets that the extraction lacks.
run() {
  CORNER=SS LAYOUT=$1 CLOCK_SDC=$results/1_2_yosys.sdc PARASITICS=${2:-placement} PASS_THROUGH_REGISTERS=17 \
    "$tool" -no_init -no_splash -exit scripts/clock_spread.tcl > "$work/log" 2>&1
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

run "$good" "$results/6_final.spef"
expect "the probe with its extracted wires passes" "$([[ $status -eq 0 ]] && [[ $(grep -c '^PASS' "$work/out") -eq 5 ]] && echo yes)"

run "$good"
expect "the probe with estimated wires passes" "$([[ $status -eq 0 ]] && [[ $(grep -c '^PASS' "$work/out") -eq 5 ]] && echo yes)"

python3 tests/faults/def_faults.py late-register "$good" "$work/late.def" > "$work/out" 2>&1 && run "$work/late.def"
expect "a result register behind four more buffers fails result" \
  "$([[ $status -eq 1 ]] && grep -q '^FAIL clock-spread SS result: .*(core_reg_317)' "$work/out" && echo yes)"

run "$results/3_place.def"
expect "the placed probe, with no tree, fails tree" \
  "$([[ $status -eq 1 ]] && grep -q '^FAIL clock-spread SS tree: clocks are not propagated' "$work/out" && echo yes)"

run "$work/missing.def"
expect "a missing layout fails" "$([[ $status -eq 2 ]] && grep -q '^FAIL ' "$work/out" && echo yes)"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
