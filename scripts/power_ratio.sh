#!/usr/bin/env bash
# usage: POWER_NETLIST=NETLIST CHECK_DEF=LAYOUT [CHECK_SPEF_TYPICAL=SPEF] scripts/power_ratio.sh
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
  python3 -c "import json; d = json.load(open('design.json')); $1"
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
    echo "ERROR design.json has no +test=${entry#*=} run"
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

POWER_SPEF=${CHECK_SPEF_TYPICAL:-} POWER_SCOPE=activity_window/bench/dut \
POWER_ACTIVITY="full $out/full.vcd quarter $out/quarter.vcd idle $out/idle.vcd" \
CHECK_CORNER=typical $openroad scripts/power.tcl > "$out/power.log" 2>&1
status=$?
grep -E '^(full|quarter|idle) |^basis|^FIGURE|^PASS|^FAIL|^ERROR' "$out/power.log"
if [[ $status -gt 1 ]] || ! grep -qE '^(PASS|FAIL) ' "$out/power.log"; then
  echo "ERROR power analysis did not finish, see $out/power.log"
  exit 2
fi
exit $status
