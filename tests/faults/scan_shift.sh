#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${SCAN_NETLIST:-build/flow/results/asap7/aod/base/3_place.v}
report=${SCAN_REPORT:-build/flow/reports/asap7/aod/base/scan_chains.rpt}
good_work=${SCAN_WORK:-build/checks/scan_shift}
work=${FAULT_WORK:-build/checks/faults/scan_shift}
chain=${FAULT_CHAIN:-5}
mkdir -p "$work"
rm -f "$work"/*.v "$work"/*.rpt
passed=0
failed=0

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
  SCAN_NETLIST=$1 SCAN_REPORT=$2 SCAN_WORK=$3 scripts/scan_shift.sh > "$work/out" 2>&1
  status=$?
}

# The good netlist's build is shared with the report fault, which needs none.
run "$netlist" "$report" "$good_work"
expect "the netlist passes" "$([[ $status -eq 0 ]] && [[ $(grep -c '^PASS chain' "$work/out") -eq 16 ]] && echo yes)"

# FAULTY INPUTS
# A report that gives the chain one flop less, and a netlist in which the
# chain's hundredth flop takes its scan input from the one before the
# ninety-ninth, so that the chain is one flop short and inverts the other way.
python3 - "$netlist" "$report" "$work" "$chain" <<'EOF'
import re
import sys

netlist, report, work, chain = sys.argv[1:]
lines = open(report).read().split("\n")
start = next(i for i, line in enumerate(lines) if line.startswith(f"chain {chain} "))
flops = [line.strip().replace("\\", "") for line in lines[start + 1:start + 101]]
header = re.sub(r"(\d+) flops,", lambda m: f"{int(m.group(1)) - 1} flops,", lines[start], count=1)
open(f"{work}/short.rpt", "w").write("\n".join(lines[:start] + [header] + lines[start + 1:]))

text = open(netlist).read()

def scan_input(name):
    match = re.search(r"\\" + re.escape(name) + r" \s*\(.*?\.SI\(([^)]*)\)", text, re.S)
    if not match:
        sys.exit(f"no scan input of {name}")
    return match

skipped = scan_input(flops[98]).group(1)
target = scan_input(flops[99])
open(f"{work}/broken.v", "w").write(text[:target.start(1)] + skipped + text[target.end(1):])
EOF
[[ $? -eq 0 ]] || exit 2

run "$netlist" "$work/short.rpt" "$good_work"
expect "a report one flop short fails chain $chain" \
  "$([[ $status -ne 0 ]] && grep -q "^FAIL chain $chain " "$work/out" && [[ $(grep -c '^FAIL' "$work/out") -eq 1 ]] && echo yes)"

run "$work/broken.v" "$report" "$work/broken"
expect "a flop cut out of chain $chain fails it" \
  "$([[ $status -ne 0 ]] && grep -q "^FAIL chain $chain " "$work/out" && [[ $(grep -c '^FAIL' "$work/out") -eq 1 ]] && echo yes)"

run "$netlist" "$work/missing.rpt" "$good_work"
expect "a missing report fails" "$([[ $status -ne 0 ]] && grep -q '^FAIL chain report' "$work/out" && echo yes)"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
