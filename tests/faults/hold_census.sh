#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

results=${1:-build/flow/results/asap7/aod/fast}
work=${FAULT_WORK:-build/checks_fast/census/faults}
tool=${CENSUS_TOOL:-}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if [[ -z $tool ]]; then
  echo "FAIL hold-census-faults: CENSUS_TOOL names no router"
  exit 2
fi
for stage in 3_place 4_1_cts 5_1_grt 6_final; do
  if [[ ! -r $results/$stage.odb ]]; then
    echo "FAIL hold-census-faults: cannot read '$results/$stage.odb'"
    exit 2
  fi
done

# One name-list session a stage, then the census on the last database, as
# fast_b/census.mk runs them. Extra settings follow the case name.
census() {
  local case=$1 stages=$2
  shift 2
  out=$work/$case
  mkdir -p "$out"
  status=0
  for stage in $stages; do
    env CENSUS_RESULTS="$results" CENSUS_STAGES="$stages" CENSUS_STAGE="$stage" CENSUS_DIR="$out" "$@" \
      "$tool" -no_init -no_splash -exit scripts/hold_census.tcl > "$out/$stage.log" 2>&1
    status=$?
    if [[ $status -ne 0 ]]; then
      grep -E '^(PASS|FAIL) ' "$out/$stage.log" > "$out/verdict"
      return
    fi
  done
  env CENSUS_RESULTS="$results" CENSUS_STAGES="$stages" CENSUS_DIR="$out" "$@" \
    "$tool" -threads 4 -no_init -no_splash -exit scripts/hold_census.tcl > "$out/census.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL) ' "$out/census.log" > "$out/verdict"
}

expect() {
  if [[ $2 == yes ]]; then
    echo "ok   $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1"
    sed 's/^/     /' "$out/verdict"
    failed=$((failed + 1))
  fi
}

verdict() {
  [[ $status -eq $1 ]] && grep -qE "$2" "$out/verdict" && echo yes
}

# GOOD LAYOUT
# Every stage of the release, with one TSV line for each buffer of the final
# database.
census good "3_place 4_1_cts 5_1_grt 6_final" CENSUS_SPEF="$results/6_final.spef"
total=$(sed -n 's/^PASS hold-census: \([0-9]*\) hold buffers.*/\1/p' "$out/verdict")
listed=$(grep -vc '^#' "$out/stages/6_final.txt")
rows=$(($(wc -l < "$out/census.tsv") - 1))
expect "the released layout passes with $total hold buffers" \
  "$([[ $status -eq 0 && -n $total && $total -gt 0 && $total -eq $listed && $total -eq $rows ]] && echo yes)"

# LIMITS
census at_limit "3_place 4_1_cts" CENSUS_LIMIT=7514
expect "a limit of 7514 passes the 7514 buffers of 4_1_cts" "$(verdict 0 '^PASS hold-census: 7514 hold buffers')"

census over_limit "3_place 4_1_cts" CENSUS_LIMIT=7513
expect "a limit of 7513 fails" "$(verdict 1 '^FAIL hold-census: 7514 hold buffers over the limit 7513')"

# STAGE LISTS
census empty ""
expect "an empty stage list cannot run" "$(verdict 2 '^FAIL hold-census: no stage list')"

census reversed "4_1_cts 3_place"
expect "a stage list out of order cannot run" "$(verdict 2 '^FAIL hold-census: .* not in flow order')"

census missing "3_place 4_0_none 4_1_cts"
expect "a missing stage database cannot run" "$(verdict 2 "^FAIL hold-census: cannot read the database '.*4_0_none.odb'")"

mkdir -p "$work/junk"
ln -sf "$(realpath "$results/3_place.odb")" "$work/junk/3_place.odb"
head -c 65536 "$results/4_1_cts.odb" > "$work/junk/4_1_cts.odb"
census junk "3_place 4_1_cts" CENSUS_RESULTS="$work/junk"
expect "a truncated stage database cannot run" "$(verdict 2 "^FAIL hold-census: cannot read the database '.*junk/4_1_cts.odb'")"

out=$work/lost_list
mkdir -p "$out"
env CENSUS_RESULTS="$results" CENSUS_STAGES="3_place 4_1_cts" CENSUS_STAGE=4_1_cts CENSUS_DIR="$out" \
  "$tool" -no_init -no_splash -exit scripts/hold_census.tcl > "$out/4_1_cts.log" 2>&1
