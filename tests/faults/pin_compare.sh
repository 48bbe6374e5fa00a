#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

lef=${1:-views_metal/aod.lef}
def=${2:-build/flow/results/asap7/aod/metal/6_final.def}
table=${PIN_TABLE:-fast/pins.txt}
work=${FAULT_WORK:-build/fast_pins/faults/compare}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

for file in "$lef" "$def" "$table"; do
  [[ -f $file ]] || { echo "FAIL pin-compare-faults: no $file"; exit 2; }
done

# $1 name, then the arguments of pin_compare.py
run() {
  local name=$1
  shift
  python3 scripts/pin_compare.py "$@" > "$work/$name.out" 2>&1
  echo $? > "$work/$name.status"
}

expect() {
  if [[ $2 == yes ]]; then
    echo "ok   $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1"
    sed 's/^/     /' "$work/$3.out" | head -8
    failed=$((failed + 1))
  fi
}

seen() { [[ $(cat "$work/$1.status") == "$2" ]] && grep -q -- "$3" "$work/$1.out" && echo yes; }

# PLANTED COPIES
cp "$lef" "$work/same.lef"

# One M4 track is 0.048 um.
awk '$1 == "PIN" { pin = $2 } pin == "bus_i_data[0]" && $1 == "RECT" { $3 += 0.048; $5 += 0.048; $0 = "        " $0 } 1' \
  "$lef" > "$work/moved.lef"

python3 - "$lef" "$work/swapped.lef" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
blocks = {name: re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S).group(0)
          for name in ("fft_bin[0]", "fft_bin[1]")}
text = text.replace(blocks["fft_bin[0]"], "\0").replace(blocks["fft_bin[1]"], blocks["fft_bin[0]"])
open(sys.argv[2], "w").write(text.replace("\0", blocks["fft_bin[1]"]))
EOF

awk '$1 == "PIN" { pin = $2 } pin == "clk" && $1 == "LAYER" { sub(/LAYER M[0-9]+/, "LAYER M7") } 1' \
  "$lef" > "$work/layer.lef"

awk '$1 == "PIN" { pin = $2 } pin == "rst_n" && $1 == "USE" { print "    ANTENNAGATEAREA 0.1 ;" } 1' \
  "$lef" > "$work/unparsed.lef"

grep -v '^pin test_mode ' "$table" > "$work/missing.txt"

# RUNS
run same lef "$work/same.lef" "$lef"
run moved lef "$work/moved.lef" "$lef"
run swapped lef "$work/swapped.lef" "$lef"
run layer lef "$work/layer.lef" "$lef"
run unparsed lef "$work/unparsed.lef" "$lef"
run absent lef "$work/absent.lef" "$lef"
run table def "$def" "$table"
run missing def "$def" "$work/missing.txt"
run placed def "$def" "$table" --status FIXED

expect "an unchanged copy of the abstract passes" "$(seen same 0 'PASS pin-compare: 716 pins equal')" same
expect "a pin moved by one track fails" \
  "$(seen moved 1 'pin bus_i_data\[0\]: shapes M4 0 53.28 0.084 53.304 against')" moved
expect "two pins swapped in order fail" \
  "$(seen swapped 1 'pin order differs at pin .*: fft_bin\[1\] against fft_bin\[0\]')" swapped
expect "a pin on another layer fails" "$(seen layer 1 'pin clk: shapes M7 ')" layer
expect "an unparsed pin line fails" "$(seen unparsed 2 'FAIL pin-compare: .*cannot parse .ANTENNAGATEAREA')" unparsed
expect "a missing abstract fails" "$(seen absent 2 'FAIL pin-compare: cannot read .*absent.lef')" absent
expect "the release DEF against its table passes" "$(seen table 0 'PASS pin-compare: 714 pins equal')" table
expect "a table without a pin fails" "$(seen missing 1 'pin test_mode is not in')" missing
expect "release pins that are only placed fail where FIXED is asked" "$(seen placed 1 '714 pins are not FIXED')" placed

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
