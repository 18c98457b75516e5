#!/bin/sh
# ============================================================================
# iteration_attempt_7.sh
# Figures of iteration attempt 7, step by step
# ============================================================================
# Usage: sh runs/iteration_attempt_7.sh [FOLDER]   (from the project's root)
# A FOLDER that already holds model/ and baseline/model is run in place.
# PATCH names the change when it is not runs/iteration_attempt_7.patch.

set -e
export OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 MKL_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1
root=$(pwd)
work=${1:-$(mktemp -d)}
logs=$work/runs/logs

# today's model and the changed copy
if [ ! -d "$work/model" ] || [ ! -d "$work/baseline/model" ]; then
    rm -rf "$work/baseline" "$work/model" "$work/tests"
    mkdir -p "$work/baseline" "$work/tests"
    cp -r "$root/model" "$work/baseline/model"
    cp -r "$root/model" "$work/model"
    cp -r "$root/tests/cases" "$work/tests/cases"
    (cd "$work" && patch -s -p1 < "${PATCH:-$root/runs/iteration_attempt_7.patch}")
fi
mkdir -p "$logs"

# today's program
cd "$work/baseline/model"
python3 schedule.py --instructions > "$logs/today_schedule.txt"
python3 floors.py --detail > "$logs/today_floors.txt"

# each step: single list, cycles, floors, limits, results
cd "$work/model"
for step in 6 a0 a b c; do
    export ATTEMPT_STEP=$step
    python3 pairing.py --fresh > "$logs/step_${step}_pairing.txt"
    python3 schedule.py --instructions > "$logs/step_${step}_schedule.txt"
    python3 floors.py --detail > "$logs/step_${step}_floors.txt"
    python3 limits.py > "$logs/step_${step}_limits.txt"
    python3 compare.py > "$logs/step_${step}_compare.txt"
    python3 selftest.py --sweep > "$logs/step_${step}_selftest.txt"
    echo "step $step: $(grep '^iteration' "$logs/step_${step}_floors.txt" | awk '{print $2}') cycles," \
         "$(tail -n 1 "$logs/step_${step}_compare.txt"), $(tail -n 1 "$logs/step_${step}_selftest.txt")"
done

# the checks fail on a changed word
python3 compare.py --perturb > "$logs/step_c_compare_perturb.txt" || true
python3 selftest.py --perturb --quick > "$logs/step_c_selftest_perturb.txt" || true
tail -n 1 "$logs/step_c_compare_perturb.txt" "$logs/step_c_selftest_perturb.txt"
echo "reports in $logs"
