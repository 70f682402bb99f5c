import math
import os
import random
import shutil
import subprocess
from dataclasses import dataclass, field
from pathlib import Path

import pytest

from model import dsm_loop

ROOT = Path(__file__).absolute().parents[2]
BUILD = ROOT / 'build' / 'dsp' / 'sub_modulator_tb'
SOURCES = [
    ROOT / 'rtl' / 'lane' / 'dsm_loop_pkg.sv',
    ROOT / 'rtl' / 'common' / 'clock_gate.sv',
    ROOT / 'rtl' / 'lane' / 'overload_control.sv',
    ROOT / 'rtl' / 'lane' / 'sub_modulator.sv',
    ROOT / 'tests' / 'unit' / 'sub_modulator_tb.sv',
]

PROLOGUE = 36             # loop cycle 0 of the first attempt is D + 36
REPLAY_START = 37         # loop cycle 0 of a replay is m + 37
FIRST_REQUEST = 35        # word 0 is asked for in loop cycle -35
SECOND_REQUEST = 19       # and word 1 in loop cycle -19
HANDOVER = 508            # first loop cycle that can run beside the next prologue
WORD0_LATENCY = 32        # longest wait for word 0, whose answer is due in loop cycle -3
RESET_CYCLES = 3
FIRST_FREE_CYCLE = 4      # the testbench holds reset in cycles 0 to 3
ALWAYS = 1 << 20


@dataclass
class Block:
    samples: list
    gap: int = 0
    allowance: int = ALWAYS
    latency: tuple = (1, WORD0_LATENCY)
    reset_after: int = 0
    gains: tuple = dsm_loop.GAIN_RESET
    soft: int = dsm_loop.SOFT_LIMIT_RESET
    hard: int = dsm_loop.HARD_LIMIT_RESET
    attempts: list = field(default_factory=list)
    dispatch: int = 0
    finish: int = 0
    start_state: tuple = ()
    carried: tuple = ()

    def words(self):
        packed = []
        for w in range(17):
            value = 0
            for position, sample in enumerate(self.samples[4 * w:4 * w + 4]):
                value |= (sample & 0xFFFF) << (16 * position)
            packed.append(value)
        return packed


# MODEL SIDE
def inherited(before, start):
    """Start state, carried loop resets and masked loop cycles of a first attempt with loop cycle 0 in start.

    before is (loop cycle 0, result) of the last pass of the sub-modulator.
    Its actions on H[542] and H[543] fall in loop cycles 544 and 545, and
    clear the held state or, once the next loop has started, its x[1] or x[2].
    """
    if before is None:
        return (0,) * dsm_loop.ORDER, (), -1
    first, result = before
    state = result['end_state']
    carried = []
    for m, _ in result['loop_resets']:
        if m >= dsm_loop.LOOP_CYCLES and first + m < start:
            state = (0,) * dsm_loop.ORDER
        elif m >= dsm_loop.LOOP_CYCLES:
            carried.append(first + m - start)
    quiet = first + result['loop_resets'][-1][0] + 2 - start if result['loop_resets'] else -1
    return state, tuple(carried), quiet


