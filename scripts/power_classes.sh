#!/usr/bin/env bash
# usage: [CHECKS_DIR=DIR] [POWER_CLASSES_CORNERS="slow typical fast"] scripts/power_classes.sh
set -uo pipefail
cd "$(dirname "$0")/.."

openroad=${OPENROAD:-openroad -no_init -exit}
checks=${CHECKS_DIR:-build/checks}
out=$checks/power_classes
read -ra corners <<< "${POWER_CLASSES_CORNERS:-slow typical fast}"

# The power check's products: the layout and the netlist that the activity
# was simulated on, the parasitics, the dumps and the check's own figures.
inputs=("$checks/layout.def" "$checks/layout.v" "$checks"/power/{full,quarter,idle}.vcd)
for corner in "${corners[@]}"; do
  inputs+=("$checks/layout_$corner.spef" "$checks/power/power_$corner.log")
done
for file in "${inputs[@]}"; do
  if [[ ! -s $file ]]; then
    echo "ERROR cannot read $file; run the power check first"
    exit 2
  fi
done
rm -rf "$out"
mkdir -p "$out"

# one session a corner, on one thread each
start=$(date +%s)
declare -A pid
for corner in "${corners[@]}"; do
  CHECK_DEF=$checks/layout.def CHECK_CORNER=$corner POWER_SPEF=$checks/layout_$corner.spef \
  POWER_SCOPE=activity_window/bench/dut \
  POWER_ACTIVITY="full $checks/power/full.vcd quarter $checks/power/quarter.vcd idle $checks/power/idle.vcd" \
  POWER_REFERENCE=$checks/power/power_$corner.log POWER_CLASSES_TABLE=$out/table_$corner.txt \
  $openroad -threads 1 scripts/power_classes.tcl > "$out/power_classes_$corner.log" 2>&1 &
  pid[$corner]=$!
done
failed=0
for corner in "${corners[@]}"; do
  wait "${pid[$corner]}"
  status=$?
  log=$out/power_classes_$corner.log
  grep -E '^(classes|placed picture|note|ERROR)' "$log" | sed "s/^/$corner: /"
  if [[ $status -ne 0 ]] || ! grep -q '^REPORTED ' "$log" || [[ ! -s $out/table_$corner.txt ]]; then
    echo "ERROR power by class at the $corner corner did not finish, see $log"
    failed=1
  fi
done
[[ $failed -ne 0 ]] && exit 2
echo "power by class took $(( $(date +%s) - start )) s"

# every run of every corner must give its classes
for corner in "${corners[@]}"; do
  for run in full quarter idle; do
    if ! grep -q "^CLASS $corner $run all " "$out/power_classes_$corner.log"; then
      echo "ERROR no classes of the $run run in $out/power_classes_$corner.log"
      exit 2
    fi
  done
done

for corner in "${corners[@]}"; do
  cat "$out/table_$corner.txt"
  echo
done > "$checks/power_classes.txt"
cat "$checks/power_classes.txt"
for corner in "${corners[@]}"; do
  grep -E '^(FIGURE|REPORTED) ' "$out/power_classes_$corner.log"
done
