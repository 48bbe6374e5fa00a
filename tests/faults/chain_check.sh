#!/usr/bin/env bash
set -uo pipefail

netlist=$(realpath -m "${1:-build/flow/results/asap7/aod/fast_b/6_final.v}")
reference=$(realpath -m "${2:-fast_b/chain_lengths.txt}")
cd "$(dirname "$0")/../.."
work=${FAULT_WORK:-build/checks_fast_b/chain_check/faults}
chain=${FAULT_CHAIN:-5}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

for input in "$netlist" "$reference"; do
  if [[ ! -r $input ]]; then
    echo "FAIL chain-check-faults: cannot read '$input'"
    exit 2
  fi
done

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
  python3 scripts/chain_check.py "$1" "${2:-$reference}" > "$work/out" 2>&1
  status=$?
}

# Every rule but the planted one must still pass.
passes() {
  for rule in "$@"; do
    case $rule in
      ports) grep -q '^PASS chain-check: 16 chains from scan_in\[i\] to scan_out\[i\]' "$work/out" || return 1 ;;
      lengths) grep -q '^PASS chain-check: 16 chain lengths as in' "$work/out" || return 1 ;;
      domains) grep -q '^PASS chain-check: every chain on one clock' "$work/out" || return 1 ;;
      ends) grep -q '^PASS chain-check: none of the 16 chains ends on a first synchronizer stage' "$work/out" || return 1 ;;
    esac
  done
}

run "$netlist"
expect "the netlist passes" "$([[ $status -eq 0 ]] && passes ports lengths domains ends && echo yes)"
[[ $status -eq 0 ]] || exit 2

# FAULTY NETLISTS
# Two flops trade places when their SI nets are swapped and so are the nets
# of the pins that follow them on the chain. The copies are the last flop of
# a chain swapped with a first synchronizer stage of the same chain, the
# middle flop of a clk chain (FAULT_CHAIN) swapped with one of the bus_clk
# chain, and that middle flop taken out with the chain closed around it.
python3 - "$netlist" "$reference" "$work" "$chain" <<'EOF' > "$work/planted"
import re
import sys

sys.path.insert(0, "scripts")
from chain_check import FIRST_STAGE, walk
from chain_report import BUFFER, LATCH, SCAN_FLOP, Netlist, database_name, following

netlist_path, reference, work, chain = sys.argv[1:]
chain = int(chain)
netlist = Netlist(netlist_path)
text = open(netlist_path).read()
owner = {}
chains = []
for index in range(16):
    flops, problem = walk(netlist, index, "scan_in", "scan_out", owner)
    if problem:
        sys.exit(problem)
    chains.append(flops)
domains = {int(line.split()[1]): line.split()[2] for line in open(reference) if line.startswith("chain ")}
bus_chain = next(index for index, clock in domains.items() if clock == "bus_clk")


def statement(copy, name):
    match = re.search(r"(\\" + re.escape(name) + r" |\b" + re.escape(name) + r"\b)\s*\(", copy)
    if not match:
        sys.exit(f"no instance {name}")
    return match.start(), copy.index(";", match.start()) + 1


def pin_net(name, pin):
    first, last = statement(text, name)
    found = re.findall(r"\." + pin + r"\(([^)]*)\)", text[first:last])
    if len(found) != 1:
        sys.exit(f"no pin {pin} on {name}")
    return found[0]


def with_pin(copy, name, pin, net):
    first, last = statement(copy, name)
    body = re.sub(r"\." + pin + r"\([^)]*\)", lambda found: f".{pin}({net})", copy[first:last])
    return copy[:first] + body + copy[last:]


# The pin on the flop's QN net that carries the chain on
def onward(flop):
    found = []
    for instance, pin in netlist.loads[netlist.net(flop, "QN")]:
        master = netlist.masters[instance]
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append((instance, pin))
        elif (BUFFER.match(master) and pin == "A") or (LATCH.match(master) and pin == "D"):
            output = netlist.net(instance, "Y" if pin == "A" else "Q")
            if output is not None and following(netlist, output, "scan_out"):
                found.append((instance, pin))
    if len(found) != 1:
        sys.exit(f"the chain after {flop} goes on at {len(found)} pins")
    return found[0]


