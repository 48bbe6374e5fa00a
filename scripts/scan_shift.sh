#!/usr/bin/env bash
set -uo pipefail

netlist=${SCAN_NETLIST:+$(realpath -m "$SCAN_NETLIST")}
report=${SCAN_REPORT:+$(realpath -m "$SCAN_REPORT")}
work=${SCAN_WORK:+$(realpath -m "$SCAN_WORK")}
cd "$(dirname "$0")/.."
netlist=${netlist:-build/flow/results/asap7/aod/base/3_place.v}
report=${report:-build/flow/reports/asap7/aod/base/scan_chains.rpt}
work=${work:-build/checks/scan_shift}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
domains=(clk 14 bus_clk 1 rng_clk 1)

fail() {
  echo "FAIL $1"
  exit 1
}

[[ -r $netlist ]] || fail "netlist: cannot read '$netlist'"
[[ -r $report ]] || fail "chain report: cannot read '$report'"
mkdir -p "$work"

# CHAIN LENGTHS
expected=()
for ((i = 0; i < ${#domains[@]}; i += 2)); do
  for ((n = 0; n < ${domains[i + 1]}; n++)); do
    expected+=("${domains[i]}")
  done
done
lengths=()
while IFS= read -r line; do
  [[ $line == "  "* || -z $line ]] && continue
  [[ $line =~ ^chain\ ([0-9]+)\ ([a-z_]+)\ ([0-9]+)\ flops, ]] || fail "chain report: cannot read '$line'"
  index=${BASH_REMATCH[1]}
  [[ ${BASH_REMATCH[2]} == "${expected[index]:-}" ]] \
    || fail "chain report: chain $index is on ${BASH_REMATCH[2]}, not ${expected[index]:-no domain}"
  lengths[index]=${BASH_REMATCH[3]}
done < "$report"
for ((c = 0; c < ${#expected[@]}; c++)); do
  [[ -n ${lengths[c]:-} ]] || fail "chain report: no chain $c"
done

# CELL MODELS
# Models come from the slow-corner Liberty of the two flavours in use. The
# clock gates are the testbench's own model, and the SRAMs are not on a chain.
libs=$(ls "$lib_dir"/asap7sc7p5t_{INVBUF,AO,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_*.lib* 2>/dev/null)
[[ $(wc -w <<< "$libs") -eq 10 ]] || fail "cell models: expected 10 Liberty files in $lib_dir"
reads=$(printf 'read_liberty -ignore_miss_func %s; ' $libs)
yosys -q -p "$reads write_verilog -noattr $work/liberty_cells.v" > "$work/models.log" 2>&1 \
  || fail "cell models: Liberty not read, see $work/models.log"
python3 scripts/cell_models.py "$work/liberty_cells.v" tb/models/ICGx1_ASAP7_75t_L.v "$netlist" \
  "$work/cells.v" --own fakeram_256x64 fakeram_256x128 >> "$work/models.log" 2>&1 \
  || fail "cell models: $(tail -1 "$work/models.log")"

# BUILD
# A build is kept while its inputs stay the same. It is not optimized: the
# shift runs for under a minute, and at -Os the compiler took over a quarter
# of an hour on the 200 MB of C++ that a placed netlist gives.
sources=(tests/scan_shift_tb.sv "$netlist" "$work/cells.v" tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v)
sha256sum "${sources[@]}" | cut -d' ' -f1 > "$work/inputs.new"
if ! cmp -s "$work/inputs.new" "$work/inputs.sha256" || [[ ! -x $work/obj/shift ]]; then
  rm -rf "$work/obj" "$work/inputs.sha256"
  if ! timeout 3600 verilator --binary --timing -j 2 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$work/obj" -o shift "${sources[@]}" \
      > "$work/build.log" 2>&1; then
    fail "build: the simulation did not build, see $work/build.log"
  fi
  mv "$work/inputs.new" "$work/inputs.sha256"
fi

# SHIFT
# Whatever the flops start with leaves in the first pass of each chain, which
# is not checked.
plusargs=()
for ((c = 0; c < ${#expected[@]}; c++)); do
  plusargs+=("+length$c=${lengths[c]}")
done
timeout 600 "$work/obj/shift" "${plusargs[@]}" > "$work/shift.log" 2>&1
status=$?
while read -r verdict word index rest; do
  echo "$verdict chain ${index%:} (${expected[${index%:}]}): $rest"
done < <(grep -E '^(PASS|FAIL) chain ' "$work/shift.log")
passed=$(grep -c '^PASS chain' "$work/shift.log")
if [[ $status -ne 0 ]]; then
  fail "shift: the simulation stopped with status $status, see $work/shift.log"
fi
if [[ $passed -ne ${#expected[@]} ]]; then
  grep -q '^FAIL chain' "$work/shift.log" || fail "shift: $passed of ${#expected[@]} chains gave a verdict"
  exit 1
fi
