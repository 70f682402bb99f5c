#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."

# GROUPS
# Groups run side by side and their steps in order. The lane's placement holds 8 threads and
# the benches and mutant runs most of the rest, within the machine's 15 cores.
groups=(
    "test-model cases-check mutant-proof bench-lane"
    "bench-top"
    "lane-stitch floorplan-check early-lane"
    "top-synth early-top"
)
mkdir -p build/logs
rm -f build/logs/*.result

run_group() {
    local step start
    for step in $1; do
        start=$(date +%s)
        if make --no-print-directory "$step" > "build/logs/$step.log" 2>&1; then
            echo "passed $(( $(date +%s) - start ))" > "build/logs/$step.result"
        else
            echo "FAILED $(( $(date +%s) - start ))" > "build/logs/$step.result"
        fi
    done
}

begin=$(date +%s)
pids=()
for group in "${groups[@]}"; do
    run_group "$group" &
    pids+=($!)
done
wait "${pids[@]}"

# SUMMARY
passed=0
failed=0
failures=()
for group in "${groups[@]}"; do
    for step in $group; do
        echo "=== $step"
        if [ ! -f "build/logs/$step.result" ]; then
            result="FAILED 0"
            echo "no result was written" >> "build/logs/$step.log"
        else
            result=$(cat "build/logs/$step.result")
        fi
        if [ "${result%% *}" = passed ]; then
            passed=$((passed + 1))
            echo "--- $step passed in ${result#* } s"
        else
            failed=$((failed + 1))
            failures+=("$step")
            echo "--- $step FAILED in ${result#* } s; last lines:"
            tail -n 30 "build/logs/$step.log"
        fi
    done
done

echo "all groups ended in $(( $(date +%s) - begin )) s"
[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
