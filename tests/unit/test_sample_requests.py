import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BENCHES = Path(__file__).resolve().parent
BUILD = Path(os.environ.get('UNIT_BUILD', ROOT / 'build' / 'lane'))
THREADS = 2

KIT_CELLS = ('asap7sc7p5t_SEQ_RVT_TT_220101.v', 'asap7sc7p5t_AO_RVT_TT_201020.v',
             'asap7sc7p5t_INVBUF_RVT_TT_201020.v')

PROLOGUE = 36           # word 0 is asked for in D + 1 or m + 2, loop cycle 0 is 35 cycles later
SECOND_REQUEST = 16     # word 1 is asked for 16 cycles after word 0
LAST_REQUEST = 464      # loop cycle of the request of word 16
HANDOVER = 508          # loop cycle of a dispatch beside the loop
ANSWER_BOUND = 7        # the top's answer bound of the interface


# REQUEST PATTERNS
def attempt(sub, first, action=543):
    """Requests of an attempt that asks for word 0 in cycle first and acts in loop cycle action."""
    start = first + PROLOGUE - 1
    requests = [(first, sub, 0), (first + SECOND_REQUEST, sub, 1)]
    requests += [(start + 32 * w + 16, sub, w + 2) for w in range(15)
                 if 32 * w + 16 <= min(action, LAST_REQUEST)]
    return requests


def replay(sub, first, action):
    """An attempt that replays in loop cycle action, and the attempt that follows it."""
    following = first + PROLOGUE - 1 + action + 2
    return attempt(sub, first, action) + attempt(sub, following)


# Five replays within seven cycles, each after a loop word asked in the cycles
# before its action, so that each new attempt drops one stale request.
STALE_BURST = (replay(0, -247, 209) + replay(1, -372, 336) + replay(2, -504, 464)
               + replay(3, -435, 401) + replay(4, -312, 274))

# Three replays and a dispatch within four cycles next to a running loop. With
# answers at the bound the latest word 0 arrives 13 cycles before loop cycle -3.
REPLAY_BURST = (attempt(1, -2) + attempt(2, -235) + replay(0, -341, 304) + replay(3, -500, 464)
                + replay(4, -278, 240))

# Four dispatches in four cycles next to a running loop
DISPATCH_BURST = attempt(1, -467) + attempt(3, 0) + attempt(2, 1) + attempt(0, 2) + attempt(4, 3)


def handover(sub, first):
    """An attempt, and the next block dispatched beside its loop in loop cycle 508."""
    return attempt(sub, first) + attempt(sub, first + PROLOGUE - 1 + HANDOVER + 1)


# Five dispatches in five cycles, each beside the loop of the block before
HANDOVER_BURST = [request for sub in range(5) for request in handover(sub, sub - 543)]

PATTERNS = {'stale_burst': STALE_BURST, 'replay_burst': REPLAY_BURST, 'dispatch_burst': DISPATCH_BURST,
            'handover_burst': HANDOVER_BURST}


# BENCH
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


def build(bench, sources, parameters=()):
    if shutil.which('verilator') is None:
        pytest.fail('verilator is not on PATH')
    folder = BUILD / bench
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    command = ['verilator', '--binary', '--timing', '-j', str(THREADS), '--top-module', bench,
               '--x-assign', 'unique', '--x-initial', 'unique', '-Wno-fatal', '-Wno-SPECIFYIGN',
               '-Wno-TIMESCALEMOD', '--timescale', '1ns/1ps', '--Mdir', str(folder), '-o', bench, *parameters]
    command += [str(source) for source in kit_cells() + sources] + [str(BENCHES / f'{bench}.sv')]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        pytest.fail(f'{bench} did not build:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}')
    return folder / bench


@pytest.fixture(scope='module')
def bench():
    return build('block_scheduler_tb', [ROOT / 'rtl' / 'common' / 'clock_gate.sv',
                                        ROOT / 'rtl' / 'lane' / 'block_scheduler.sv'])


def run_pattern(binary, name, answer_latency):
    requests = sorted(PATTERNS[name])
    base = requests[0][0]
    listing = binary.parent / f'{name}.txt'
    listing.write_text(''.join(f'{cycle - base} {sub} {word}\n' for cycle, sub, word in requests))
    result = subprocess.run([str(binary), f'+list={listing}', f'+answer={answer_latency}'],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


@pytest.mark.parametrize('name', sorted(PATTERNS))
def test_word_deadlines(bench, name):
    code, output = run_pattern(bench, name, ANSWER_BOUND)
    assert code == 0 and 'PASS block_scheduler' in output and 'FAIL' not in output, output[-3000:]


def test_late_answers_are_seen(bench):
    # Answers five cycles beyond the bound make word 0 of the replay burst late.
    code, output = run_pattern(bench, 'replay_burst', ANSWER_BOUND + 5)
    assert code != 0 and 'word 0 asked' in output, output[-3000:]


# SAMPLE BUFFER
@pytest.fixture(scope='module')
def answer_bench():
    sources = [BENCHES / 'fakeram_256x64.sv', ROOT / 'rtl' / 'common' / 'clock_gate.sv',
               *(ROOT / 'rtl' / 'top' / name for name in ('stream_ingest.sv', 'sample_ram.sv', 'sample_buffer.sv'))]
    return build('sample_answer_tb', sources, [f'-GANSWER_BOUND={ANSWER_BOUND}'])


@pytest.mark.parametrize('seed', [1, 2, 3])
def test_sample_buffer_answer_bound(answer_bench, seed):
    result = subprocess.run([str(answer_bench), f'+verilator+seed+{seed}'], capture_output=True, text=True,
                            timeout=300)
    output = result.stdout + result.stderr
    assert result.returncode == 0 and 'PASS sample_answer' in output and 'FAIL' not in output, output[-3000:]
