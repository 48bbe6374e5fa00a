#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${FAULT_WORK:-build/checks/faults/reset_x}
rm -rf "$work"
mkdir -p "$work"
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

# A mutant copy of one RTL file, with the reset branch of one control
# register holding the register instead of clearing it.
mutant() {
  local name=$1 file=$2 register=$3
  mkdir -p "$work/$name"
  python3 - "rtl/$file" "$work/$name/$file" "$register" <<'EOF'
import re
import sys

source, target, register = sys.argv[1:]
text = open(source).read()
pattern = rf"(if \(rst\) begin\s*(?:\w+ <= [^;]+;\s*)*?){register} <= 1'b0;"
mutated, count = re.subn(pattern, rf"\g<1>{register} <= {register};", text, count=1)
if count != 1:
    sys.exit(f"no reset of {register} in {source}")
open(target, "w").write(mutated)
EOF
}

RESET_WORK=$work/good scripts/reset_x.sh > "$work/out" 2>&1
expect "the RTL passes" "$([[ $? -eq 0 ]] && echo yes)"

for case in "sep aod_sep.sv fft_ready clk" "ref aod_ref.sv res_valid clk" \
            "pt aod_pt.sv bus_o_valid bus_clk" "ring aod_ring.sv rng_o_valid rng_clk"; do
  read -r name file register domain <<< "$case"
  if ! mutant "$name" "$file" "$register" > "$work/out" 2>&1; then
    expect "$register without its reset is made" no
    continue
  fi
  RESET_WORK=$work/$name.run scripts/reset_x.sh "$work/$name" > "$work/out" 2>&1
  status=$?
  expect "$register without its reset fails the $domain item" \
    "$([[ $status -ne 0 ]] && grep -q "^FAIL reset $domain: .*$register" "$work/out" && echo yes)"
done

RESET_SIM= RESET_WORK=$work/none scripts/reset_x.sh > "$work/out" 2>&1
expect "no simulator command fails" "$([[ $? -ne 0 ]] && grep -q '^FAIL ' "$work/out" && echo yes)"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