env CENSUS_RESULTS="$results" CENSUS_STAGES="3_place 4_1_cts" CENSUS_DIR="$out" \
  "$tool" -no_init -no_splash -exit scripts/hold_census.tcl > "$out/census.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$out/census.log" > "$out/verdict"
expect "a census without the name list of a stage cannot run" "$(verdict 2 '^FAIL hold-census: no name list for the stage 3_place')"

# BUFFERS IN NO STAGE
census unlisted "3_place" CENSUS_ODB="$results/4_1_cts.odb"
expect "4_1_cts timed against 3_place alone fails" "$(verdict 1 '^FAIL hold-census: 7514 hold buffers .* lie in none of the stages 3_place,')"

# PLANTED COPIES OF 4_1_CTS
# One hold buffer renamed, and a copy in which an SRAM input and a scan input
# have swapped the hold buffers that drive them. Each buffer drives its pin
# alone, so the swap must show in the census lines of both.
cat > "$work/plant.tcl" <<EOF
read_db $results/4_1_cts.odb
set block [ord::get_db_block]
proc sole_load { inst } {
  set net [[\$inst findITerm Y] getNet]
  set loads [lmap iterm [\$net getITerms] { expr { [\$iterm isInputSignal] ? \$iterm : [continue] } }]
  if { [llength [\$net getBTerms]] > 0 || [llength \$loads] != 1 } {
    return ""
  }
  return [lindex \$loads 0]
}
set renamed ""
set sram ""
set scan ""
foreach inst [\$block getInsts] {
  if { ![string match hold* [\$inst getName]] } {
    continue
  }
  set renamed [expr { \$renamed eq "" ? \$inst : \$renamed }]
  set load [sole_load \$inst]
  if { \$load eq "" || [string match hold* [[\$load getInst] getName]] } {
    continue
  }
  if { \$sram eq "" && [string match fakeram* [[[\$load getInst] getMaster] getName]] } {
    set sram [list \$inst \$load]
  } elseif { \$scan eq "" && [[\$load getMTerm] getName] eq "SI" } {
    set scan [list \$inst \$load]
  }
}
if { \$renamed eq "" || \$sram eq "" || \$scan eq "" } {
  puts "no hold buffer to plant on"
  exit 3
}
set name [\$renamed getName]
\$renamed rename holdplanted
write_db $work/renamed.odb
\$renamed rename \$name
lassign \$sram sram_buffer sram_pin
lassign \$scan scan_buffer scan_pin
set sram_net [\$sram_pin getNet]
set scan_net [\$scan_pin getNet]
\$sram_pin disconnect
\$scan_pin disconnect
\$sram_pin connect \$scan_net
\$scan_pin connect \$sram_net
write_db $work/swapped.odb
puts "planted [\$sram_buffer getName] [\$scan_buffer getName]"
EOF
"$tool" -no_init -no_splash -exit "$work/plant.tcl" > "$work/plant.log" 2>&1
plant=$?
read -r _ sram_buffer scan_buffer < <(grep '^planted ' "$work/plant.log")
if [[ $plant -ne 0 || -z ${scan_buffer:-} || ! -s $work/renamed.odb || ! -s $work/swapped.odb ]]; then
  echo "FAIL hold-census-faults: cannot plant the faults in '$results/4_1_cts.odb'"
  tail -5 "$work/plant.log" | sed 's/^/     /'
  exit 2
fi
echo "     planted on $sram_buffer (SRAM input) and $scan_buffer (scan SI)"

census renamed "3_place 4_1_cts" CENSUS_ODB="$work/renamed.odb"
expect "a renamed hold buffer fails as lying in no stage" "$(verdict 1 '^FAIL hold-census: 1 hold buffers .* such as holdplanted$')"

census swapped "3_place 4_1_cts" CENSUS_ODB="$work/swapped.odb"
classes=$(awk -F'\t' -v sram="$sram_buffer" -v scan="$scan_buffer" \
  '$1 == sram { a = $4 } $1 == scan { b = $4 } END { print a, b }' "$out/census.tsv" 2> /dev/null)
expect "the swapped loads move $sram_buffer to si and $scan_buffer to sram" \
  "$([[ $status -eq 0 && $classes == 'si sram' ]] && echo yes)"

if [[ $failed -ne 0 ]]; then
  echo "FAIL hold-census-faults: $failed of $((passed + failed)) cases wrong"
  exit 1
fi
echo "PASS hold-census-faults: all $passed cases as expected"
