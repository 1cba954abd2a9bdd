#!/usr/bin/env bash
set -euo pipefail

synth=$(realpath "$2")
layout=$(realpath "$3")
hints=$(realpath "$4")
sources=$(for file in $VERILOG_FILES; do realpath "$file"; done)
libs=$(for lib in $SLOW_LIB_FILES; do realpath "$lib"; done)
lib_list=$(printf "'%s', " $libs | sed 's/, $//')
# the register list of a metal-only change (EQ_RENAME, below), read after the
# change of folder
rename=""
if [[ -n "${EQ_RENAME:-}" ]]; then
  rename=$(realpath -e "$EQ_RENAME")
fi

# eqcheck refuses a path through a link and inputs in its own folder
work=$(realpath -m "$1")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# the scan outputs, which the RTL ties low, are taken off the reference and
# kept as inner wires in copies of the netlists
lib_options=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
gatesyn ref --top "$DESIGN_NAME" $lib_options --remove-port scan_out \
  --findings in/ref.findings -o in/ref.v $sources

without_scan_out() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(';', 1)
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,\s*', '', head)
body = re.sub(r'\boutput(\s*\[[^]]*\])?\s+scan_out\s*;', r'wire\1 scan_out;', body, count=1)
open(sys.argv[2], 'w').write(head + ';' + body)
PY
}
without_scan_out "$synth" in/synth.v
without_scan_out "$layout" in/layout.v

# A metal-only change builds new registers from spare flip-flops, which keep
# their instance names: EQ_RENAME lists each as LAYOUT_INSTANCE RTL_REGISTER,
# and the copy of the layout netlist takes the synthesized register's name.
if [[ -n "$rename" ]]; then
  python3 - "$rename" in/synth.v in/layout.v <<'PY'
import re, sys
pairs = [line.split() for line in open(sys.argv[1]) if line.strip()]
synth = open(sys.argv[2]).read()
layout = open(sys.argv[3]).read()
for spare, register in pairs:
    found = re.findall(r"\\(" + re.escape(register) + r"\$\S*) ", synth)
    if len(found) != 1:
        sys.exit(f"ERROR {len(found)} registers of the synthesized netlist are named {register}")
    layout, count = re.subn(r"(\s)" + re.escape(spare) + r" \(", r"\1\\" + found[0].replace("\\", "\\\\") + r"  (", layout)
    if count != 1:
        sys.exit(f"ERROR {count} cells of the layout netlist are named {spare}")
    print(f"equivalence: {spare} stands as {found[0]}")
open(sys.argv[3], "w").write(layout)
PY
fi
cp -r "$hints" in/hints

# an x of the RTL, as the findings name them, may take any value
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
  golden_x=dont_care
fi

cat > rtl.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'apb_clk']
control_rule: off
clock_gates: as_enables
reset: {rst_n: 0, apb_rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0}
hints: ['in/hints']
threads: $NUM_CORES
budget_wall_s: 3600
report_json: rtl.json
log_file: rtl.log
YAML

cat > layout.yaml <<YAML
input_paths: ['in/synth.v', 'in/layout.v']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [$lib_list]
registers: paired
clock: ['clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0}
threads: $NUM_CORES
budget_wall_s: 3600
report_json: layout.json
log_file: layout.log
YAML

# The layout netlist is proved equal to the RTL in two steps, the RTL against
# the synthesized netlist with synthesis's hints, then that netlist against
# the layout's register by register. A single job from the RTL to the layout
# had no answer after a quarter of an hour, and the two take under a minute.
eqcheck --config rtl.yaml
eqcheck --config layout.yaml
