#!/bin/bash
# ============================================================================
# run.sh
# Four-state reset simulation of ipm_top
# ============================================================================
#
# FOURSTATE_SIM is the four-state simulator's command line, without sources.
# Extra arguments are passed on as plusargs (+hold_reset_unknown leaves rst_n
# undriven, +late_tile_reset holds one tile in reset too long; both must
# fail).

set -u
cd "$(dirname "$0")/../.."

if [ -z "${FOURSTATE_SIM:-}" ]; then
  echo "FOURSTATE FAIL: FOURSTATE_SIM is not set"
  exit 1
fi
design=designs/ipm_top.json
if [ ! -f "$design" ]; then
  echo "FOURSTATE FAIL: $design not found"
  exit 1
fi

work=${FOURSTATE_WORK:-build/checks/fourstate}
mkdir -p "$work"

python3 - "$design" "$work/files.f" <<'PY' || { echo "FOURSTATE FAIL: no file list"; exit 1; }
import json, os, sys
design = json.load(open(sys.argv[1]))
files = [os.path.expandvars(f) for f in design["files"]]
files += os.environ.get("FOURSTATE_EXTRA_FILES", "").split()
files.append("tests/fourstate/ipm_fourstate_tb.sv")
missing = [f for f in files if not f.startswith("-") and not os.path.exists(f)]
if missing:
    print("missing:", " ".join(missing))
    sys.exit(1)
open(sys.argv[2], "w").write("\n".join(files) + "\n")
PY

$FOURSTATE_SIM -f "$work/files.f" --top ipm_fourstate_tb "$@" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log" | grep "FOURSTATE"

if [ $status -ne 0 ] || ! grep -q "^FOURSTATE PASS" "$work/run.log"; then
  echo "FOURSTATE FAIL (exit $status, log $work/run.log)"
  exit 1
fi
echo "FOURSTATE PASS"
