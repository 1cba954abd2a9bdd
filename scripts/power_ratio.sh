#!/usr/bin/env bash
# usage: POWER_NETLIST=NETLIST CHECK_DEF=LAYOUT [CHECK_SPEF_SLOW=SPEF CHECK_SPEF_TYPICAL=SPEF CHECK_SPEF_FAST=SPEF] scripts/power_ratio.sh
set -uo pipefail
cd "$(dirname "$0")/.."

openroad=${OPENROAD:-openroad -no_init -exit}
out=${CHECKS_DIR:-build/checks}/power
seed=${POWER_SEED:-1}
for name in POWER_NETLIST CHECK_DEF; do
  if [[ -z "${!name:-}" || ! -s "${!name}" ]]; then
    echo "ERROR cannot read $name='${!name:-}'"
    exit 2
  fi
done
rm -rf "$out"
mkdir -p "$out"

design() {
  python3 -c "import json; d = json.load(open('${DESIGN_JSON:-design.json}')); $1"
}
mapfile -t rtl < <(design "print('\n'.join(d['files']))")
mapfile -t bench < <(design "print('\n'.join(d['bench']['files']))")
period=$(design "print(d['clocks'][0]['period_ns'])")

# the bench's runs for full load, quarter load and idle
declare -A plusargs
for entry in full=workload quarter=quarter idle=idle; do
  run=${entry%%=*}
  plusargs[$run]=$(design "print(next(p for p in d['bench']['plusargs'] if p.split()[0] == '+test=${entry#*=}'))" 2>/dev/null)
  if [[ -z "${plusargs[$run]}" ]]; then
    echo "ERROR ${DESIGN_JSON:-design.json} has no +test=${entry#*=} run"
    exit 2
  fi
done

figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value != "") print value }' "$1"
}

# The window of each run comes from the RTL, where the run is quick. The
# netlist must then print the same window, cycle for cycle, while its
# activity is dumped over it.
simulate_run() {
  local run=$1
  local -a args
  read -ra args <<< "${plusargs[$run]}"
  tools/simulate.sh --top "$(design "print(d['bench']['top'])")" "${rtl[@]}" "${bench[@]}" \
    "${args[@]}" "+period_ns=$period" > "$out/$run.rtl.log" 2>&1
  if ! grep -qx "BENCH PASS" "$out/$run.rtl.log"; then
    echo "ERROR the $run run fails on the RTL, see $out/$run.rtl.log"
    return 2
  fi
  local from to
  from=$(figure "$out/$run.rtl.log" load_start_ns)
  to=$(figure "$out/$run.rtl.log" load_end_ns)
  if [[ -z "$from" || -z "$to" ]]; then
    echo "ERROR the $run run prints no load window"
    return 2
  fi

  tools/simulate.sh --top activity_window --seed "$seed" --random-start "$DESIGN_NAME:$seed" \
    "$POWER_NETLIST" "${bench[@]}" scripts/activity_window.sv \
    "${args[@]}" "+period_ns=$period" "+activity_from_ns=$from" "+activity_to_ns=$to" \
    "+activity_file=$out/$run.full.vcd" > "$out/$run.netlist.log" 2>&1
  if [[ "$(figure "$out/$run.netlist.log" load_start_ns) $(figure "$out/$run.netlist.log" load_end_ns)" != "$from $to" ]]; then
    echo "ERROR the $run run on the netlist does not keep the RTL's window $from ns to $to ns, see $out/$run.netlist.log"
    return 2
  fi
  # the dump ends at the window, not at the end of the run
  sed '/^\$dumpoff/,$d' "$out/$run.full.vcd" > "$out/$run.vcd" && rm "$out/$run.full.vcd"
  local verdict
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/$run.netlist.log" | tail -1)
  echo "$run: ${plusargs[$run]}, window $from ns to $to ns, on the netlist: ${verdict:-no verdict}"
  if [[ "$verdict" != "BENCH PASS" ]]; then
    echo "note: the $run run does not pass on the netlist, see $out/$run.netlist.log; its activity is taken as it is"
  fi
}

start=$(date +%s)
pids=()
for run in full quarter idle; do
  simulate_run "$run" > "$out/$run.status" 2>&1 &
  pids+=($!)
