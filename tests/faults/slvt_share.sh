#!/usr/bin/env bash
set -uo pipefail

netlist=$(realpath -m "${1:-build/flow/results/asap7/aod/base/3_place.v}")
cd "$(dirname "$0")/../.."
work=${FAULT_WORK:-build/checks/faults/slvt_share}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if [[ ! -r $netlist ]]; then
  echo "no netlist '$netlist'" >&2
  exit 2
fi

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

run() {
  python3 scripts/slvt_share.py "$1" > "$work/out" 2>&1
  status=$?
}

run "$netlist"
expect "the netlist passes" "$([[ $status -eq 0 ]] && grep -q '^PASS slvt-share' "$work/out" && echo yes)"

# Every other LVT cell renamed to its SLVT twin, which puts the share above
# half of the logic
awk '/_ASAP7_75t_L / && ++n % 2 { sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") } { print }' "$netlist" > "$work/renamed.v"
run "$work/renamed.v"
expect "LVT cells renamed to SLVT fail" "$([[ $status -eq 1 ]] && grep -q '^FAIL slvt-share: .* limit 28%' "$work/out" && echo yes)"

head -c 100000 "$netlist" > "$work/truncated.v"
run "$work/truncated.v"
expect "a truncated netlist fails" "$([[ $status -eq 1 ]] && grep -q '^FAIL slvt-share' "$work/out" && echo yes)"

run "$work/missing.v"
expect "a missing netlist fails" "$([[ $status -eq 1 ]] && grep -q '^FAIL slvt-share: cannot read' "$work/out" && echo yes)"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
