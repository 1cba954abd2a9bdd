#!/usr/bin/env bash
# usage: CHECK_DEF=LAYOUT [CHECK_SPEF_SLOW=SPEF CHECK_SPEF_TYPICAL=SPEF CHECK_SPEF_FAST=SPEF] scripts/clock_slew.sh
# Without parasitics for a corner, they are estimated from the placement.
set -uo pipefail
cd "$(dirname "$0")/.."

openroad=${OPENROAD:-openroad -no_init -exit}
modes=${SLEW_MODES:-"func=$SDC_FILE shift=$SHIFT_SDC_FILE"}
corners=${SLEW_CORNERS:-"slow typical fast"}
out=${CHECKS_DIR:-build/checks}/clock_slew
rm -rf "$out"
mkdir -p "$out"

if [[ -z "${CHECK_DEF:-}" || ! -s "$CHECK_DEF" ]]; then
  echo "ERROR no layout: CHECK_DEF='${CHECK_DEF:-}'"
  exit 2
fi

run() {
  local mode=$1 sdc=$2 corner=$3
  local spef_variable=CHECK_SPEF_${corner^^}
  local spef=${!spef_variable:-}
  SLEW_MODE=$mode SLEW_SDC=$sdc CHECK_CORNER=$corner SLEW_SPEF=$spef \
    $openroad scripts/clock_slew.tcl > "$out/$mode.$corner.log" 2>&1
  local status=$?
  grep -E '^(LIMITS|SLEW|OVER|WORST|ERROR) ' "$out/$mode.$corner.log"
  if [[ $status -gt 1 ]] || ! grep -qE '^(LIMITS [^ ]+ none|WORST )' "$out/$mode.$corner.log"; then
    echo "ERROR the $mode run at the $corner corner did not finish, see $out/$mode.$corner.log"
    exit 2
  fi
  return $status
}

# The limits are read at the slow corner first. A mode whose constraints set
# none is not timed at the other corners.
limited=()
sdc_files=()
for entry in $modes; do
  mode=${entry%%=*}
  sdc=${entry#*=}
  sdc_files+=("$sdc")
  run "$mode" "$sdc" slow
  status=$?
  if grep -q "^LIMITS $mode none" "$out/$mode.slow.log"; then
    continue
  fi
  limited+=("$mode=$sdc")
  echo "$status" > "$out/$mode.slow.status"
done

if [[ ${#limited[@]} -eq 0 ]]; then
  # the text of the constraints must agree with what the timer was given
  if grep -nE '^[^#]*set_max_transition.*-clock_path' "${sdc_files[@]}"; then
    echo "ERROR a set_max_transition -clock_path line is in the constraints but reached no clock"
    exit 2
  fi
  echo "FIGURE clock_path_slew_limits 0"
  echo "PASS no set_max_transition -clock_path in ${sdc_files[*]}, so no clock-path slew limit to hold"
  exit 0
fi

failed=0
worst=0
for entry in "${limited[@]}"; do
  mode=${entry%%=*}
  sdc=${entry#*=}
  for corner in $corners; do
    if [[ $corner == slow ]]; then
      status=$(cat "$out/$mode.slow.status")
    else
      run "$mode" "$sdc" "$corner"
      status=$?
    fi
    [[ $status -ne 0 ]] && failed=1
    value=$(awk '/^WORST /{print $4}' "$out/$mode.$corner.log")
    worst=$(awk -v a="$worst" -v b="$value" 'BEGIN { print (b > a) ? b : a }')
  done
done

if grep -q 'estimated from placement' "$out"/*.log; then
  echo "note: parasitics estimated from placement at some corner, so those slews are estimates"
fi
echo "FIGURE clock_path_slew_worst_ps $worst"
if [[ $failed -ne 0 ]]; then
  echo "FAIL clock-path slew over its limit in $(grep -h '^OVERCOUNT' "$out"/*.log | awk '$4 > 0 {print $2 "/" $3 ": " $4 " pins"}' | paste -sd ',' | sed 's/,/, /g')"
  exit 1
fi
echo "PASS every clock-tree pin within its clock-path slew limit, worst ${worst} ps"
