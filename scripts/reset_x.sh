#!/usr/bin/env bash
# usage: scripts/reset_x.sh [rtl | RTL_DIR | NETLIST]...
# rtl is the design's own sources; RTL_DIR a copy of the project holding
# them under the same paths.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${CHECKS_DIR:-build/checks}/reset
rm -rf "$out"
mkdir -p "$out"
designs=("$@")
[[ ${#designs[@]} -eq 0 ]] && designs=(rtl)
mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")

total=0
failed=0
for design in "${designs[@]}"; do
  if [[ $design == rtl ]]; then
    files=("${sources[@]}")
    name=rtl
  elif [[ -d $design ]]; then
    files=("${sources[@]/#/$design/}")
    name=$(basename "$design")
  else
    files=("$design")
    name=$(basename "$design" .v)
  fi
  for file in "${files[@]}"; do
    if [[ ! -s $file ]]; then
      echo "ERROR cannot read $file"
      exit 2
    fi
  done

  log=$out/$name.log
  tools/simulate.sh --top reset_x_tb "${files[@]}" scripts/reset_x_tb.sv > "$log" 2>&1
  count=$(awk '$1 == "FIGURE" && $2 == "reset_unknown_outputs" { print $3 }' "$log")
  if [[ -z "$count" ]] || ! grep -qE '^RESET (PASS|FAIL)' "$log"; then
    echo "ERROR the reset simulation of $design did not finish, see $log"
    exit 2
  fi
  grep -E '^(apb_rst_n|rst_n) released' "$log" | sed "s/^/$name: /"
  grep -m 3 '^UNKNOWN' "$log" | sed "s/^/$name: /"
  grep '^unknown after reset' "$log" | sed "s/^/$name: /"
  echo "$name: $count control outputs unknown after reset"
  total=$((total + count))
  [[ $count -ne 0 ]] && failed=$((failed + 1))
done

echo "FIGURE reset_unknown_outputs $total"
if [[ $failed -ne 0 ]]; then
  echo "FAIL four-state reset: control outputs unknown after both resets in $failed of ${#designs[@]} designs"
  exit 1
fi
echo "PASS four-state reset: every control output known after minimum-length resets, in ${designs[*]}"