def expected_events(blocks):
    events = []
    before = None
    free = FIRST_FREE_CYCLE
    for index, block in enumerate(blocks):
        dispatch = free + block.gap
        block.attempts = []
        block_events = [(dispatch, 'G', str(index)), (dispatch + 1, 'B', '1')]
        start = dispatch + PROLOGUE
        step = 0
        x0, carried, quiet = inherited(before, start)
        block.dispatch = dispatch
        block.start_state = x0
        block.carried = (carried, quiet)
        while True:
            def allow(m, start=start):
                return start + m - dispatch <= block.allowance

            result = dsm_loop.simulate_attempt(x0, block.samples, block.gains[step], block.soft, block.hard, allow,
                                               gain_step=step, carried_resets=carried, quiet_through=quiet)
            carried, quiet = (), -1
            if step == 0:
                x0 = result['saved_state']
            block.attempts.append((step, result))
            end = dsm_loop.LOOP_CYCLES - 1 if result['replay_at'] is None else result['replay_at']
            block_events.append((start, 'L', ''))
            block_events.append((start - FIRST_REQUEST, 'Q', '0'))
            block_events.append((start - SECOND_REQUEST, 'Q', '1'))
            for w in range(15):
                if 32 * w + 16 <= end:
                    block_events.append((start + 32 * w + 16, 'Q', str(w + 2)))
            for w, word in result['words']:
                cycle = start + dsm_loop.word_cycle(w) if w < dsm_loop.WORDS - 1 else start + end + 1
                block_events.append((cycle, 'W', '%d %016x' % (w, word)))
            for m, refused in result['loop_resets']:
                block_events.append((start + m + 1, 'Z', ''))
                if refused:
                    block_events.append((start + m + 1, 'X', ''))
            if result['replay_at'] is not None:
                block_events.append((start + end + 1, 'P', ''))
                start = start + end + REPLAY_START
                step += 1
                continue
            finish = start + dsm_loop.LOOP_CYCLES
            block.finish = finish
            block_events.append((finish, 'D', ''))
            block_events.append((finish, 'S', ' '.join(str(value) for value in result['end_state'])))
            free = start + min(dsm_loop.LOOP_CYCLES, max(HANDOVER, dispatch + block.allowance + 1 - start))
            block_events.append((free, 'B', '0'))
            before = (start, result)
            break

        # A reset cuts the loop of the block before as well when it runs beside the prologue.
        if block.reset_after:
            reset_cycle = dispatch + block.reset_after
            assert reset_cycle <= free, 'the reset must come while the sub-modulator is busy'
            events = [event for event in events if event[0] <= reset_cycle]
            block_events = [event for event in block_events if event[0] <= reset_cycle]
            block_events.append((reset_cycle, 'R', ''))
            block_events.append((reset_cycle + 1, 'B', '0'))
            before = None
            free = reset_cycle + RESET_CYCLES
        events.extend(block_events)
    return sorted(events)


# SIMULATION SIDE
def kit_cells():
    # The kit's own model of the clock gate cell stands behind the wrapper.
    flow_home = os.environ.get('FLOW_HOME')
    assert flow_home, 'FLOW_HOME is not set, so the ASAP7 cell models cannot be found'
    cells = Path(flow_home) / 'platforms' / 'asap7' / 'verilog' / 'stdcell' / 'asap7sc7p5t_SEQ_RVT_TT_220101.v'
    assert cells.is_file(), 'missing cell models %s' % cells
    return cells


@pytest.fixture(scope='session')
def simulator():
    verilator = shutil.which('verilator')
    assert verilator, 'verilator is not on PATH'
    BUILD.mkdir(parents=True, exist_ok=True)
    command = [verilator, '--binary', '--timing', '-j', '2', '--top-module', 'sub_modulator_tb',
               '--x-assign', 'unique', '--x-initial', 'unique',
               '-Wno-fatal', '-Wno-SPECIFYIGN', '--Mdir', str(BUILD / 'obj'), '-o', 'sub_modulator_tb',
               str(kit_cells())] + [str(source) for source in SOURCES]
    run = subprocess.run(command, cwd=BUILD, capture_output=True, text=True, timeout=600)
    assert run.returncode == 0, run.stdout[-4000:] + run.stderr[-4000:]
    binary = BUILD / 'obj' / 'sub_modulator_tb'
    assert binary.is_file()
    return binary


def simulate(simulator, blocks, name, seed):
    stimulus = BUILD / (name + '.stim')
    trace = BUILD / (name + '.trace')
    trace.unlink(missing_ok=True)
    lines = [str(len(blocks))]
    for block in blocks:
        assert len(block.samples) == dsm_loop.SEGMENTS
        lines.append('%d %d %d %d %d %s %x %x' % (
            block.gap, block.allowance, block.latency[0], block.latency[1], block.reset_after,
            ' '.join('%x' % gain for gain in block.gains), block.soft, block.hard))
        lines.extend('%016x' % word for word in block.words())
    stimulus.write_text('\n'.join(lines) + '\n')
    run = subprocess.run([str(simulator), '+verilator+rand+reset+2', '+verilator+seed+%d' % seed,
                          '+stimulus=' + str(stimulus), '+trace=' + str(trace)],
                         cwd=BUILD, capture_output=True, text=True, timeout=120)
    assert run.returncode == 0, run.stdout[-4000:] + run.stderr[-4000:]
    events = []
    ended = False
    for line in trace.read_text().splitlines():
        kind, cycle, *rest = line.split(' ', 2)
        if kind == 'E':
            ended = True
            continue
        events.append((int(cycle), kind, rest[0] if rest else ''))
    assert ended, 'the simulation stopped before its end marker'
    return sorted(events)


