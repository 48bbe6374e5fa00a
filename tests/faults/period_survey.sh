#!/usr/bin/env bash
# The slack survey must stop with its message where an input is missing or
# wrong. Settings come from make fast-survey-faults (fast/survey.mk).
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${FAULT_WORK:-build/fast/survey/faults}
tool=${PNR_EXE:?PNR_EXE names the router}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

run() {
  env "$@" SURVEY_OUT="$work/out" "$tool" -no_init -exit scripts/period_survey.tcl > "$work/log" 2>&1
  status=$?
}

expect() {
  if [[ $2 == yes ]]; then
    echo "ok   $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1 (exit $status)"
    grep -E '^(FAIL|PASS|Error)' "$work/log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

run SURVEY_SPEF="$work/missing.spef"
expect "a missing SPEF fails" \
  "$([[ $status -ne 0 ]] && grep -q "^FAIL period-survey: cannot read SURVEY_SPEF '$work/missing.spef'" "$work/log" && echo yes)"

run SURVEY_ODB="$work/missing.odb"
expect "a missing database fails" \
  "$([[ $status -ne 0 ]] && grep -q "^FAIL period-survey: cannot read SURVEY_ODB" "$work/log" && echo yes)"

# The fast SDC with its clk clock renamed: the survey has no clk to time.
sed 's/-name clk /-name core_clk /; s/get_clocks clk\]/get_clocks core_clk]/g; s/at_mean_arrival clk\]/at_mean_arrival core_clk]/; s/-from \[get_clocks clk\]/-from [get_clocks core_clk]/; s/-to \[get_clocks clk\]/-to [get_clocks core_clk]/' \
  "$SURVEY_FAST_SDC" > "$work/no_clk.sdc"
grep -q -- '-name core_clk ' "$work/no_clk.sdc" || { echo "FAIL the faulty SDC was not made"; exit 2; }
run SURVEY_FAST_SDC="$work/no_clk.sdc"
expect "an SDC without the clock clk fails" \
  "$([[ $status -ne 0 ]] && grep -q "^FAIL period-survey: the SDC '$work/no_clk.sdc' defines no clock clk" "$work/log" && echo yes)"

# The 1.12 GHz SDC as the new grade's: nothing to compare.
run SURVEY_FAST_SDC="$SURVEY_SDC"
expect "the same period twice fails" \
  "$([[ $status -ne 0 ]] && grep -q "^FAIL period-survey: both SDCs give clk a period" "$work/log" && echo yes)"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
