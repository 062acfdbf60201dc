#!/usr/bin/env bash
# Runs every CI step, even after a failure, and prints one closing count.
set -u
cd "$(dirname "$0")/.."

steps=(bench-top bench-tile bench-eco-tile eco-bench-sim bench-sim bench-latency-bad tile-lanes-bad ci-tile equiv-tile early check-floorplan top-check-floorplan-bad scan-shift-tile scan-shift-broken reset-xcheck reset-xcheck-bad)
passed=0
failed=0
failures=()

for step in "${steps[@]}"; do
  start=$SECONDS
  echo "=== $step"
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "=== $step FAILED in $((SECONDS - start)) s"
  fi
done

[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
