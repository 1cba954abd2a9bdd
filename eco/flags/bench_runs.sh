#!/usr/bin/env bash
# usage: eco/flags/bench_runs.sh OUT_DIR [design|extra|RUNS_FILE]
# Builds the patched testbench on the patched RTL of release 1.7 and runs
# the runs of design_flags.json, those of the configuration's extra bench or
# those of a file, each judged as the sign-off judges a run: its last line is
# BENCH PASS, with no BENCH FAIL or error.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=$1
which=${2:-extra}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

design() {
  python3 -c "import json; d = json.load(open('design_flags.json')); $1"
}
period=$(design "print(d['clocks'][0]['period_ns'])")
mapfile -t rtl < <(design "print('\n'.join(d['files']))")
mapfile -t bench < <(design "print('\n'.join(d['bench']['files']))")
if [[ $which == design ]]; then
  mapfile -t runs < <(design "print('\n'.join(d['bench']['plusargs']))")
elif [[ $which != extra ]]; then
  mapfile -t runs < "$which"
else
  mapfile -t runs < <(python3 -c "
import tomllib
config = tomllib.load(open('signoff/redondela_tv_flags.toml', 'rb'))
for extra in config.get('extra_bench', []):
    if extra['top'] == 'redondela_tv_tb':
        print('\n'.join(extra['plusargs']))")
fi
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "ERROR no $which runs found"
  exit 2
fi
for file in "${rtl[@]}" "${bench[@]}"; do
  [[ -s $file ]] || { echo "ERROR cannot read $file: make IMPL=flags flags-sources first"; exit 2; }
done

models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
if ! verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module redondela_tv_tb -j 4 --Mdir "$out/obj" -o bench \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/build.log" || tail -20 "$out/build.log"
  echo "ERROR the bench did not build, see $out/build.log"
  exit 2
fi

failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$out/run.$name.log"
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $args "+period_ns=$period" > "$log" 2>&1 || true
  last=$(grep -v -E "^- |^FIGURE |^\s*$" "$log" | tail -1 || true)
  if [[ $last == "BENCH PASS" ]] && ! grep -q -E "BENCH FAIL|%Error" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$( (grep "^FIGURE " "$log" || true) | awk '{printf " %s=%s", $2, $3}')
  echo "$result $args:$figures"
done
echo "${#runs[@]} runs, $failed failed"
[[ $failed -eq 0 ]]
