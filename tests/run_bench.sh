#!/usr/bin/env bash
# Builds the testbench with Verilator and runs each entry of the bench's plusargs in design.json.
# Usage: tests/run_bench.sh [FILTER], where FILTER selects runs by their plusargs.
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench/run
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
filter=${1:-}
mkdir -p "$build"

design() {
  python3 -c "import json; d = json.load(open('design.json')); $1"
}

top=$(design "print(d['bench']['top'])")
period=$(design "print(d['clocks'][0]['period_ns'])")
mapfile -t rtl < <(design "print('\n'.join(d['files']))")
mapfile -t bench < <(design "print('\n'.join(d['bench']['files']))")
mapfile -t runs < <(design "print('\n'.join(d['bench']['plusargs']))")

# build
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module "$top" -j 4 --Mdir "$build/obj" -o bench \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/build.log" || tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# runs
failed=0
total=0
printf "%-40s %-6s %8s  %s\n" run result seconds figures
for args in "${runs[@]}"; do
  [[ -n "$filter" && "$args" != *"$filter"* ]] && continue
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  begin=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $args "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(awk -v from="$begin" -v to="$(date +%s%N)" 'BEGIN { printf "%.2f", (to - from) / 1e9 }')
  verdict=$(grep -v -E "^- |^FIGURE |^\s*$" "$log" | tail -1)
  if [[ "$verdict" == "BENCH PASS" ]] && ! grep -q -E "BENCH FAIL|%Error" "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  total=$((total + 1))
  figures=$(grep "^FIGURE " "$log" | awk '{printf "%s=%s ", $2, $3}')
  printf "%-40s %-6s %8s  %s\n" "$name" "$result" "$seconds" "$figures"
done
echo "$((total - failed)) passed, $failed failed"
[[ $failed -eq 0 ]]
