import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / 'build' / 'top' / 'unit'
THREADS = '2'
BUILD_TIMEOUT = 900
RUN_TIMEOUT = 120


def kit_path(*parts):
    flow_home = os.environ.get('FLOW_HOME')
    if not flow_home:
        pytest.fail('FLOW_HOME is not set, so the ASAP7 cell and SRAM models cannot be found')
    path = Path(flow_home, 'platforms', 'asap7', *parts)
    if not path.exists():
        pytest.fail(f'missing kit file {path}')
    return path


def kit_cells():
    return [kit_path('verilog', 'stdcell', name) for name in (
        'asap7sc7p5t_SEQ_RVT_TT_220101.v',
        'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
        'asap7sc7p5t_AO_RVT_TT_201020.v')]


def rtl(*names):
    return [ROOT / 'rtl' / name for name in names]


# BENCHES
def release_sources():
    return [ROOT / 'tb' / 'models' / 'fakeram7_128x64.sv',
            *rtl('top/release_ram.sv', 'top/release_buffer.sv'),
            HERE / 'release_reset_tb.sv']


def control_sources():
    return [*kit_cells(),
            kit_path('verilog', 'fakeram_256x64.v'),
            ROOT / 'tb' / 'models' / 'fakeram7_128x64.sv',
            *sorted((ROOT / 'rtl' / 'common').glob('*.sv')),
            *sorted((ROOT / 'rtl' / 'top').glob('*.sv')),
            HERE / 'lane_stand_in.sv',
            HERE / 'control_reset_tb.sv']


def sample_sources():
    return [*kit_cells(),
            HERE / 'fakeram_256x64.sv',
            *rtl('common/clock_gate.sv', 'top/stream_ingest.sv', 'top/sample_ram.sv', 'top/sample_buffer.sv'),
            HERE / 'sample_buffer_tb.sv']


BENCHES = {
    'release_reset_tb': ('release_buffer', release_sources),
    'sample_buffer_tb': ('sample_buffer', sample_sources),
    'control_reset_tb': ('control_regs', control_sources),
}


def build_and_run(top, sources):
    verilator = shutil.which('verilator')
    if verilator is None:
        pytest.fail('verilator is not on PATH')
    for source in sources:
        if not source.exists():
            pytest.fail(f'missing source {source}')

    object_dir = BUILD / top
    if object_dir.exists():
        shutil.rmtree(object_dir)
    object_dir.mkdir(parents=True)
    command = [verilator, '--binary', '--timing', '-j', THREADS,
               '-Wno-fatal', '--timescale', '1ns/1ps',
               '--top-module', top, '-Mdir', str(object_dir), *map(str, sources)]
    built = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_TIMEOUT)
    (object_dir / 'build.log').write_text(built.stdout + built.stderr)
    assert built.returncode == 0, f'{top} did not build:\n{built.stderr[-3000:]}'

    ran = subprocess.run([str(object_dir / f'V{top}')], capture_output=True, text=True,
                         timeout=RUN_TIMEOUT, cwd=object_dir)
    (object_dir / 'run.log').write_text(ran.stdout + ran.stderr)
    return ran


@pytest.mark.parametrize('top', sorted(BENCHES))
def test_top_unit(top):
    unit, sources = BENCHES[top]
    ran = build_and_run(top, sources())
    failures = [line for line in ran.stdout.splitlines() if line.startswith('FAIL')]
    assert ran.returncode == 0 and not failures, '\n'.join(failures) + ran.stderr[-3000:]
    assert f'PASS {unit}' in ran.stdout, f'{top} ended without its pass line'
