import os
import shutil
import subprocess
from pathlib import Path

import pytest

from model import dsm_loop

ROOT = Path(__file__).resolve().parents[2]
BENCHES = Path(__file__).resolve().parent
BUILD = ROOT / 'build' / 'lane'
THREADS = 2

# The kit's own cell models stand behind the clock gate and clock mux wrappers.
KIT_CELLS = ('asap7sc7p5t_SEQ_RVT_TT_220101.v', 'asap7sc7p5t_AO_RVT_TT_201020.v',
             'asap7sc7p5t_INVBUF_RVT_TT_201020.v')


def kit_cells():
    flow_home = os.environ.get('FLOW_HOME')
    if not flow_home:
        pytest.fail('FLOW_HOME is not set, so the ASAP7 cell models cannot be found')
    folder = Path(flow_home) / 'platforms' / 'asap7' / 'verilog' / 'stdcell'
    files = [folder / name for name in KIT_CELLS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        pytest.fail(f'missing cell models: {missing}')
    return files


def build(bench, sources, variant=None):
    if shutil.which('verilator') is None:
        pytest.fail('verilator is not on PATH')
    folder = BUILD / (variant or bench)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    command = ['verilator', '--binary', '--timing', '-j', str(THREADS), '--top-module', bench,
               '--x-assign', 'unique', '--x-initial', 'unique',
               '-Wno-fatal', '-Wno-SPECIFYIGN', '-Wno-TIMESCALEMOD',
               '--Mdir', str(folder), '-o', bench]
    command += [str(source) for source in sources] + [str(BENCHES / f'{bench}.sv')]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        pytest.fail(f'{bench} did not build:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}')
    return folder / bench


def run(binary, *arguments):
    result = subprocess.run([str(binary), *arguments], capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    assert result.returncode == 0, output[-3000:]
    assert 'PASS' in output and 'FAIL' not in output, output[-3000:]
    return output


# Shortest synchronized resets that the gearbox handshake needs (12 and 2), and those that
# the shortest reset ports of the interface give at the gearbox (15 and 3).
RESET_LENGTHS = ((12, 2), (15, 3))

# The gearbox instantiates synchronizer, so the settling model is put in its place by a
# module of that name written into the build folder.
SETTLING_SHIM = '''// Written by tests/unit/test_lane_units.py to run the gearbox with synchronizer_settling.
module synchronizer #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  synchronizer_settling #(
    .WIDTH       (WIDTH),
    .RESET_VALUE (RESET_VALUE)
  ) u_settling (
    .clk      (clk),
    .reset    (reset),
    .data_in  (data_in),
    .data_out (data_out)
  );

endmodule
'''


def settling_sources():
    shim = BUILD / 'settling_shim' / 'synchronizer.sv'
    shim.parent.mkdir(parents=True, exist_ok=True)
    shim.write_text(SETTLING_SHIM)
    return [BENCHES / 'synchronizer_settling.sv', shim]


@pytest.mark.parametrize('synchronizer', ['synchronizer', 'synchronizer_settling'])
def test_gearbox_resets(synchronizer):
    sources = kit_cells() + [ROOT / 'rtl' / 'common' / 'clock_gate.sv', ROOT / 'rtl' / 'lane' / 'gearbox.sv']
    if synchronizer == 'synchronizer':
        sources.append(ROOT / 'rtl' / 'common' / 'synchronizer.sv')
    else:
        sources += settling_sources()
    binary = build('gearbox_tb', sources, variant=f'gearbox_tb_{synchronizer}')
    for seed in (1, 2, 3):
        for core_cycles, tx_cycles in RESET_LENGTHS:
            run(binary, '+verilator+rand+reset+2', f'+verilator+seed+{seed}',
                f'+core_reset_cycles={core_cycles}', f'+tx_reset_cycles={tx_cycles}')


def test_lane_registers():
    sources = [ROOT / 'rtl' / 'lane' / 'dsm_loop_pkg.sv', ROOT / 'rtl' / 'lane' / 'lane_regs.sv']
    binary = build('lane_regs_tb', sources)
    gains = [f'+gain{step}={value}' for step, value in enumerate(dsm_loop.GAIN_RESET)]
    run(binary, '+verilator+rand+reset+2', *gains,
        f'+soft={dsm_loop.SOFT_LIMIT_RESET}', f'+hard={dsm_loop.HARD_LIMIT_RESET}')
