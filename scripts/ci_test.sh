#!/bin/bash
# Runs the test parts side by side and prints one line per part and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log: $LOGS/$name.log)"
    tail -n 40 "$LOGS/$name.log"
    failed=$((failed + 1))
  fi
}

# FUNCTION
# Lock, design description, bench, mutants and coverage on the RTL.
signoff run signoff/ndec.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci-function \
  > "$LOGS/function.log" 2>&1 &
function_pid=$!

# FLOW THROUGH GLOBAL PLACEMENT
# ci-flow also runs signoff --early on the placed database and the floorplan and scan targets.
make THREADS=8 ci-flow > "$LOGS/flow.log" 2>&1
record flow $?

# OWN CHECKS ON THE NETLISTS
make check-cells xprop > "$LOGS/checks.log" 2>&1
record checks $?

wait "$function_pid"
record function $?

grep -h "SIGNOFF" "$LOGS/function.log" "$LOGS/flow.log"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
