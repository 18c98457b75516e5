#!/usr/bin/env bash
# ============================================================================
# miter.sh
# Proves that a miter's output never rises
# ============================================================================

# miter.sh WORK_DIR TOP SOURCE...
# With MITER_PAIR="GOLD REVISED", TOP names the miter that Yosys builds from
# the two modules, which compares every output in every cycle.
# The design is read with every register starting at zero, as the sign-off's
# mutant proofs do. Signal correspondence merges the registers that are equal
# in every reachable state, a bounded run checks the first 12 cycles, and
# induction over up to 10 cycles checks the rest. Only both answers together
# pass; a counterexample, a time-out or any other answer fails. Inputs and
# any undriven net are free in every cycle.

set -euo pipefail

work=$1
top=$2
shift 2

mkdir -p "$work"
if [ -n "${MITER_PAIR:-}" ]; then
  read -r gold revised <<< "$MITER_PAIR"
  read_step="read_slang -D SYNTHESIS $* --top $gold --top $revised
proc
miter -equiv -flatten -ignore_gold_x $gold $revised $top
hierarchy -top $top"
else
  read_step="read_slang -D SYNTHESIS $* --top $top
hierarchy -top $top
proc
flatten"
fi

cat > "$work/aig.ys" <<EOF
$read_step
memory
opt -fast
setundef -init -zero
techmap
opt -fast
dffunmap
aigmap
opt_clean
write_aiger -zinit $work/miter.aig
EOF

yosys -q -s "$work/aig.ys" -l "$work/aig.log" > "$work/yosys.out" 2>&1 || {
  tail -5 "$work/yosys.out"
  echo "PROOF FAIL: $top could not be read"
  exit 1
}

abc() {
  local log=$1
  shift
  local status=0
  timeout 1200 yosys-abc -c "read_aiger $work/miter.aig; strash; $*" > "$log" 2>&1 || status=$?
  grep -v '^ *[0-9]* +\|^Frame \|^ *[0-9]* : ' "$log" | tail -3
  if [ "$status" -ne 0 ]; then
    echo "PROOF FAIL: $top, the prover ended with status $status"
    exit 1
  fi
}

# bounded run on the miter as built
abc "$work/bmc.log" "bmc3 -F 12"
if ! grep -q '^No output asserted in 12 frames\.' "$work/bmc.log"; then
  echo "PROOF FAIL: $top, the bounded run did not clear 12 cycles"
  exit 1
fi

# Where correspondence merges every register, what is left is combinational
# and is proved as such.
abc "$work/scorr.log" "scorr; print_stats"
if grep -q 'lat = *0 ' "$work/scorr.log"; then
  abc "$work/induction.log" "scorr; iprove"
else
  abc "$work/induction.log" "scorr; ind -F 10"
fi
if ! grep -q '^Networks are equivalent\.\|^UNSATISFIABLE ' "$work/induction.log"; then
  echo "PROOF FAIL: $top, induction did not close"
  exit 1
fi
echo "PROOF PASS: $top never raises its output"
