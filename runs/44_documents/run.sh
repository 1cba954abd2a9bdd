#!/usr/bin/env bash
# Runs the measurement of run 44 with the simulator on the RTL of design.json
# and the kit's memory models. The bench is run 43's frame-rate bench with one
# change, made here by sed into the output folder: a +show plusarg sets the
# cycle from which every track interval is printed (run 43 prints from cycle
# 79,000 only). Writes stream_rates.txt in the folder given (default
# build/run44).
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/run44}
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sed -e 's/if (cycle > 79000) \$display/if (cycle > show_from) $display/' \
    -e 's/^  longint cycle = 0,/  longint show_from = 79000;\n  longint cycle = 0,/' \
    -e 's/^  initial begin$/  initial begin\n    void'"'"'($value$plusargs("show=%d", show_from));/' \
    runs/43_documents/frame_rate_tb.sv > "$out/frame_rate_tb.sv"
# The derived bench must differ from run 43's in exactly the three places.
[ "$(diff runs/43_documents/frame_rate_tb.sv "$out/frame_rate_tb.sv" | grep -c '^>')" = 3 ] ||
  { echo "run44: the bench was not derived as expected" >&2; exit 1; }
{
  printf '%s\n' "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))"
  echo "$out/frame_rate_tb.sv"
} > "$out/files.f"
: > "$out/stream_rates.txt"
for ab in "257 257" "300 300" "511 511" "10 300" "200 300" "256 300" "1 511" "10 256"; do
  set -- $ab
  log="$out/sim_$1_$2.log"
  poppy sim -f "$out/files.f" --top frame_rate_tb +a=$1 +b=$2 +show=0 > "$log" 2>&1 || { cat "$log"; exit 1; }
  python3 runs/44_documents/intervals.py "$log" $1 $2 >> "$out/stream_rates.txt"
done
cat "$out/stream_rates.txt"
