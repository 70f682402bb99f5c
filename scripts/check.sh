#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."

steps=(test-model cases-check bench-top bench-lane lane-stitch floorplan-check early-lane top-synth early-top)
passed=0
failed=0
failures=()
mkdir -p build/logs

for step in "${steps[@]}"; do
    echo "=== $step"
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/logs/$step.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $step passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$step")
        echo "--- $step FAILED in $(( $(date +%s) - start )) s; last lines:"
        tail -n 30 "build/logs/$step.log"
    fi
done

[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