def check(simulator, blocks, name, seed=1):
    # Answers (A) are traced for the timing checks only, so they are left out here.
    traced = simulate(simulator, blocks, name, seed)
    observed = [event for event in traced if event[1] != 'A']
    expected = expected_events(blocks)
    missing = [event for event in expected if event not in observed]
    extra = [event for event in observed if event not in expected]
    assert not missing and not extra, 'missing %s\nextra %s' % (missing[:8], extra[:8])
    return traced


def first_answers(events):
    """Loop cycle of the first answer after each dispatch."""
    found = []
    for dispatch, kind, _ in events:
        if kind == 'G':
            first = min(cycle for cycle, other, _ in events if other == 'A' and cycle > dispatch)
            found.append(first - dispatch - PROLOGUE)
    return found


# STIMULUS
def sine_block(rng, level_db, **settings):
    amplitude = 10 ** (level_db / 20) * 32767
    frequency = rng.uniform(0.01, 0.12)
    phase = rng.uniform(0, 2 * math.pi)
    samples = [int(round(amplitude * math.sin(2 * math.pi * frequency * i + phase))) for i in range(68)]
    return Block(samples=samples, **settings)


def clipped(value):
    return max(-32768, min(32767, value))


def steps_of(block):
    return [step for step, _ in block.attempts]


def replays(blocks):
    return sum(1 for block in blocks for _, result in block.attempts if result['replay_at'] is not None)


def loop_resets(blocks):
    return sum(len(result['loop_resets']) for block in blocks for _, result in block.attempts)


def hard_for_first_hit(block, state, target):
    """Hard limit whose first hit in the first attempt is on x[target], or None."""
    scaled = [dsm_loop.scale_sample(s, block.gains[0]) for s in block.samples]
    soft = dsm_loop.thresholds(block.soft)
    x = list(state)
    levels = []
    for n in range(dsm_loop.LOOP_CYCLES + 1):
        levels.append(max(-(-abs(value) >> shift) - 1 for value, shift in zip(x, dsm_loop.LIMIT_SHIFTS)))
        if n < dsm_loop.LOOP_CYCLES:
            x = dsm_loop.update(x, dsm_loop.interpolated_input(scaled, n), dsm_loop.output_bit(x), soft)
    hard = max(levels[:target]) + 1
    if levels[target] >= hard and hard <= 0xFFFF:
        return hard
    return None


# TESTS
def test_random_blocks(simulator):
    # Some blocks run out of replay time at dispatch or inside the loop, so the
    # next block's prologue runs beside their last loop cycles.
    rng = random.Random(1)
    blocks = [sine_block(rng, rng.uniform(-12, -3), gap=rng.choice([0, 0, 1, 5]),
                         allowance=rng.choice([ALWAYS, 0, PROLOGUE + 520]),
                         latency=(1, rng.choice([4, 16, WORD0_LATENCY]))) for _ in range(8)]
    check(simulator, blocks, 'random')
    assert replays(blocks) == 0
    assert sum(1 for block, following in zip(blocks, blocks[1:]) if following.dispatch < block.finish) >= 2


def test_word0_deadline(simulator):
    # Word 0 answered in loop cycle -3 is in time. One cycle later the sample
    # misses the first segment, which starts from the product left by the
    # block before, so the bits of the second block must differ from the model.
    rng = random.Random(2)
    blocks = [sine_block(rng, -6, latency=(WORD0_LATENCY, WORD0_LATENCY)) for _ in range(2)]
    traced = check(simulator, blocks, 'word0_in_time')
    assert first_answers(traced) == [-3, -3]

    late = [blocks[0], Block(samples=blocks[1].samples, latency=(WORD0_LATENCY + 1, WORD0_LATENCY + 1))]
    traced = simulate(simulator, late, 'word0_late', 1)
    expected = expected_events(late)
    assert first_answers(traced) == [-3, -2]
    control = [event for event in traced if event[1] in 'GLQPZXBD']
    assert control == [event for event in expected if event[1] in 'GLQPZXBD']
    second = [cycle for cycle, kind, _ in expected if kind == 'G'][1]
    observed_words = [event for event in traced if event[1] == 'W' and event[0] > second]
    expected_words = [event for event in expected if event[1] == 'W' and event[0] > second]
    assert [(cycle, text.split()[0]) for cycle, _, text in observed_words] \
        == [(cycle, text.split()[0]) for cycle, _, text in expected_words]
    assert observed_words[0] != expected_words[0]


