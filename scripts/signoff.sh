#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs signoff on each, then the project's own checks.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
# SIGNOFF_ARGS=--record writes the figures of a release run to runs/signoff.csv, which a later
# run's record check compares against.
signoff_args=${SIGNOFF_ARGS:-}

# The top is laid out on the lane's committed views, beside the lane, and takes the lane's
# GDS only at its final stage. The lane's sign-off compares the views that it builds with
# the committed ones.
steps=(
    "layout|make -j2 --no-print-directory lane-views top-final"
    "lane-signoff|signoff run signoff/dsm_lane.toml $signoff_args"
    "top-signoff|signoff run signoff/dsm_top.toml $signoff_args"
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
