#!/usr/bin/env bash
set -euo pipefail

usage="usage: run.sh [PIN BIT VALUE]"
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutantproof
build=${MUTANTPROOF_BUILD:-$root/build/mutantproof}
proof_seconds=150

# The default is survivor 100 of the lane's mutant draw, pin A bit 2 stuck at 1 on the mux of
# line 213 that holds remaining[24].
source_line=block_scheduler.sv:213
target='remaining[24]'
pin=${1:-A}
bit=${2:-2}
value=${3:-1}

fail() {
    echo "mutantproof: $*" >&2
    echo "MUTANTPROOF FAIL"
    exit 1
}

# INPUTS
if [ $# -ne 0 ] && [ $# -ne 3 ]; then
    fail "$usage"
fi
[[ "$pin" =~ ^[AB]$ && "$bit" =~ ^[0-9]+$ && "$value" =~ ^[01]$ ]] || fail "$usage (PIN is A or B, VALUE 0 or 1)"
for tool in yosys yosys-abc python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done

rm -rf "$build"
mkdir -p "$build"

# LANE FILES AND PARAMETERS
# The scheduler is elaborated alone, with the SUBMODS that dsm_lane passes it.
python3 - "$root" "$build" <<'EOF' || fail "lane file list or scheduler parameters not found"
import json
import re
import sys
from pathlib import Path

root = Path(sys.argv[1])
build = Path(sys.argv[2])
files = [root / name for name in json.loads((root / 'designs/dsm_lane.json').read_text())['files']]
missing = [str(path) for path in files if not path.is_file()]
if missing:
    sys.exit(f'missing design files: {missing}')
(build / 'rtl.txt').write_text(''.join(f'{path}\n' for path in files))

lane = next((path.read_text() for path in files if re.search(r'^module\s+dsm_lane\b', path.read_text(), re.M)), None)
if lane is None:
    sys.exit('no module dsm_lane in the lane files')
default = re.search(r'^module\s+dsm_lane\s*#\(\s*parameter\s+int\s+SUBMODS\s*=\s*(\d+)\s*\)', lane, re.M)
instance = re.search(r'^\s*block_scheduler\s*#\((.*?)\)\s*u_block_scheduler\s*\(', lane, re.M | re.S)
if not default or not instance:
    sys.exit('dsm_lane has no SUBMODS default or no u_block_scheduler instance with parameters')
if re.sub(r'\s+', '', instance.group(1)) != '.SUBMODS(SUBMODS)':
    sys.exit(f'u_block_scheduler takes parameters other than SUBMODS: {instance.group(1).strip()}')
(build / 'submods.txt').write_text(default.group(1) + '\n')
EOF
mapfile -t rtl < "$build/rtl.txt"
submods=$(cat "$build/submods.txt")
echo "mutantproof: block_scheduler with SUBMODS = $submods, from ${#rtl[@]} lane files"

# ELABORATION
# The clock gate of the pending queue becomes an enable of its flops, so the whole scheduler
# runs on one clock, and every flop of that clock becomes a flop of the global clock.
yosys -q -l "$build/elaborate.log" -p "read_verilog $here/icg_model.v; \
    read_slang --top block_scheduler -G SUBMODS=$submods ${rtl[*]}; hierarchy -check -top block_scheduler; proc; \
    flatten; memory -nomap; memory_map; formalff -declockgate; opt_clean; \
    select -assert-none t:\$*ff* t:\$*latch* t:\$mem* %u %u t:\$dff t:\$dffe %u %d; \
    select -assert-none t:\$dff t:\$dffe %u %x:+[CLK] t:\$dff t:\$dffe %u %d w:clk %d; \
    formalff -clk2ff; setundef -anyseq; opt_clean; write_json $build/scheduler.json" >/dev/null 2>&1 \
    || fail "yosys could not elaborate block_scheduler on one clock (see $build/elaborate.log)"

# MUTANT
python3 "$here/mutate.py" --design "$build/scheduler.json" --module block_scheduler --source "$source_line" \
    --target "$target" --pin "$pin" --bit "$bit" --value "$value" \
    --gold "$build/gold.json" --mutant "$build/mutant.json" >"$build/mutate.log" 2>&1 \
    || { cat "$build/mutate.log" >&2; fail "mutant not built"; }
grep -E 'only|drives|tied' "$build/mutate.log"

# MITERS
# The second miter also compares remaining, so its failure shows that the tie changes the
# mutant's state.
miter() {
    local name=$1 expose=$2
    yosys -q -l "$build/$name.log" -p "read_json $build/gold.json; read_json $build/mutant.json; $expose \
        miter -equiv -flatten -make_assert block_scheduler_gold block_scheduler_mutant $name; \
        hierarchy -top $name; techmap; opt -fast; aigmap; opt_clean; \
        write_aiger -map $build/$name.aim $build/$name.aig" >/dev/null 2>&1 \
        || fail "yosys could not write the $name miter (see $build/$name.log)"
}
miter outputs ""
miter state "expose block_scheduler_gold/remaining block_scheduler_mutant/remaining;"

# PROOF
# The two copies start in one common state, any state, so the proof covers the state after
# reset and every state reached from it. dprove is ABC's sequential equivalence check, which
# sweeps the miter by signal correspondence with k-step induction and falls back on
# interpolation and PDR. Its verdicts hold for unbounded time.
prove() {
    local name=$1 status=0
    (cd "$build" && timeout "$proof_seconds" yosys-abc -c "read_aiger $name.aig; dprove; print_status" \
        >"$build/$name.proof.log" 2>&1) || status=$?
    [ "$status" -eq 0 ] || fail "dprove on the $name miter ended with status $status (log $build/$name.proof.log)"
    verdict=undecided
    if grep -q '^Networks are equivalent' "$build/$name.proof.log" && grep -q '^Status = 1 ' "$build/$name.proof.log"; then
        verdict=equivalent
    elif grep -q '^Networks are not equivalent' "$build/$name.proof.log" \
            && grep -qE '^Status = 0 .*Frame = +[0-9]+' "$build/$name.proof.log"; then
        verdict=$(( $(sed -nE 's/^Status = 0 .*Frame = +([0-9]+).*/\1/p' "$build/$name.proof.log") + 1 ))
    fi
}

start=$(date +%s)
prove state
case "$verdict" in
    equivalent) fail "the tie leaves remaining as it is, so the mutant is the gold design" ;;
    undecided) fail "dprove gave no verdict on remaining (log $build/state.proof.log)" ;;
    *) echo "mutantproof: remaining of the mutant leaves the gold's in cycle $verdict" ;;
