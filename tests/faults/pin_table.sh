#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

def=${1:-build/flow/results/asap7/aod/metal/6_final.def}
floorplan=${FAST_PINS_FLOORPLAN:-build/flow/results/asap7/aod/base/2_1_floorplan.odb}
work=${FAULT_WORK:-build/fast_pins/faults/table}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

for file in "$def" "$floorplan" fast/pins.txt; do
  [[ -f $file ]] || { echo "FAIL pin-table-faults: no $file"; exit 2; }
done
[[ -x ${PNR_EXE:-} ]] || { echo "FAIL pin-table-faults: PNR_EXE does not name the router"; exit 2; }

# $1 name of a DEF in the work folder
table() {
  python3 scripts/pin_table.py "$work/$1.def" -o "$work/$1.txt" --generator test > "$work/$1.out" 2>&1
  echo $? > "$work/$1.status"
}

# $1 name of a folder holding a copy of the placement script and a table
place() {
  printf 'read_db %s\nsource pins.tcl\nwrite_def pins.def\n' "$(realpath "$floorplan")" \
    > "$work/$1/run.tcl"
  (cd "$work/$1" && timeout 300 "$PNR_EXE" -no_init -exit run.tcl) > "$work/$1.out" 2>&1
  echo $? > "$work/$1.status"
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

# PLANTED DEFS
# The header and the PINS section of the release DEF make a small one.
sed -n '1,/^DIEAREA/p' "$def" > "$work/header.def"
sed -n '/^PINS [0-9]* ;$/,/^END PINS$/p' "$def" > "$work/pins.section"
cat "$work/header.def" "$work/pins.section" > "$work/same.def"
sed '0,/+ USE SIGNAL$/s//+ USE SIGNAL\n      + ANTENNAPINGATEAREA 10/' "$work/same.def" > "$work/unparsed.def"
awk '$1 == "-" { pin = $2 } pin == "clk" && $2 == "LAYER" { print; $0 = "        + LAYER M6 ( -12 -42 ) ( 12 42 )" } 1' \
  "$work/same.def" > "$work/shapes.def"
{ cat "$work/header.def"; printf 'PINS 0 ;\nEND PINS\n'; } > "$work/empty.def"
sed '/^PINS [0-9]* ;$/s/.*/PINS 700 ;/' "$work/same.def" > "$work/count.def"

table same
table unparsed
table shapes
table empty
table count
tail -n +2 "$work/same.txt" | cmp -s - <(tail -n +2 fast/pins.txt)
echo $? > "$work/equal.status"
cp "$work/same.out" "$work/equal.out"

# PLANTED TABLES
names="good unread garbled twice die missing extra direction layer reversed"
for name in $names; do
  mkdir -p "$work/$name"
  cp fast/pins.tcl "$work/$name/"
done
cp fast/pins.txt "$work/good/"
sed 's/^pin clk INPUT M5 106080 /pin clk INPUT M5 10608O /' fast/pins.txt > "$work/garbled/pins.txt"
{ cat fast/pins.txt; grep '^pin clk ' fast/pins.txt; } > "$work/twice/pins.txt"
sed 's/^die .*/die 216000 155250/' fast/pins.txt > "$work/die/pins.txt"
grep -v '^pin rst_n ' fast/pins.txt > "$work/missing/pins.txt"
{ cat fast/pins.txt; echo "pin spare_in INPUT M4 0 1032 84 1056 PLACED"; } > "$work/extra/pins.txt"
sed 's/^pin clk INPUT /pin clk OUTPUT /' fast/pins.txt > "$work/direction/pins.txt"
sed 's/^pin clk INPUT M5 /pin clk INPUT M99 /' fast/pins.txt > "$work/layer/pins.txt"
sed 's/^pin clk INPUT M5 106080 155436 106104 /pin clk INPUT M5 106104 155436 106080 /' fast/pins.txt \
  > "$work/reversed/pins.txt"
for name in $names; do
  place "$name" &
done
wait
# COMMITTED TABLE
# $1 name, then make's variables
check() {
  local name=$1
  shift
  MAKEFLAGS= make --no-print-directory -f fast/pins.mk fast-pins-check FAST_PINS_WORK="$work/$name" "$@" \
    > "$work/$name.out" 2>&1
  echo $? > "$work/$name.status"
}
sed 's/^pin clk INPUT M5 106080 /pin clk INPUT M5 106128 /' fast/pins.txt > "$work/stale.txt"
check current FAST_PINS_DEF="$def"
check stale FAST_PINS_DEF="$def" FAST_PINS_TABLE="$work/stale.txt"
check nodef FAST_PINS_DEF="$work/absent.def"

python3 scripts/pin_compare.py def "$work/good/pins.def" fast/pins.txt --status FIXED > "$work/placed.out" 2>&1
echo $? > "$work/placed.status"

expect "the committed table follows from the release DEF" "$(seen current 0 'PASS fast-pins-check')" current
expect "a stale committed table fails" "$(seen stale 2 'FAIL fast-pins-check: .*differs')" stale
expect "a missing release DEF fails" "$(seen nodef 2 'FAIL fast-pins-check: no .*absent.def')" nodef
expect "the release DEF's pins pass" "$(seen same 0 'pin-table: 714 signal pins')" same
expect "they give the committed table" "$(seen equal 0 'pin-table')" equal
expect "an unparsed pin line fails" "$(seen unparsed 2 "cannot parse '+ ANTENNAPINGATEAREA'")" unparsed
expect "a pin with two shapes fails" "$(seen shapes 2 'pin clk has 1 ports and 2 shapes')" shapes
expect "an empty PINS section fails" "$(seen empty 2 'the PINS section is empty')" empty
expect "a wrong pin count fails" "$(seen count 2 'PINS 700 declared, 716 found')" count
expect "the table places every pin of the floorplan" "$(seen good 0 'FLW-1109')" good
expect "the placed pins equal the table and are FIXED" "$(seen placed 0 'PASS pin-compare: 714 pins equal')" placed
expect "a missing table fails" "$(seen unread 1 'FLW-1101')" unread
expect "an unparsed table line fails" "$(seen garbled 1 'FLW-1102')" garbled
expect "a pin named twice in the table fails" "$(seen twice 1 'FLW-1110.*clk')" twice
expect "a table for another die fails" "$(seen die 1 'FLW-1103')" die
expect "a block pin missing from the table fails" "$(seen missing 1 'FLW-1104.*rst_n')" missing
expect "a table pin that the block lacks fails" "$(seen extra 1 'FLW-1105.*spare_in')" extra
expect "a pin of the other direction fails" "$(seen direction 1 'FLW-1106.*clk')" direction
expect "a layer that the kit lacks fails" "$(seen layer 1 'FLW-1107.*M99')" layer
expect "a shape that does not come out as written fails" "$(seen reversed 1 'FLW-1108.*clk')" reversed

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
