#!/usr/bin/env bash
# Runs the measurement bench of run 43 with the simulator on the RTL of
# design.json and the kit's memory models; writes frame_rate.txt in the
# folder given (default build/run43).
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/run43}
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
{
  printf '%s\n' "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))"
  echo runs/43_documents/frame_rate_tb.sv
} > "$out/files.f"
run() {
  poppy sim -f "$out/files.f" --top frame_rate_tb "$@" > "$out/sim.log" 2>&1 || { cat "$out/sim.log"; exit 1; }
  grep -v 'timing check' "$out/sim.log"
}
: > "$out/frame_rate.txt"
for ab in "1 1" "2 2" "140 140" "141 141" "144 144" "145 145" "149 149" "150 150" "160 160" \
          "100 200" "10 256" "144 160"; do
  set -- $ab
  run +a=$1 +b=$2 | tail -3 >> "$out/frame_rate.txt"
done
for n in 1 2 10 160 256; do run +a=$n +stall | tail -1 >> "$out/frame_rate.txt"; done
for n in 1 2 3; do for g in 0 1 2; do run +a=$n +gap=$g | tail -1 >> "$out/frame_rate.txt"; done; done
cat "$out/frame_rate.txt"
