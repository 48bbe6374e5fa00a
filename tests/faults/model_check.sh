#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${FLOW_VIEWS:-build/flow/views}
results=${FLOW_RESULTS:-build/flow/results/asap7/aod/base}
work=${FAULT_WORK:-build/checks/views/faults/model}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

for file in aod_ss.lib aod_ff.lib aod_ss.spef aod.v aod_model.sdc aod.lef; do
  [[ -f $views/$file ]] || { echo "FAIL model-check-faults: no $views/$file, build the views first"; exit 2; }
done

# $1 model checked at SS, $2 name
run() {
  python3 scripts/model_check.py timing --model "SS=$1" --spef "SS=$views/aod_ss.spef" --netlist "$views/aod.v" \
    --sdc "$views/aod_model.sdc" --work "$work/$2" > "$work/$2.out" 2>&1
  echo $? > "$work/$2.status"
}

abstract() {
  python3 scripts/model_check.py abstract --lef "$1" --def "$results/6_final.def" > "$work/$2.out" 2>&1
  echo $? > "$work/$2.status"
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

# The router of this flow leaves the clock port's driving cell out of the
# model, so the 25 ps that it added to every arc elsewhere is planted here.
python3 tests/faults/model_faults.py shift "$views/aod_ss.lib" "$work/shifted.lib" --ps 25
python3 tests/faults/model_faults.py drop-arcs "$views/aod_ss.lib" "$work/dropped.lib" --pin fft_valid
python3 tests/faults/model_faults.py garble "$views/aod_ss.lib" "$work/garbled.lib"
run "$work/shifted.lib" shifted &
run "$work/dropped.lib" dropped &
run "$views/aod_ff.lib" corner &
run "$work/garbled.lib" garbled
run "$work/missing.lib" missing
wait

expect "every arc 25 ps later fails" "$(seen shifted 1 'FAIL model SS: .* outside')" shifted
expect "a pin without its arcs fails" "$(seen dropped 1 'fft_valid setup: no model arc')" dropped
expect "the FF model in place of the SS one fails" "$(seen corner 1 'FAIL model SS: .* outside')" corner
expect "a line that is no Liberty fails" "$(seen garbled 2 'cannot parse')" garbled
expect "a missing model fails" "$(seen missing 2 'cannot read')" missing

python3 tests/faults/model_faults.py move-pin "$views/aod.lef" "$work/moved.lef" --pin fft_valid
python3 tests/faults/model_faults.py block-track "$views/aod.lef" "$work/blocked.lef"
python3 tests/faults/model_faults.py resize "$views/aod.lef" "$work/resized.lef"
abstract "$views/aod.lef" lef_good
abstract "$work/moved.lef" moved
abstract "$work/blocked.lef" blocked
abstract "$work/resized.lef" resized
abstract "$work/missing.lef" lef_missing

expect "the built abstract passes" "$(seen lef_good 0 'PASS abstract')" lef_good
expect "a pin moved by one track fails" "$(seen moved 1 'pin fft_valid')" moved
expect "an obstruction on a reserved M6 track fails" "$(seen blocked 1 'obstruction M6')" blocked
expect "an abstract wider than the die fails" "$(seen resized 1 'abstract size')" resized
expect "a missing abstract fails" "$(seen lef_missing 2 'FAIL abstract')" lef_missing

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
