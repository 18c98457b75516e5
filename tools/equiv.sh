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
gatesyn ref --top "$top" --lib "$liberty" -o "$work/in/ref.v" \
  --remove-port scan_out --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1

python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'(\(|,)\s*scan_out\s*(?=,|\))', lambda m: m.group(1), text, count=1)
text = re.sub(r',\s*\)', ')', text, count=1)
text = re.sub(r'^\s*output\s+(\[[^]]*\]\s*)?scan_out\s*;\n', '', text, flags=re.M)
text = re.sub(r'^\s*assign\s+scan_out\[\d+\]\s*=.*;\n', '', text, flags=re.M)
if re.search(r'\bscan_out\b', text):
    sys.exit('scan_out is still in the netlist copy')
open(sys.argv[2], 'w').write(text)
PY

cp -r "$stages" "$work/in/stages"

# ---------------------------------------------------------------- job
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
clock: ['clk']
constants: {scan_en: 0}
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