def swapped(one, other):
    one_next, other_next = onward(one), onward(other)
    nets = [pin_net(one, "SI"), pin_net(other, "SI"), pin_net(*one_next), pin_net(*other_next)]
    copy = with_pin(text, one, "SI", nets[1])
    copy = with_pin(copy, other, "SI", nets[0])
    copy = with_pin(copy, *one_next, nets[3])
    return with_pin(copy, *other_next, nets[2])


# A stage two or more places before the end, so the swap stays a swap
first_stage = re.compile(FIRST_STAGE)
meta_chain, position = next((index, position) for index, flops in enumerate(chains)
                            for position, flop in enumerate(flops[1:-2], 1) if first_stage.search(flop))
meta = chains[meta_chain][position]
open(f"{work}/meta.v", "w").write(swapped(meta, chains[meta_chain][-1]))
print(f"meta_chain={meta_chain}")
print(f"meta_flop='{database_name(meta)}'")

middle = len(chains[chain]) // 2
foreign = chains[bus_chain][len(chains[bus_chain]) // 2]
open(f"{work}/domain.v", "w").write(swapped(chains[chain][middle], foreign))
print(f"bus_chain={bus_chain}")

removed = chains[chain][middle]
after = onward(removed)
short = with_pin(text, *after, pin_net(removed, "SI"))
first, last = statement(short, removed)
first = short.rindex("\n", 0, first) + 1
open(f"{work}/short.v", "w").write(short[:first] + short[last:])
print(f"short_length={len(chains[chain]) - 1}")
print(f"full_length={len(chains[chain])}")

end = text.rindex("endmodule")
open(f"{work}/garbled.v", "w").write(text[:end] + " BUFx2_ASAP7_75t_R broken (.A(n1), .Y(n2);\n" + text[end:])
EOF
[[ $? -eq 0 ]] || { cat "$work/planted"; exit 2; }
source "$work/planted"

run "$work/meta.v"
expect "chain $meta_chain ending on the first stage $meta_flop fails" \
  "$([[ $status -eq 1 ]] && grep -qF "FAIL chain-check: chain $meta_chain ends on the first synchronizer stage $meta_flop" "$work/out" \
     && passes ports lengths domains && echo yes)"

run "$work/domain.v"
expect "a bus_clk flop on chain $chain fails" \
  "$([[ $status -eq 1 ]] && grep -q "^FAIL chain-check: chain $chain mixes clk ([0-9]* flops) with bus_clk (1: " "$work/out" \
     && grep -q "^FAIL chain-check: chain $bus_chain mixes bus_clk ([0-9]* flops) with clk (1: " "$work/out" \
     && passes ports lengths ends && echo yes)"

run "$work/short.v"
expect "chain $chain one flop short fails" \
  "$([[ $status -eq 1 ]] && grep -q "^FAIL chain-check: chain $chain holds $short_length flops, the reference $full_length$" "$work/out" \
     && passes ports domains ends && echo yes)"

run "$work/garbled.v"
expect "a netlist with a line it cannot read cannot run" \
  "$([[ $status -eq 2 ]] && grep -q '^FAIL chain-check: cannot read' "$work/out" && echo yes)"

run "$work/missing.v"
expect "a missing netlist cannot run" \
  "$([[ $status -eq 2 ]] && grep -q '^FAIL chain-check: cannot read the netlist' "$work/out" && echo yes)"

{ cat "$reference"; echo "chain sixteen"; } > "$work/reference.txt"
run "$netlist" "$work/reference.txt"
expect "a reference with a line it cannot read cannot run" \
  "$([[ $status -eq 2 ]] && grep -q '^FAIL chain-check: .*reference.txt line [0-9]* is not a chain line' "$work/out" && echo yes)"

if [[ $failed -ne 0 ]]; then
  echo "FAIL chain-check-faults: $failed of $((passed + failed)) cases wrong"
  exit 1
fi
echo "PASS chain-check-faults: all $passed cases as expected"
