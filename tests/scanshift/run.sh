#!/usr/bin/env bash
set -euo pipefail

usage="usage: run.sh LEVEL [NETLIST CHAINS]"
level=${1:?$usage}
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scanshift
netlist=${2:-$root/build/$level/5_1_stitch.v}
chains=${3:-$root/build/$level/5_1_stitch.chains}
sdc=$root/constraints/$level.shift.sdc
build=${SCANSHIFT_BUILD:-$root/build/scanshift/$level}
run_seconds=3600

fail() {
    echo "scanshift: $*" >&2
    echo "SCANSHIFT FAIL"
    exit 1
}

# INPUTS
case "$level" in
    dsm_lane|dsm_top) ;;
    *) fail "$usage (LEVEL is dsm_lane or dsm_top)" ;;
esac
if [ $# -ne 1 ] && [ $# -ne 3 ]; then
    fail "$usage"
fi
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$netlist" "$chains" "$sdc"; do
    [ -f "$file" ] || fail "missing $file"
done
period_ps=$(python3 -c '
import json, sys
clocks = {clock["port"]: clock for clock in json.load(open(sys.argv[1]))["clocks"]}
scan = clocks["scan_clk"]
print(round(1000 * (scan["period_ns"] or scan["target_ns"])))' "$root/design.json") \
    || fail "no scan_clk period in design.json"

rm -rf "$build"
mkdir -p "$build"

# TESTBENCH AND MODELS
# The top's lanes are black boxes in its netlist. Each is replaced by a model that shifts the
# lane's own chains, so the top's lane chains are checked through its wiring, and the lane
# netlist itself is checked by the dsm_lane run.
extra=()
lane_options=()
if [ "$level" = dsm_top ]; then
    lane_netlist=${SCANSHIFT_LANE_NETLIST:-$root/build/dsm_lane/5_1_stitch.v}
    lane_chains=${SCANSHIFT_LANE_CHAINS:-$root/build/dsm_lane/5_1_stitch.chains}
    for file in "$lane_netlist" "$lane_chains"; do
        [ -f "$file" ] || fail "missing $file"
    done
    lane_options=(--lane-netlist "$lane_netlist" --lane-chains "$lane_chains"
                  --lane-sdc "$root/constraints/dsm_lane.shift.sdc")
    # The SRAMs are on no chain, and their models are there only to complete the netlist
    extra=("$build/lane_model.sv" "$root/tests/unit/fakeram_256x64.sv" "$root/tb/models/fakeram7_128x64.sv")
fi
python3 "$here/scanshift.py" prepare --level "$level" --netlist "$netlist" --chains "$chains" --sdc "$sdc" \
    --period-ps "$period_ps" "${lane_options[@]}" --build "$build" || fail "testbench not written"
python3 "$here/kit_cells.py" --output "$build/cells.v" --netlist "$netlist" || fail "cell models not written"

# SIMULATION
start=$(date +%s)
iverilog -g2012 -o "$build/scanshift.vvp" -s scanshift_tb "$build/cells.v" "${extra[@]}" "$netlist" \
    "$build/scanshift_tb.sv" >"$build/iverilog.log" 2>&1 || { head -20 "$build/iverilog.log" >&2; fail "iverilog failed"; }
timeout "$run_seconds" vvp -n "$build/scanshift.vvp" +patterns="$build/patterns.txt" +out="$build/scan_out.txt" \
    >"$build/vvp.log" 2>&1 || { tail -5 "$build/vvp.log" >&2; fail "simulation failed or timed out"; }
grep -q '^SCANSHIFT DONE' "$build/vvp.log" || { tail -5 "$build/vvp.log" >&2; fail "simulation did not finish"; }
echo "scanshift: $level simulated in $(( $(date +%s) - start )) s"

# CHECK
status=0
python3 "$here/scanshift.py" check --netlist "$netlist" --build "$build" || status=$?
if [ "$status" -eq 0 ]; then
    echo "SCANSHIFT PASS"
elif [ "$status" -eq 1 ]; then
    echo "SCANSHIFT FAIL"
    exit 1
else
    fail "check could not run"
fi
