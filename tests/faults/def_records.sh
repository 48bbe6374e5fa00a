#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

records=${1:-runs/final_defs.txt}
results=${2:-build/flow/results/asap7/aod}
work=${FAULT_WORK:-build/checks/faults/def_records}
rm -rf "$work"
mkdir -p "$work/results/base"
passed=0
failed=0

if [[ ! -s $results/base/6_final.def ]]; then
  echo "FAIL def-records-faults: no $results/base/6_final.def"
  exit 2
fi
ln -s "$(realpath "$results/base/6_final.def")" "$work/results/base/6_final.def"

expect() {
  local name=$1 says=$2
  shift 2
  if scripts/def_records.sh "$@" > "$work/out" 2>&1; then
    echo "FAIL $name: def_records.sh passed"
    failed=$((failed + 1))
  elif grep -q "$says" "$work/out"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: def_records.sh failed otherwise"
    sed 's/^/     /' "$work/out"
    failed=$((failed + 1))
  fi
}

# CLEAN COPY
if scripts/def_records.sh "$records" "$work/results" base > "$work/out" 2>&1; then
  echo "ok   clean copy"
  passed=$((passed + 1))
else
  echo "FAIL clean copy: def_records.sh failed"
  sed 's/^/     /' "$work/out"
  failed=$((failed + 1))
fi

# PLANTED FAULTS
sed 's/^\(r08 base \)./\10/' "$records" > "$work/changed.txt"
expect "changed sum" "differs from r08" "$work/changed.txt" "$work/results" base
grep -v ' base ' "$records" > "$work/missing.txt"
expect "level missing from the records" "no single line for base" "$work/missing.txt" "$work/results" base
expect "DEF missing" "no $work/results/eco/6_final.def" "$records" "$work/results" eco

echo "def-records-faults: $passed passed, $failed failed"
[[ $failed -eq 0 ]] && echo "PASS def-records-faults: all $passed cases as expected"
[[ $failed -eq 0 ]]
