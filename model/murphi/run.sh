#!/bin/bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/murphi"
threads=2
limit=300
failed=0

mkdir -p "$build"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# check RUN MODEL [CONSTANT=VALUE ...]
check() {
  local run=$1
  local model=$2
  shift 2
  local source="$build/$run.m"
  local log="$build/$run.log"

  if ! cp "$root/model/murphi/$model.m" "$source"; then
    echo "FAIL $run: model $model.m not found"
    return 1
  fi

  # A constant is changed only where the model declares it exactly once.
  local setting name value
  for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    if [ "$(grep -c "^  $name: [0-9]*;" "$source")" != 1 ]; then
      echo "FAIL $run: constant $name is not declared exactly once in $model.m"
      return 1
    fi
    sed -i "s/^  $name: [0-9]*;/  $name: $value;/" "$source"
  done

  if ! rumur --threads "$threads" --output "$build/$run.c" "$source" > "$build/$run.rumur.log" 2>&1; then
    echo "FAIL $run: rumur did not translate the model (see $build/$run.rumur.log)"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$build/$run" "$build/$run.c" -lpthread > "$build/$run.cc.log" 2>&1; then
    echo "FAIL $run: the verifier did not compile (see $build/$run.cc.log)"
    return 1
  fi

  timeout "$limit" "$build/$run" > "$log" 2>&1
  local status=$?
  if [ "$status" = 124 ]; then
    echo "FAIL $run: no result within $limit s, so the model must be cut down"
    return 1
  fi

  local explored
  explored=$(grep -A2 "State Space Explored" "$log" | grep -o "[0-9]* states, [0-9]* rules fired in [0-9]*s")
  if [ "$status" != 0 ] || ! grep -q "No error found" "$log" || [ -z "$explored" ]; then
    echo "FAIL $run: exit status $status, $(grep -m1 -A2 "error trace for" "$log" | tail -1 | sed 's/^[[:space:]]*//') (see $log)"
    return 1
  fi
  echo "PASS $run: $explored"
}

# RUNS
check block_protocol block_protocol || failed=1
check scheduler_pipeline scheduler_pipeline || failed=1
check scheduler_pipeline_wait scheduler_pipeline LATENCY=25 TX_RESETS=0 SHOWN=2 PROGRESS=0 || failed=1
check scheduler_pipeline_late scheduler_pipeline LATENCY=13 SHOWN=0 || failed=1
check scheduler_pipeline_due_cycle scheduler_pipeline LATENCY=14 SHOWN=0 || failed=1

exit $failed
