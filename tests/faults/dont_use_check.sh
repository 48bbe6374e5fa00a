#!/usr/bin/env bash
set -uo pipefail

list=$(realpath -m "${1:-fast_b/dont_use.txt}")
cd "$(dirname "$0")/../.."
work=${FAULT_WORK:-build/checks_fast_b/dont_use_check/faults}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if [[ ! -r $list ]]; then
  echo "FAIL dont-use-check-faults: cannot read the list '$list'"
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
  python3 scripts/dont_use_check.py "$1" --flow-home "$flow_home" > "$work/out" 2>&1
  status=$?
}

run "$list"
expect "the committed list passes" \
  "$([[ $status -eq 0 ]] && grep -q '^PASS dont-use-check: .* 12 freed: HB2xp67 (L, R, SL, SRAM), HB3xp67 (L, R, SL, SRAM), HB4xp67 (L, R, SL, SRAM)$' "$work/out" && echo yes)"
[[ $status -eq 0 ]] || exit 2

# FAULTY LISTS
# Every copy changes one pattern of the committed list, and the change must
# be there, or the case would test nothing.
tr -s ' \n' '\n' < "$list" | grep -v '^$' > "$work/patterns"
for pattern in 'HB1xp*_ASAP7*' 'SDF*'; do
  if ! grep -qxF "$pattern" "$work/patterns"; then
    echo "FAIL dont-use-check-faults: the list has no pattern $pattern to take out"
    exit 2
  fi
done
grep -vxF 'HB1xp*_ASAP7*' "$work/patterns" | paste -sd ' ' > "$work/hb1_free.txt"
{ cat "$work/patterns"; echo 'HB3xp*_ASAP7*'; } | paste -sd ' ' > "$work/hb3_barred.txt"
grep -vxF 'SDF*' "$work/patterns" | paste -sd ' ' > "$work/sdf_free.txt"

run "$work/hb1_free.txt"
expect "a list that also frees HB1xp67 fails" \
  "$([[ $status -eq 1 ]] && grep -q '^FAIL dont-use-check: .*hb1_free.txt frees HB1xp67 (L, R, SL, SRAM), which the platform bars$' "$work/out" && echo yes)"

run "$work/hb3_barred.txt"
expect "a list that still bars HB3xp67 fails" \
  "$([[ $status -eq 1 ]] && grep -q '^FAIL dont-use-check: .*hb3_barred.txt bars HB3xp67 (L, R, SL, SRAM), which are to be free$' "$work/out" && echo yes)"

run "$work/sdf_free.txt"
expect "a list without SDF* fails" \
  "$([[ $status -eq 1 ]] && grep -q '^FAIL dont-use-check: .*sdf_free.txt frees .*SDFHx1 (.*which the platform bars$' "$work/out" && echo yes)"

run "$work/missing.txt"
expect "a missing list cannot run" \
  "$([[ $status -eq 2 ]] && grep -q '^FAIL dont-use-check: cannot read the list' "$work/out" && echo yes)"

mkdir -p "$work/flow/platforms/asap7"
python3 scripts/dont_use_check.py "$list" --flow-home "$work/flow" > "$work/out" 2>&1
status=$?
expect "a platform without config.mk cannot run" \
  "$([[ $status -eq 2 ]] && grep -q '^FAIL dont-use-check: cannot read the platform config' "$work/out" && echo yes)"

if [[ $failed -ne 0 ]]; then
  echo "FAIL dont-use-check-faults: $failed of $((passed + failed)) cases wrong"
  exit 1
fi
echo "PASS dont-use-check-faults: all $passed cases as expected"
