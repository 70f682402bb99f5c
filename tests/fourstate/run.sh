#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/fourstate
source_root=${FOURSTATE_SOURCE:-$root}
build=${FOURSTATE_BUILD:-$root/build/fourstate}
orders="together core cfg"
cycles=2000
run_seconds=150

fail() {
    echo "fourstate: $*" >&2
    echo "FOURSTATE FAIL"
    exit 1
}

# TOOLS
for tool in iverilog vvp yosys python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -d "$source_root/rtl" ] || fail "no rtl folder under $source_root"

rm -rf "$build"
mkdir -p "$build"

# DESIGN FILES AND CLOCK PERIODS
python3 - "$root/design.json" "$source_root" "$build" <<'EOF' || fail "design.json could not be read"
import json
import sys
from pathlib import Path

design = json.loads(Path(sys.argv[1]).read_text())
source_root = Path(sys.argv[2])
build = Path(sys.argv[3])

files = [source_root / name for name in design['files']]
missing = [str(path) for path in files if not path.is_file()]
if missing:
    sys.exit(f'missing design files: {missing}')
(build / 'rtl.txt').write_text(''.join(f'{path}\n' for path in files))

def period_ps(clock):
    value = clock['period_ns'] if clock['period_ns'] is not None else clock['target_ns']
    return round(value * 1000)

clocks = {clock['port']: clock for clock in design['clocks']}
tx_periods = {period_ps(clocks[f'clk_tx{lane}']) for lane in range(8)}
if len(tx_periods) != 1:
    sys.exit(f'the clk_tx ports have different periods {sorted(tx_periods)}, the testbench takes one')
(build / 'plusargs.txt').write_text(f'+core_period_ps={period_ps(clocks["clk_core"])}\n'
                                    f'+tx_period_ps={tx_periods.pop()}\n'
                                    f'+scan_period_ps={period_ps(clocks["scan_clk"])}\n')
EOF
mapfile -t rtl < "$build/rtl.txt"
mapfile -t plusargs < "$build/plusargs.txt"

# CELL MODELS
# Only the wrappers instantiate kit cells, and the kit's own models stand behind them.
mapfile -t cells < <(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)\b' "${rtl[@]}" | sort -u)
[ "${#cells[@]}" -gt 0 ] || fail "no kit cell found in the RTL"
python3 "$root/tests/scanshift/kit_cells.py" --output "$build/cells.v" "${cells[@]}" >"$build/cells.log" 2>&1 \
    || fail "cell models not written: $(tail -1 "$build/cells.log")"

# The kit's ICG passes an unknown enable on as an unknown clock, and a 0-to-x step is a
# rising edge in Verilog, so a gated flop would take the reset even with its gate shut.
# Here an unknown enable holds the gate closed, so a gate that is not forced on during
# reset leaves its flops unknown.
gate_line='and (GCLK, delayed_CLK, int_fwire_IQ);'
gates=$(grep -c '^module ICG' "$build/cells.v" || true)
[ "$(grep -cF "$gate_line" "$build/cells.v" || true)" = "$gates" ] || fail "unexpected ICG model in the kit"
sed -i "s/^\(\s*\)and (GCLK, delayed_CLK, int_fwire_IQ);/\1assign GCLK = delayed_CLK \& (int_fwire_IQ === 1'b1);/" \
    "$build/cells.v"
grep -qF "$gate_line" "$build/cells.v" && fail "ICG model not changed"

# BLOCK SCHEDULER
# Icarus cannot elaborate a packed array written with two variable indices, which the
# scheduler's stale marks are. Yosys elaborates the module to plain Verilog without
# optimization, and clock_gate stays a separate instance so that its RTL is simulated.
scheduler=
for index in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$index]}")" = block_scheduler.sv ]; then
        scheduler=${rtl[$index]}
        rtl[$index]=$build/block_scheduler.v
    fi
done
[ -n "$scheduler" ] || fail "block_scheduler.sv is not in design.json"
submods=$(sed -nE 's/^\s*parameter int SUBMODS = ([0-9]+).*/\1/p' "$scheduler")
[ -n "$submods" ] || fail "no SUBMODS default in $scheduler"
printf '(* blackbox *)\nmodule clock_gate (input clk, input enable, input scan_enable, output gated_clk);\nendmodule\n' \
    > "$build/clock_gate_box.v"
yosys -q -l "$build/block_scheduler.log" -p "read_verilog -sv $build/clock_gate_box.v; \
    read_slang --top block_scheduler $scheduler; hierarchy -top block_scheduler; proc; \
    write_verilog -noattr -selected $build/block_scheduler.raw.v" >/dev/null 2>&1 \
    || fail "yosys could not convert block_scheduler (see $build/block_scheduler.log)"
python3 - "$build/block_scheduler.raw.v" "$build/block_scheduler.v" "$submods" <<'EOF' \
    || fail "converted block_scheduler not as expected"
import re
import sys

text = open(sys.argv[1]).read()
submods = sys.argv[3]
if len(re.findall(r'^module ', text, re.M)) != 1 or 'module block_scheduler(' not in text:
    sys.exit('expected exactly the module block_scheduler')
if not re.search(r'^\s*clock_gate\s+u_pending_gate\b', text, re.M):
    sys.exit('clock_gate instance not kept')

# The converted module is fixed at the default SUBMODS, so an instance with another value stops
header_end = text.index(');', text.index('module block_scheduler(')) + 2
check = (f'\n  parameter SUBMODS = {submods};\n'
         f'  initial if (SUBMODS != {submods}) $fatal(1, "block_scheduler converted at SUBMODS = {submods}");\n')
open(sys.argv[2], 'w').write('// Generated by tests/fourstate/run.sh from rtl/lane/block_scheduler.sv. Do not edit.\n'
                             + text[:header_end] + check + text[header_end:])
EOF

# SRAM MODELS
# The kit's fakeram_256x64 model ORs the write data into the old word, so every sample
# read from a never-cleared word would be unknown. The replace-on-write model of the unit
# tests stands in for it.
rams=("$root/tests/unit/fakeram_256x64.sv" "$root/tb/models/fakeram7_128x64.sv")

# BUILD
iverilog -g2012 -o "$build/fourstate.vvp" -s fourstate_tb \
    "$build/cells.v" "${rams[@]}" "${rtl[@]}" "$here/fourstate_tb.sv" >"$build/iverilog.log" 2>&1 \
    || { grep -v 'sorry: constant selects' "$build/iverilog.log" | head -20 >&2; fail "iverilog failed"; }

# RUNS
# The three reset orders run side by side, one thread each.
declare -A process
for order in $orders; do
    timeout "$run_seconds" vvp -n "$build/fourstate.vvp" "${plusargs[@]}" +cycles=$cycles +order=$order \
        >"$build/$order.log" 2>&1 &
    process[$order]=$!
done

failed=0
for order in $orders; do
    status=0
    wait "${process[$order]}" || status=$?
    grep -E "^$order +" "$build/$order.log" || true
    if [ "$status" -ne 0 ]; then
        echo "fourstate: $order run ended with status $status (log $build/$order.log)" >&2
        failed=1
    elif grep -q '^FOURSTATE ERROR' "$build/$order.log"; then
        grep '^FOURSTATE ERROR' "$build/$order.log" >&2
        failed=1
    elif ! grep -qx "FOURSTATE $order PASS" "$build/$order.log"; then
        grep -qx "FOURSTATE $order FAIL" "$build/$order.log" \
            || echo "fourstate: $order run gave no verdict (log $build/$order.log)" >&2
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "FOURSTATE FAIL"
    exit 1
fi
echo "FOURSTATE PASS"
