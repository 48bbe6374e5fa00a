#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

good=${IR_LAYOUT:-build/flow/results/asap7/aod/base/6_final.def}
work=${FAULT_WORK:-build/checks/faults/ir_feed}
tool=${LAYOUT_TOOL:-openroad}
threads=${IR_THREADS:-4}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if [[ ! -r $good ]]; then
  echo "ir-feed faults: cannot read the layout '$good'" >&2
  exit 2
fi

# The power table gives every cell the same power and each SRAM 3 mW, so that
# the good case needs no sign-off run.
python3 tests/faults/ir_faults.py table "$good" "$work/power.tsv" || exit 2

run() {
  env "$@" timeout 1800 "$tool" -threads "$threads" -no_init -no_splash -exit scripts/ir_feed.tcl \
    > "$work/log" 2>&1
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

fails_with() {
  [[ $status -eq $1 ]] && grep -q "^FAIL ir-feed TT.*$2" "$work/out" && echo yes
}

base=(LAYOUT="$good" INSTANCE_POWER="$work/power.tsv" IR_WORK="$work/run")

# GOOD LAYOUT
run "${base[@]}"
expect "the final layout passes on both rails, fed at 20 M9 pin shapes each" \
  "$([[ $status -eq 0 ]] && [[ $(grep -c '^PASS ir-feed TT V[DS][DS]: .*fed at 20 M9 pin shapes' "$work/out") -eq 2 ]] && echo yes)"

run "${base[@]}" IR_LIMIT_PCT=0.01
expect "a drop over the limit fails" "$(fails_with 1 'V[DS][DS]: worst drop .* limit 0.01%')"

# FEED
python3 tests/faults/ir_faults.py no-pins "$good" "$work/no_pins.def" VSS > "$work/out" 2>&1 \
  && run "${base[@]}" LAYOUT="$work/no_pins.def"
expect "a rail without M9 pins fails" "$(fails_with 2 'VSS has no block pin on M9')"

# 5.4 um puts each VSS pin shape between a VSS and a VDD strap.
python3 tests/faults/ir_faults.py pins-off "$good" "$work/pins_off.def" VSS 5400 > "$work/out" 2>&1 \
  && run "${base[@]}" LAYOUT="$work/pins_off.def"
expect "pin shapes off the straps fail" "$(fails_with 2 'VSS: the source at .* lies on no M9 wire')"

printf '100.0, 77.76, 1.6, 0.0\n' > "$work/off.vsrc"
run "${base[@]}" FEED_VSS="$work/off.vsrc"
expect "a feed file pointing at no M9 shape fails" "$(fails_with 2 'VSS: the source at (100.*) of .* lies on no M9 wire')"

printf '4.16, 77.76, 1.6\n' > "$work/short.vsrc"
run "${base[@]}" FEED_VSS="$work/short.vsrc"
expect "a feed line without its voltage fails" "$(fails_with 2 'line 1 is no source')"

# POWER TABLE
head -1000 "$work/power.tsv" > "$work/short.tsv"
run "${base[@]}" INSTANCE_POWER="$work/short.tsv"
expect "a table that leaves instances out fails" "$(fails_with 2 'gives 999 instances')"

sed '2s/\t[^\t]*$/\tmany/' "$work/power.tsv" > "$work/garbled.tsv"
run "${base[@]}" INSTANCE_POWER="$work/garbled.tsv"
expect "an unparsed table line fails" "$(fails_with 2 'line 2 is not an instance.s power')"

sed '2s/^[^\t]*/no_such_cell/' "$work/power.tsv" > "$work/unknown.tsv"
run "${base[@]}" INSTANCE_POWER="$work/unknown.tsv"
expect "an instance that the layout lacks fails" "$(fails_with 2 "names 'no_such_cell'")"

# INPUTS
run "${base[@]}" RC_SCRIPT="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/setRC.tcl"
expect "the kit's own resistances, without M8 and M9, fail" "$(fails_with 2 'no resistance for the supply layers M8, M9')"

run "${base[@]}" LAYOUT="$work/missing.def"
expect "a missing layout fails" "$(fails_with 2 'cannot read the layout')"

run "${base[@]}" INSTANCE_POWER="$work/missing.tsv"
expect "a missing power table fails" "$(fails_with 2 'cannot read the instance power')"

grep -v ir_drop_pct signoff/aod.limits.toml > "$work/limits.toml"
run "${base[@]}" LIMITS="$work/limits.toml"
expect "limits without the drop limit fail" "$(fails_with 2 'has no ir_drop_pct')"

# TARGET
make --no-print-directory -f scripts/ir.mk ir-feed IR_TIMEOUT=1 IR_LAYOUT="$good" IR_POWER="$work/power.tsv" \
  IR_DIR="$work/target" LAYOUT_TOOL="$tool" > "$work/out" 2>&1
status=$?
expect "the target fails on a time-out" \
  "$([[ $status -ne 0 ]] && grep -q '^FAIL ir-feed: stopped with status 124' "$work/out" && echo yes)"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
