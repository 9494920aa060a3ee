#!/bin/bash
# Runs one top-level simulation and passes only on a clean summary line.
# Usage: run_top.sh LOG WALL_SECONDS COMMAND [ARGUMENTS...]

log=$1
limit=$2
shift 2
mkdir -p "$(dirname "$log")"

timeout "$limit" "$@" 2>&1 | grep --line-buffered -v -E '^- (S i m u l a t i o n|Verilator:|.*Verilog \$finish$)' | tee "$log"
status=${PIPESTATUS[0]}

# error lines of the design's own checks, the primitive models and the simulator
errors=$(grep -c -E '^(%Error|ERROR:)' "$log")

summary=$(tail -n 1 "$log")
if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
  passed=${BASH_REMATCH[1]}
  failed=${BASH_REMATCH[2]}
  if [ "$status" -ne 0 ]; then
    echo "FAIL run: simulator exited with status $status"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
  fi
  if [ "$errors" -ne 0 ]; then
    echo "FAIL run: $errors error line(s) outside the tests, the first:"
    grep -m 1 -E '^(%Error|ERROR:)' "$log"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
  fi
  [ "$failed" -eq 0 ] || exit 1
  exit 0
fi

if [ "$status" -eq 124 ]; then
  echo "FAIL run: wall-clock limit of $limit s reached"
else
  echo "FAIL run: no summary line, simulator status $status"
fi
echo "0 passed, 1 failed"
exit 1
