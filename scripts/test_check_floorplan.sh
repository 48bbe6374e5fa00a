#!/usr/bin/env bash
set -uo pipefail

design=${1:-${CHECK_DESIGN:-}}
[[ -n $design ]] && design=$(realpath -m "$design")
[[ -n ${CHECK_CONFIG:-} ]] && CHECK_CONFIG=$(realpath -m "$CHECK_CONFIG")
cd "$(dirname "$0")/.."
design=${design:-build/flow/results/asap7/aod/base/3_3_place_gp.def}
tool=${OPENROAD_EXE:-openroad}
export CHECK_CONFIG=${CHECK_CONFIG:-flow/config.mk}
macro_master=${FAULT_MACRO:-fakeram*}
moved_pin=${FAULT_PIN:-clk}

if [[ -z $design || ! -r $design ]]; then
  echo "no placed design '$design': give the DEF or ODB of global placement" >&2
  exit 2
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# GOOD INPUT AS DEF
if [[ $design == *.odb ]]; then
  printf 'read_db %s\nwrite_def %s\n' "$design" "$work/good.def" > "$work/to_def.tcl"
  if ! "$tool" -no_init -no_splash -exit "$work/to_def.tcl" > "$work/to_def.log" 2>&1; then
    cat "$work/to_def.log" >&2
    exit 2
  fi
  design=$work/good.def
fi

# FAULTY INPUTS
python3 - "$design" "$work" "$macro_master" "$moved_pin" <<'EOF'
import fnmatch
import re
import sys

source, work, macro_master, moved_pin = sys.argv[1:]
text = open(source).read()
die = [int(v) for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]

turned = None
for match in re.finditer(r'^(\s+- \S+ (\S+) .*?\( -?\d+ -?\d+ \) )(\w+)( ;)', text, re.M):
    if fnmatch.fnmatch(match.group(2), macro_master):
        turned = text[:match.start(3)] + 'S' + text[match.end(3):]
        break
if turned is None:
    sys.exit(f'no component of master {macro_master}')
open(f'{work}/macro_turned.def', 'w').write(turned)

pin = re.search(r'^\s+- ' + re.escape(moved_pin) + r' \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text, re.M | re.S)
if pin is None:
    sys.exit(f'no placed pin {moved_pin}')
mirrored = die[1] + die[3] - int(pin.group(2))
moved = text[:pin.start(2)] + str(mirrored) + text[pin.end(2):]
open(f'{work}/pin_moved.def', 'w').write(moved)

nets = text.index('\nNETS ')
open(f'{work}/unstitched.def', 'w').write(text[:nets] + re.sub(r' \( \S+ SI \)', '', text[nets:]))

open(f'{work}/truncated.def', 'w').write(text[:len(text) // 2])
EOF
[[ $? -eq 0 ]] || exit 2

# CHECKS
passed=0
failed=0

run_check() {
  CHECK_DESIGN=$1 "$tool" -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/out" 2>&1
  echo $?
}

expect() {
  local name=$1 result=$2
  if [[ $result == yes ]]; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    grep -E '^(PASS|FAIL) ' "$work/out" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

status=$(run_check "$design")
grep -E '^(PASS|FAIL) ' "$work/out"
good=$(cat "$work/out")
for check in macro-orientation pin-sides chains; do
  expect "good input passes $check" "$(grep -q "^PASS $check:" <<< "$good" && echo yes)"
done

status=$(run_check "$work/macro_turned.def")
expect "macro turned to S fails macro-orientation" \
  "$([[ $status -ne 0 ]] && grep -q '^FAIL macro-orientation:.*(S)' "$work/out" && echo yes)"

status=$(run_check "$work/pin_moved.def")
expect "$moved_pin moved to the opposite edge fails pin-sides" \
  "$([[ $status -ne 0 ]] && grep -q "^FAIL pin-sides:.*$moved_pin on " "$work/out" && echo yes)"

status=$(run_check "$work/unstitched.def")
expect "open scan inputs fail chains as not stitched" \
  "$([[ $status -ne 0 ]] && grep -q '^FAIL chains: not stitched' "$work/out" && echo yes)"

status=$(run_check "$work/truncated.def")
expect "truncated DEF is unreadable" \
  "$([[ $status -eq 2 ]] && grep -q '^FAIL read:' "$work/out" && echo yes)"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