esac
prove outputs
echo "mutantproof: dprove ran for $(( $(date +%s) - start )) s"

case "$verdict" in
    equivalent)
        echo "mutantproof: the outputs of gold and mutant are equal for every input sequence from every common state"
        echo "MUTANTPROOF PASS"
        exit 0
        ;;
    undecided)
        fail "dprove gave no verdict on the outputs (log $build/outputs.proof.log)"
        ;;
esac

# COUNTEREXAMPLE
yosys -q -l "$build/trace.log" -p "read_json $build/gold.json; read_json $build/mutant.json; \
    miter -equiv -flatten -make_assert -make_outputs block_scheduler_gold block_scheduler_mutant trace; \
    hierarchy -top trace; sat -seq $verdict -prove-asserts -show-ports -dump_vcd $build/counterexample.vcd" \
    >/dev/null 2>&1 || true
grep -q 'model found: FAIL' "$build/trace.log" || fail "sat did not reproduce the difference that dprove found in cycle $verdict"
python3 "$here/trace.py" "$build/counterexample.vcd" >"$build/counterexample.txt" \
    || fail "no differing output found in $build/counterexample.vcd"
sed 's/^/mutantproof: /' "$build/counterexample.txt"
echo "mutantproof: the outputs differ, counterexample in $build/counterexample.vcd"
echo "MUTANTPROOF FAIL"
exit 1
