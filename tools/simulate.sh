#!/usr/bin/env bash
set -euo pipefail

top=
seed=1
random_start=
files=()
plusargs=()
while [[ $# -gt 0 ]]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --random-start) random_start=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) files+=("$1"); shift ;;
  esac
done
if [[ -z "$top" || ${#files[@]} -eq 0 ]]; then
  echo "usage: tools/simulate.sh --top TOP [--random-start MODULE:SEED] [--seed N] FILE... [+PLUSARG...]" >&2
  exit 2
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
)

# Registers start unknown unless --random-start names a module whose
# registers and memories then start at random values. The cell models' timing
# checks drive the delayed copies of their inputs, which -nospecify ties
# straight to the pins.
options=(-nospecify --top "$top" --seed "$seed" --threads "${SIM_THREADS:-2}")
if [[ -n "$random_start" ]]; then
  options+=("--two-state=random:${random_start#*:}" --two-state-module "${random_start%%:*}")
fi

exec poppy sim "${options[@]}" "${models[@]}" "${files[@]}" "${plusargs[@]}"
