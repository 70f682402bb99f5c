#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs signoff on each, then the project's own checks.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}

steps=(
    "lane-layout|make --no-print-directory lane-final lane-views"
    "lane-signoff|signoff run signoff/dsm_lane.toml"
    "top-layout|make --no-print-directory top-final"
    "top-signoff|signoff run signoff/dsm_top.toml"
    "own-checks|make -k --no-print-directory own-checks THREADS=$threads"
)
passed=0
failed=0
failures=()
mkdir -p build/logs

for step in "${steps[@]}"; do
    name=${step%%|*}
    command=${step#*|}
    echo "=== $name: $command"
    start=$(date +%s)
    if bash -c "$command" > "build/logs/signoff-$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $(( $(date +%s) - start )) s; last lines:"
    fi
    tail -n 3 "build/logs/signoff-$name.log"
done

[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
