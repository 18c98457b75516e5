#!/usr/bin/env bash
# ============================================================================
# equiv.sh
# Equivalence of a scan-stitched netlist with its RTL
# ============================================================================
# usage: equiv.sh WORK_DIR TOP NETLIST LIBERTY LOG SOURCES...
set -euo pipefail

work=$1 top=$2 netlist=$3 liberty=$4 log=$5
shift 5
root=$(pwd)
stages=$root/build/synth/$top/stages

# ---------------------------------------------------------------- working folder
# The checker refuses paths through a symbolic link and inputs that lie in
# its working folder, so it runs in the resolved folder with inputs below it.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"

# ---------------------------------------------------------------- reference
# The scan outputs are added by the layout, so they leave both designs.
# In the netlist they stay as inner wires, which nothing then reads.
# EQUIV_SCAN=0 is for a unit without scan ports, which is compared as it is.
scan=${EQUIV_SCAN:-1}
remove_scan=()
if [ "$scan" = 1 ]; then remove_scan=(--remove-port scan_out); fi
gatesyn ref --top "$top" --lib "$liberty" -o "$work/in/ref.v" \
  "${remove_scan[@]}" --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1

if [ "$scan" != 1 ]; then
  cp "$netlist" "$work/in/net.v"
else
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header, count = re.subn(r',\s*scan_out\s*(?=[,)])', '', text[:text.index(';')], count=1)
if count == 0:
    header, count = re.subn(r'\(\s*scan_out\s*,\s*', '(', header, count=1)
if count == 0:
    sys.exit('scan_out is not in the port list of the netlist')
text = header + text[text.index(';'):]
text = re.sub(r'^(\s*)output(\s+(\[[^]]*\]\s*)?scan_out\s*;)', r'\1wire\2', text, flags=re.M)
if re.search(r'^\s*output\s+(\[[^]]*\]\s*)?scan_out\s*;', text, flags=re.M):
    sys.exit('scan_out is still an output of the netlist copy')
open(sys.argv[2], 'w').write(text)
PY
fi

cp -r "$stages" "$work/in/stages"

# ---------------------------------------------------------------- job
# EQUIV_CLOCKS and EQUIV_CONSTANTS name a level's clocks and held inputs.
# With more than one clock the control rule is off, so crossings and
# glitches are left to the crossings check.
clocks=$(printf "'%s', " ${EQUIV_CLOCKS:-clk}); clocks=${clocks%, }
constants=""
for name in ${EQUIV_CONSTANTS-scan_en}; do constants="$constants${constants:+, }$name: 0"; done
# EQUIV_RESETS names active-low resets, held for four ticks at the start.
resets=""
if [ -n "${EQUIV_RESETS:-}" ]; then
  resets=$(printf '%s: 0, ' $EQUIV_RESETS); resets=$'\n'"reset: {${resets%, }}"$'\n'"reset_cycles: 4"
fi
control_rule=""
if [ $(wc -w <<< "${EQUIV_CLOCKS:-clk}") -gt 1 ]; then
  control_rule=$'\ncontrol_rule: off'
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$liberty']
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {$constants}${control_rule}${resets}
hints: ['in/stages']
report_json: 'report.json'
budget_wall_s: 1500
threads: ${THREADS:-4}
JOB

# ---------------------------------------------------------------- proof
# Only an exit status of 0 is a proof; 2 is no answer and fails as well.
cd "$work"
status=0
eqcheck --config job.yaml > "$root/$log" 2>&1 || status=$?
tail -5 "$root/$log"
exit $status
