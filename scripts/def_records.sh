#!/usr/bin/env bash
# Usage: def_records.sh RECORDS RESULTS LEVEL...
set -uo pipefail
records=$1
results=$2
shift 2
status=0
for level in "$@"; do
  line=$(awk -v level="$level" '$1 !~ /^#/ && $2 == level' "$records")
  if [ "$(wc -l <<< "$line")" -ne 1 ] || [ -z "$line" ]; then
    echo "FAIL def-records: $records has no single line for $level"
    status=1
    continue
  fi
  read -r record _ expected <<< "$line"
  def=$results/$level/6_final.def
  if [ ! -s "$def" ]; then
    echo "FAIL def-records: no $def"
    status=1
    continue
  fi
  actual=$(sha256sum "$def" | cut -d' ' -f1)
  if [ "$actual" = "$expected" ]; then
    echo "PASS def-records: $level final DEF equals $record (${actual:0:12}...)"
  else
    echo "FAIL def-records: $level final DEF ${actual:0:12}... differs from $record (${expected:0:12}...)"
    status=1
  fi
done
exit $status
