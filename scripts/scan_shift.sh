#!/usr/bin/env bash
# usage: SCAN_NETLIST=NETLIST [SCAN_REPORT=CHAINS.txt] scripts/scan_shift.sh
set -uo pipefail
cd "$(dirname "$0")/.."

out=${CHECKS_DIR:-build/checks}/scan
netlist=${SCAN_NETLIST:-}
report=${SCAN_REPORT:-}
chains=${SCAN_CHAINS:-8}
rm -rf "$out"
mkdir -p "$out"
if [[ -z "$netlist" || ! -s "$netlist" ]]; then
  echo "ERROR cannot read SCAN_NETLIST='$netlist'"
  exit 2
fi

# The RTL ties the scan outputs low until the chains are stitched. Each
# output is followed back through buffers and inverters to what drives it.
python3 - "$netlist" "$chains" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
drivers = {}
for target, source in re.findall(r'assign\s+(\S+)\s*=\s*([^;]+?)\s*;', text):
    drivers[target] = ('assign', source.strip())
for cell, pins in re.findall(r'\b(sg13g2_\w+)\s+\S+\s*\((.*?)\);', text, re.S):
    connections = dict(re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', pins))
    for pin in ('X', 'Y', 'L_LO', 'L_HI'):
        if pin in connections:
            drivers[connections[pin]] = (cell, connections.get('A', ''))
tied = []
for index in range(int(sys.argv[2])):
    net = f'scan_out[{index}]'
    for _ in range(64):
        kind, source = drivers.get(net, ('none', ''))
        if kind == 'assign' and re.fullmatch(r"\d*'[bh][01]|1'b[01]", source):
            tied.append(f'{net} <- {source}')
            break
        if kind.startswith('sg13g2_tie'):
            tied.append(f'scan_out[{index}] <- {kind}')
            break
        if kind == 'assign' or kind.startswith(('sg13g2_buf', 'sg13g2_inv')):
            net = source
            continue
        break
if tied:
    print('FAIL scan outputs are tied: ' + ', '.join(tied))
    sys.exit(1)
PY
[[ $? -ne 0 ]] && exit 1

# Each chain is held to its length in the flow's chain report, and all of
# them to the netlist's count of scan flops. Spare flip-flops stand in no
# chain until a change takes one, joining its clock pin to a leaf and
# stitching it into a chain; until then they are counted apart.
read -r flops spares < <(python3 - "$netlist" <<'PY'
import re, sys
flops = spares = 0
for name, pins in re.findall(r"^ *sg13g2_sdf\w* +(\\?\S+) *\((.*?)\);", open(sys.argv[1]).read(), re.M | re.S):
    clock = re.search(r"\.CLK\(\s*(\S+?)\s*\)", pins)
    if name.lstrip("\\").startswith("spare_") and (clock is None or clock.group(1).startswith("spare_")):
        spares += 1
    else:
        flops += 1
print(flops, spares)
PY
)
if [[ $flops -eq 0 ]]; then
  echo "ERROR $netlist has no scan flops"
  exit 2
fi
if [[ $spares -ne 0 ]]; then
  echo "spare flip-flops $spares, counted apart"
fi
lengths=()
if [[ -n "$report" ]]; then
  if [[ ! -s "$report" ]]; then
    echo "ERROR cannot read SCAN_REPORT='$report'"
    exit 2
  fi
  mapfile -t lengths < <(awk -v chains="$chains" '{ count[$1]++ } END { for (i = 0; i < chains; i++) printf "+length_%d=%d\n", i, count[i] + 0 }' "$report")
else
  lengths=("+longest=$flops")
fi

start=$(date +%s)
tools/simulate.sh --top scan_shift_tb "$netlist" scripts/scan_shift_tb.sv "${lengths[@]}" > "$out/scan_shift.log" 2>&1
grep -E '^(chain|FAULT) ' "$out/scan_shift.log"
if ! grep -qE '^SCAN (PASS|FAIL)' "$out/scan_shift.log"; then
  echo "ERROR the shift simulation did not finish, see $out/scan_shift.log"
  exit 2
fi
shifted=$(awk '$1 == "FIGURE" && $2 == "scan_flops_shifted" { print $3 }' "$out/scan_shift.log")
faults=$(awk '$1 == "FIGURE" && $2 == "scan_chain_faults" { print $3 }' "$out/scan_shift.log")
echo "shifted $chains chains in $(( $(date +%s) - start )) s"
echo "FIGURE scan_chain_faults $faults"
echo "FIGURE scan_flops_shifted $shifted"
if [[ $faults -ne 0 ]]; then
  echo "FAIL scan shift: $faults of $chains chains broken"
  exit 1
fi
if [[ $shifted -ne $flops ]]; then
  echo "FAIL scan shift: the chains hold $shifted flops of the netlist's $flops"
  exit 1
fi
echo "PASS scan shift: $chains chains, $shifted flops, each chain its length, no stuck, inverted or unknown bit"
