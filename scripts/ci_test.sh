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
    tail -n 30 "$LOGS/$name.log"
    failed=$((failed + 1))
  fi
}

# FUNCTION: lock, design, bench and mutants on the RTL
signoff run signoff/ndec.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci-function \
  > "$LOGS/function.log" 2>&1 &
function_pid=$!

# FLOW THROUGH GLOBAL PLACEMENT
make THREADS=8 ci-flow > "$LOGS/flow.log" 2>&1
record flow $?

signoff run signoff/ndec.toml --early build/ndec/global_place/ndec.odb --out build/signoff/ci-early \
  > "$LOGS/early.log" 2>&1
record early $?

make check-cells check-targets check-placed > "$LOGS/checks.log" 2>&1
record checks $?

wait "$function_pid"
record function $?

tail -n 3 "$LOGS/function.log" "$LOGS/early.log"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
