#!/usr/bin/env bash
set -uo pipefail

netlist=$(realpath -m "${1:-build/flow/results/asap7/aod/base/6_final.v}")
cd "$(dirname "$0")/../.."
work=${FAULT_WORK:-build/checks/faults/chain_report}
chain=${FAULT_CHAIN:-5}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if [[ ! -r $netlist ]]; then
  echo "FAIL chain-report-faults: cannot read the netlist '$netlist'"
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
  python3 scripts/chain_report.py "$1" "$work/$2.rpt" > "$work/out" 2>&1
  status=$?
}

run "$netlist" good
expect "the netlist passes" \
  "$([[ $status -eq 0 ]] && grep -q '^PASS chain-report: .* tied spare flops left out' "$work/out" && echo yes)"
[[ $status -eq 0 ]] || exit 2
flops=$(sed -n 's/^PASS chain-report: [0-9]* chains, \([0-9]*\) flops,.*/\1/p' "$work/out")
tied=$(sed -n 's/^PASS chain-report: .* flops, \([0-9]*\) tied spare flops left out/\1/p' "$work/out")

# FAULTY NETLISTS
# One spare group appended in the release convention, then copies of the
# netlist with a spare flop untied, the hundredth flop of a chain cut off to
# an undriven net or to the tie, and that flop renamed as a spare.
python3 - "$netlist" "$work/good.rpt" "$work" "$chain" <<'EOF'
import re
import sys

netlist, report, work, chain = sys.argv[1:]
lines = open(report).read().split("\n")
start = next(i for i, line in enumerate(lines) if line.startswith(f"chain {chain} "))
flop = lines[start + 100].strip().replace("\\", "")

text = open(netlist).read()
end = text.rindex("endmodule")


def statement(text, name):
    match = re.search(r"(\\" + re.escape(name) + r" |\b" + re.escape(name) + r"\b)\s*\(", text)
    if not match:
        sys.exit(f"no instance {name}")
    return match.start(), text.index(";", match.start())


def with_pin(text, name, pin, net):
    first, last = statement(text, name)
    body, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", text[first:last])
    if count != 1:
        sys.exit(f"no pin {pin} on {name}")
    return text[:first] + body + text[last:]


wires = """ wire spare_g98_low;
 wire spare_g98_free;
 wire chain_cut;
"""
group = """ TIELOx1_ASAP7_75t_L spare_g98_tie (.L(spare_g98_low));
 INVx1_ASAP7_75t_L spare_g98_inv0 (.A(spare_g98_low));
 SDFHx1_ASAP7_75t_L spare_g98_flop0 (.CLK(spare_g98_low),
    .D(spare_g98_low),
    .SE(spare_g98_low),
    .SI(spare_g98_low));
 SDFHx1_ASAP7_75t_L spare_g98_flop1 (.CLK(spare_g98_low),
    .D(spare_g98_low),
    .SE(spare_g98_low),
    .SI(spare_g98_low));
"""
declared = text.index("\n wire ") + 1
spare = text[:declared] + wires + text[declared:end] + group + text[end:]
open(f"{work}/spare.v", "w").write(spare)
open(f"{work}/untied.v", "w").write(with_pin(spare, "spare_g98_flop1", "SI", "spare_g98_free"))
open(f"{work}/cut.v", "w").write(with_pin(spare, flop, "SI", "chain_cut"))
open(f"{work}/tied.v", "w").write(with_pin(spare, flop, "SI", "spare_g98_low"))

first, last = statement(text, flop)
renamed = re.sub(r"^(\\\S+ |\S+)", "spare_g97_flop0", text[first:last])
open(f"{work}/renamed.v", "w").write(text[:first] + renamed + text[last:])
EOF
[[ $? -eq 0 ]] || exit 2

run "$work/spare.v" spare
expect "two tied spare flops are left out" \
  "$([[ $status -eq 0 ]] && grep -q "^PASS chain-report: 16 chains, $flops flops, $((tied + 2)) tied spare flops left out" "$work/out" \
     && [[ $(grep -c '^left out spare_g98_flop[01]: tied spare flops, on no chain while unused' "$work/out") -eq 2 ]] \
     && echo yes)"

run "$work/untied.v" untied
expect "a spare flop with its scan input untied fails" \
  "$([[ $status -eq 1 ]] && grep -q '^FAIL chain-report: 1 scan flop on no chain: spare_g98_flop1$' "$work/out" && echo yes)"

run "$work/cut.v" cut
expect "a flop of chain $chain cut off to an undriven net fails" \
  "$([[ $status -eq 1 ]] && grep -q "^FAIL chain-report: chain $chain does not reach scan_out\[$chain\]" "$work/out" \
     && grep -q '^FAIL chain-report: [0-9]* scan flops on no chain' "$work/out" && [[ ! -e $work/cut.rpt ]] && echo yes)"

run "$work/tied.v" tied
expect "a flop of chain $chain cut off to the tie fails" \
  "$([[ $status -eq 1 ]] && grep -q "^FAIL chain-report: chain $chain does not reach scan_out\[$chain\]" "$work/out" \
     && grep -q '^FAIL chain-report: [0-9]* scan flops on no chain' "$work/out" && echo yes)"

# A flop on a chain is a chain flop whatever its name: only a tied spare is
# left out.
run "$work/renamed.v" renamed
expect "a chain flop named as a spare stays on chain $chain" \
  "$([[ $status -eq 0 ]] && grep -q "^PASS chain-report: 16 chains, $flops flops, $tied tied spare flops left out" "$work/out" \
     && awk -v chain="$chain" '/^chain/ { on = $2 == chain } on && $1 == "spare_g97_flop0" { found = 1 } END { exit !found }' \
       "$work/renamed.rpt" && echo yes)"

run "$work/missing.v" missing
expect "a missing netlist cannot run" "$([[ $status -eq 2 ]] && grep -q '^FAIL chain-report: .*cannot read' "$work/out" && echo yes)"

if [[ $failed -ne 0 ]]; then
  echo "FAIL chain-report-faults: $failed of $((passed + failed)) cases wrong"
  exit 1
fi
echo "PASS chain-report-faults: all $passed cases as expected"
