#!/bin/sh
# ============================================================================
# iteration_attempt_6.sh
# Figures of iteration attempt 6, in a scratch copy
# ============================================================================
# Usage: sh runs/iteration_attempt_6.sh [FOLDER]   (from the project's root)

set -e
export OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 MKL_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1
root=$(pwd)
work=${1:-$(mktemp -d)}
logs=$work/logs

# today's model and the changed copy
rm -rf "$work/baseline" "$work/model" "$work/tests"
mkdir -p "$work/baseline" "$work/tests" "$logs"
cp -r "$root/model" "$work/baseline/model"
cp -r "$root/model" "$work/model"
cp -r "$root/tests/cases" "$work/tests/cases"
(cd "$work" && patch -s -p1 < "$root/runs/iteration_attempt_6.patch")

# today's program
cd "$work/baseline/model"
python3 schedule.py --instructions > "$logs/today_schedule.txt"
python3 floors.py --detail > "$logs/today_floors.txt"

# paired program: single list, cycles, floors and limits
cd "$work/model"
python3 pairing.py --fresh > "$logs/attempt_pairing.txt"
python3 schedule.py --instructions > "$logs/attempt_schedule.txt"
python3 floors.py --detail > "$logs/attempt_floors.txt"
python3 limits.py > "$logs/attempt_limits.txt"

# results against today's model and the committed cases
python3 compare.py > "$logs/attempt_compare.txt"
python3 selftest.py --sweep > "$logs/attempt_selftest.txt"

head -n 11 "$logs/today_schedule.txt" "$logs/attempt_schedule.txt"
tail -n 1 "$logs/attempt_compare.txt" "$logs/attempt_selftest.txt"
echo "reports in $logs"