def test_all_gain_steps(simulator):
    # A hard limit of 0 hits on every state that is not zero, so every
    # attempt resets on x[0], replays on x[4], and step 3 resets the loop
    # every four cycles.
    rng = random.Random(3)
    blocks = [sine_block(rng, -6),
              sine_block(rng, -6, hard=0, latency=(1, 20)),
              sine_block(rng, -6, gap=3)]
    check(simulator, blocks, 'steps')
    assert steps_of(blocks[1]) == [0, 1, 2, 3]
    assert loop_resets(blocks[1:2]) > 100


def test_overload_replays(simulator):
    # Full-scale square input at gains above unity drives the states past
    # the hard limit, and the lower gain steps settle it.
    rng = random.Random(4)
    blocks = []
    for k in range(4):
        period = rng.randint(6, 20)
        samples = [32767 if (i // period) % 2 else -32768 for i in range(68)]
        blocks.append(Block(samples=samples, gains=(0xFFF, 0xC00, 0x800, 0x400), soft=0x8000,
                            hard=0x8800, gap=k % 2, latency=(1, 24)))
    check(simulator, blocks, 'overload')
    assert replays(blocks) >= 6


def test_replay_refused_for_time(simulator):
    # The second block has no time for a replay at all. The third has time
    # for its first replay only, so a later hit is refused and resets the loop.
    rng = random.Random(5)
    blocks = [sine_block(rng, -6),
              sine_block(rng, -6, hard=0x0400, allowance=0),
              sine_block(rng, -6, hard=0x0400)]
    expected_events(blocks)
    blocks[2].allowance = PROLOGUE + blocks[2].attempts[0][1]['replay_at']
    traced = check(simulator, blocks, 'refused')
    assert sum(1 for event in traced if event[1] == 'X') >= 2
    assert steps_of(blocks[1]) == [0]
    assert any(refused for _, refused in blocks[1].attempts[0][1]['loop_resets'])
    assert steps_of(blocks[2]) == [0, 1]
    assert any(refused for _, refused in blocks[2].attempts[1][1]['loop_resets'])


def block_with_first_hit(rng, blocks, target, **settings):
    """A block whose first attempt first hits on x[target], after the given blocks."""
    probe = Block(samples=[0] * dsm_loop.SEGMENTS, **settings)
    expected_events(blocks + [probe])
    assert probe.carried[0] == () and probe.carried[1] < 2
    for _ in range(400):
        block = sine_block(rng, -9, gains=(0xFFF, 0x600, 0x400, 0x300), **settings)
        for i in range(60, 68):
            block.samples[i] = clipped(block.samples[i] + rng.randint(-40000, 40000))
        hard = hard_for_first_hit(block, probe.start_state, target)
        if hard is not None:
            block.hard = hard
            return block
    pytest.fail('no block found with its first hit on x[%d]' % target)


def test_hits_in_last_cycles(simulator):
    # The first hit is placed on x[541], x[542] and x[543], so the action
    # falls in loop cycle 543, the last one that can replay, and in loop
    # cycles 544 and 545, after the loop has stopped. Those two reset the
    # state that the loop left, and the next block starts from zero.
    rng = random.Random(6)
    blocks = []
    for target in (541, 542, 543):
        blocks.append(block_with_first_hit(rng, blocks, target))
    blocks.append(sine_block(rng, -6))
    check(simulator, blocks, 'last_cycles')
    assert blocks[0].attempts[0][1]['replay_at'] == 543
    assert [block.attempts[0][1]['loop_resets'] for block in blocks[1:3]] == [[(544, True)], [(545, True)]]
    assert blocks[3].start_state == (0,) * dsm_loop.ORDER


def test_tail_hits_beside_next_block(simulator):
    # Blocks without replay time hand over from loop cycle 508, so the next
    # block's loop starts right after loop cycle 543, or one cycle later with
    # a gap. H[542] and H[543] then act in its loop cycles 0 and 1 and clear
    # its x[1] or x[2], or the state it would start from. The last follower
    # has a hard limit below its start state, whose flags the action in its
    # loop cycle 1 masks.
    rng = random.Random(10)
    blocks = [sine_block(rng, -6)]
    for target, gap in ((542, 0), (543, 0), (543, 1), (542, 1), (543, 0)):
        blocks.append(block_with_first_hit(rng, blocks, target, allowance=0))
        blocks.append(sine_block(rng, -6, gap=gap))
    expected_events(blocks)
    masked = blocks[-1]
    masked.hard = max(0, max(-(-abs(value) >> shift) - 1 for value, shift
                             in zip(masked.start_state, dsm_loop.LIMIT_SHIFTS)))
    check(simulator, blocks, 'tail_beside')
    hits = [block.attempts[0][1] for block in blocks[1::2]]
    followers = blocks[2::2]
    assert [result['loop_resets'] for result in hits] == [[(544, True)], [(545, True)], [(545, True)],
                                                          [(544, True)], [(545, True)]]
    assert [block.dispatch - hit.finish for hit, block in zip(blocks[1::2], followers)] == [-36, -36, -35, -35, -36]
    assert [block.carried for block in followers] == [((0,), 2), ((1,), 3), ((0,), 2), ((), 1), ((1,), 3)]
    assert followers[3].start_state == (0,) * dsm_loop.ORDER
    for k in (0, 1, 2, 4):
        assert followers[k].start_state == hits[k]['end_state'] != (0,) * dsm_loop.ORDER
    first = masked.attempts[0][1]
    assert all(m > 3 for m, _ in first['loop_resets']) and first['replay_at'] != 2
    unmasked = dsm_loop.simulate_attempt(masked.start_state, masked.samples, masked.gains[0], masked.soft,
                                         masked.hard, lambda m: True)
    assert unmasked['loop_resets'][0] == (2, False)


def test_replay_beside_word_traffic(simulator):
    # With every answer 10 cycles after its request, a replay in loop cycle
    # 26 meets the answer for word 2, one in cycle 47 the cycle that decides
    # the request for word 3, one in cycle 48 that request itself, and one in
    # cycle 95 the cycle that completes word 0, which must not be sent.
    rng = random.Random(9)
    blocks = []
    for target in (24, 45, 46, 93):
        blocks.append(block_with_first_hit(rng, blocks, target, latency=(10, 10)))
    check(simulator, blocks, 'word_traffic')
    assert [block.attempts[0][1]['replay_at'] for block in blocks] == [26, 47, 48, 95]


def test_soft_limit(simulator):
    rng = random.Random(7)
    blocks = [sine_block(rng, -1, soft=0x2800, hard=0xFFFF, gains=(0xC00, 0x800, 0x600, 0x400))
              for _ in range(4)]
    check(simulator, blocks, 'soft_limit')

    # The clamp must have acted, so the bits differ from an unclamped loop.
    state = (0,) * dsm_loop.ORDER
    for block in blocks:
        free = dsm_loop.simulate_attempt(state, block.samples, block.gains[0], 0xFFFF, 0xFFFF,
                                         lambda m: False)
        assert free['bits'] != block.attempts[0][1]['bits']
        state = block.attempts[-1][1]['end_state']


def test_reset_in_pass(simulator):
    # Resets in the loop, in a prologue, in the last loop cycles and in a
    # prologue beside the loop of the block before must all leave the next
    # block starting from zero.
    rng = random.Random(8)
    blocks = [sine_block(rng, -6),
              sine_block(rng, -6, hard=0x0800, reset_after=PROLOGUE + 300, latency=(1, 20)),
              sine_block(rng, -6, gap=2),
              sine_block(rng, -6, reset_after=10),
              sine_block(rng, -6),
              sine_block(rng, -6, reset_after=PROLOGUE + 540),
              sine_block(rng, -6, allowance=0),
              sine_block(rng, -6, reset_after=20),
              sine_block(rng, -6)]
    check(simulator, blocks, 'reset')
    assert all(blocks[k].start_state == (0,) * dsm_loop.ORDER for k in (2, 4, 6, 8))