done
failed=0
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done
cat "$out"/{full,quarter,idle}.status
[[ $failed -ne 0 ]] && exit 2
echo "simulation took $(( $(date +%s) - start )) s"

# Each corner is analysed in a session of its own, with its own Liberty and
# parasitics, from the same activity.
corners=(slow typical fast)
start=$(date +%s)
declare -A pid
for corner in "${corners[@]}"; do
  spef_variable=CHECK_SPEF_${corner^^}
  POWER_SPEF=${!spef_variable:-} POWER_SCOPE=activity_window/bench/dut \
  POWER_ACTIVITY="full $out/full.vcd quarter $out/quarter.vcd idle $out/idle.vcd" \
  CHECK_CORNER=$corner $openroad scripts/power.tcl > "$out/power_$corner.log" 2>&1 &
  pid[$corner]=$!
done
declare -A status
for corner in "${corners[@]}"; do
  wait "${pid[$corner]}"
  status[$corner]=$?
done
for corner in "${corners[@]}"; do
  log=$out/power_$corner.log
  grep -E '^(full|quarter|idle) |^basis|^ERROR' "$log" | sed "s/^/$corner: /"
  last='^REPORTED '
  [[ $corner == slow ]] && last='^(PASS|FAIL) '
  if [[ ${status[$corner]} -gt 1 ]] || ! grep -qE "$last" "$log"; then
    echo "ERROR power analysis at the $corner corner did not finish, see $log"
    exit 2
  fi
done
echo "power analysis took $(( $(date +%s) - start )) s"

# corners and loads
table=${CHECKS_DIR:-build/checks}/power_table.txt
{
  echo "Standard-cell power in mW by corner and load, with the SRAM power beside it and outside the share of full load"
  printf '%-8s %-8s %9s %9s %9s %9s %7s\n' corner load dynamic leakage cells SRAM share
  for corner in "${corners[@]}"; do
    for run in full quarter idle; do
      row=()
      for name in ${run}_dynamic_mw ${run}_leakage_mw ${run}_mw ${run}_sram_mw ${run}_pct; do
        [[ $name == full_pct ]] && { row+=(100.0); continue; }
        row+=("$(figure "$out/power_$corner.log" "power_${corner}_$name")")
        if [[ -z ${row[-1]} ]]; then
          echo "ERROR no figure power_${corner}_$name in $out/power_$corner.log" >&2
          exit 2
        fi
      done
      printf '%-8s %-8s %9s %9s %9s %9s %6s%%\n' "$corner" "$run" "${row[@]}"
    done
  done
} > "$table"
cat "$table"

# units at the slow corner
units=${CHECKS_DIR:-build/checks}/power_units.txt
if ! grep -q '^UNIT idle ' "$out/power_slow.log"; then
  echo "ERROR no breakdown by unit in $out/power_slow.log"
  exit 2
fi
grep '^units: ' "$out/power_slow.log"
awk '
  $1 == "UNIT" {
    if (!($3 in count)) order[++units] = $3
    count[$3] = $4
    dynamic[$2, $3] = $5
    leakage[$2, $3] = $6
  }
  END {
    split("full quarter idle", runs, " ")
    print "Standard-cell power in mW by unit at the slow corner"
    printf "%-23s  %-19s  %-19s  %s\n", "", "full", "quarter", "idle"
    printf "%-16s %6s  %9s %9s  %9s %9s  %9s %9s\n", "unit", "cells", "dynamic", "leakage", "dynamic", "leakage", "dynamic", "leakage"
    for (i = 1; i <= units; i++) {
      unit = order[i]
      cells += count[unit]
      printf "%-16s %6d", unit, count[unit]
      for (r = 1; r <= 3; r++) {
        printf "  %9.4f %9.4f", dynamic[runs[r], unit], leakage[runs[r], unit]
        total_dynamic[r] += dynamic[runs[r], unit]
        total_leakage[r] += leakage[runs[r], unit]
      }
      printf "\n"
    }
    printf "%-16s %6d", "all", cells
    for (r = 1; r <= 3; r++) printf "  %9.4f %9.4f", total_dynamic[r], total_leakage[r]
    printf "\n"
  }' "$out/power_slow.log" > "$units"
cat "$units"

grep -h '^FIGURE' "$out"/power_{slow,typical,fast}.log
grep -E '^(PASS|FAIL) ' "$out/power_slow.log"
exit "${status[slow]}"
