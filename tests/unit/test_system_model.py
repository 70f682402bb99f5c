import pytest

from model import system

# SCRIPTED LOOP
# Stands in for the loop model so that every scheduling rule can be set up
# exactly. Block k carries the sample value k, and hits[(k, step)] lists the
# loop cycles n of hard-limit hits in that attempt.


class ScriptedLoop:
    GAIN_RESET = (0x800, 0x600, 0x400, 0x300)
    SOFT_LIMIT_RESET = 0x100
    HARD_LIMIT_RESET = 0x200

    def __init__(self, hits=None):
        self.hits = hits or {}
        self.calls = []

    def simulate_attempt(self, x0, samples, gain_code, soft_limit, hard_limit, allow_replay, gain_step):
        block = samples[system.WARM_UP_SAMPLES]
        step = self.GAIN_RESET.index(gain_code)
        assert step == gain_step
        self.calls.append((block, step, tuple(x0), list(samples)))
        loop_resets = []
        ignore_through = -1
        for n in sorted(self.hits.get((block, step), [])):
            m = n + 2
            if n <= ignore_through:
                continue
            if n > 0 and allow_replay(m):
                return {'bits': [], 'replay_at': m, 'loop_resets': loop_resets, 'end_state': None,
                        'words': [(w, block) for w in range(7) if 95 + 64 * w <= m]}
            loop_resets.append((m, False))
            ignore_through = m
        words = [(w, (block << 8) | (step << 4) | w) for w in range(8)]
        return {'bits': [], 'replay_at': None, 'loop_resets': loop_resets,
                'end_state': (block + 1,) * 7, 'words': words}


def block_stream(blocks, spacing=2):
    beats = [(k,) * system.LANES for k in range(blocks) for _ in range(system.BLOCK_SAMPLES)]
    offers = [256 + spacing * i for i in range(len(beats))]
    return beats, offers


def run_lane(blocks, hits=None, latency=1280, spacing=2):
    loop = ScriptedLoop(hits)
    beats, offers = block_stream(blocks, spacing)
    registers = system.apply_writes([(system.RELEASE_LATENCY_ADDRESS, latency)], loop)
    ready = system.ready_cycles(system.transfer_cycles(offers))
    samples = [beat[0] for beat in beats]
    return system.simulate_lane(samples, ready, registers, 0, loop), loop


# SCHEDULE CHECKER
def check_schedule(lane):
    busy = {}
    previous = None
    for block in lane.blocks:
        assert block.dispatch >= block.ready + system.READY_TO_DISPATCH
        if previous is not None:
            assert block.dispatch > previous.dispatch, 'two dispatches in one cycle'
        for s in range(system.SUBMODS):
            idle = busy.get(s, -1) < block.dispatch
            if s == block.submod:
                assert idle, f'block {block.index} dispatched to busy sub-modulator {s}'
                break
            assert not idle, f'block {block.index} skipped idle sub-modulator {s}'
        first = block.attempts[0]
        assert first.start == block.dispatch + system.DISPATCH_TO_LOOP
        for before, after in zip(block.attempts, block.attempts[1:]):
            assert after.start == before.start + before.replay_at + system.ACTION_TO_LOOP
            assert after.step == before.step + 1
        assert block.final_end == block.attempts[-1].start + system.LAST_LOOP_CYCLE
        busy[block.submod] = block.final_end
        previous = block


# INGEST
def test_ready_alternates_from_ready_start():
    transfers = system.transfer_cycles([0] * 6)
    first = system.READY_START + 1
    assert transfers == [first + 2 * i for i in range(6)]


def test_source_holds_beat_until_taken():
    first = system.READY_START + 1
    offers = [first + 1, first + 2, first + 40, first + 41]
    assert system.transfer_cycles(offers) == [first + 2, first + 4, first + 40, first + 42]


def test_ready_cycle_follows_last_beat_of_block():
    transfers = system.transfer_cycles([256 + 2 * i for i in range(128)])
    assert system.ready_cycles(transfers) == [transfers[63] + system.INGEST_TO_WRITE,
                                              transfers[127] + system.INGEST_TO_WRITE]


def test_warm_up_samples():
    samples = list(range(1000, 1000 + 3 * 64))
    assert system.block_samples(samples, 0)[:4] == [0, 0, 0, 0]
    assert system.block_samples(samples, 2)[:5] == [1124, 1125, 1126, 1127, 1128]
    assert len(system.block_samples(samples, 1)) == 68


# DISPATCH
def test_dispatch_to_lowest_idle():
    lane, _ = run_lane(14)
    check_schedule(lane)
    assert [block.submod for block in lane.blocks[:7]] == [0, 1, 2, 3, 4, 0, 1]


def test_dispatch_under_replays():
    hits = {(k, 0): [530] for k in range(2, 20)}
    hits.update({(k, 1): [40] for k in range(2, 20, 3)})
    lane, _ = run_lane(24, hits)
    check_schedule(lane)
    assert any(block.dispatch > block.ready + system.READY_TO_DISPATCH for block in lane.blocks)


def test_checker_rejects_wrong_submod():
    lane, _ = run_lane(8)
    lane.blocks[6].submod = 2
    with pytest.raises(AssertionError):
        check_schedule(lane)


def test_checker_rejects_double_dispatch():
    lane, _ = run_lane(8)
    lane.blocks[3].dispatch = lane.blocks[2].dispatch
    with pytest.raises(AssertionError):
        check_schedule(lane)


def test_start_state_carried_and_saved():
    hits = {(5, 0): [300]}
    lane, loop = run_lane(8, hits)
    submod = {block.index: block.submod for block in lane.blocks}
    assert submod[0] == submod[5]
    block5 = [call for call in loop.calls if call[0] == 5]
    assert [call[1] for call in block5] == [0, 1]
    assert block5[0][2] == block5[1][2] == (1,) * 7
    assert loop.calls[0][2] == (0,) * 7


# REPLAY ADMISSION
def admission(remaining):
    # Hit on x[298] acts in loop cycle 300 of block 3's first attempt.
    probe, _ = run_lane(4)
    start = probe.blocks[3].dispatch + system.DISPATCH_TO_LOOP
    latency = start + 300 + remaining - probe.blocks[3].ready
    lane, _ = run_lane(4, {(3, 0): [298]}, latency=latency)
    return lane.blocks[3]


def test_replay_admitted_at_608():
    block = admission(608)
    assert block.replays == 1
    assert block.attempts[1].start == block.attempts[0].start + 300 + 33
    assert block.margin == system.RELEASE_MARGIN


def test_replay_refused_at_607():
    block = admission(607)
    assert block.replays == 0
    assert block.attempts[0].loop_resets == [(300, True)]


def test_no_replay_after_step_3():
    hits = {(2, step): [100] for step in range(4)}
    lane, _ = run_lane(4, hits, latency=2000)
    block = lane.blocks[2]
    assert block.replays == 3
    assert block.attempts[3].loop_resets == [(102, False)]


def test_hit_on_start_state_resets():
    lane, _ = run_lane(4, {(1, 0): [0, 200]})
    block = lane.blocks[1]
    assert block.attempts[0].loop_resets[0] == (2, False)
    assert block.replays == 1


# SLOTS AND RELEASE
@pytest.mark.parametrize('latency', [700, 1024, 1280, 1400])
def test_slots_within_bound(latency):
    hits = {(k, 0): [544] for k in range(40)}
    hits.update({(k, 1): [60] for k in range(0, 40, 2)})
    lane, _ = run_lane(40, hits, latency=latency)
    check_schedule(lane)
    assert lane.slots_in_use_max <= (latency + 136) // 128
    assert not lane.exhausted
    assert lane.counts['late'] == 0


def test_pool_exhaustion_flagged():
    hits = {(k, 0): [544] for k in range(40)}
    lane, _ = run_lane(40, hits, latency=2047)
    assert lane.slots_in_use_max > system.SLOTS
    assert lane.exhausted


def test_release_order():
    beats, offers = block_stream(12)
    offers = [offer + (i // 50) * 37 for i, offer in enumerate(offers)]
    loop = ScriptedLoop()
    stream = system.simulate_stream(beats, offers, [], loop)
    releases = [block.release for block in stream.lanes[3].blocks]
    assert releases == [ready + 1280 for ready in stream.ready]
    assert all(b - a >= 128 for a, b in zip(releases, releases[1:]))
    assert len({b - a for a, b in zip(releases, releases[1:])}) > 1


def test_forced_late_block():
    lane, _ = run_lane(6, latency=560)
    assert all(block.late for block in lane.blocks)
    assert lane.counts['late'] == 6
    assert lane.counts['blocks'] == 6
    assert not lane.uncertain


def test_on_time_margin():
    lane, _ = run_lane(6, latency=700)
    assert not any(block.late for block in lane.blocks)
    assert min(block.margin for block in lane.blocks) == 700 - system.READY_TO_DISPATCH - system.DISPATCH_TO_LOOP - 546


def test_final_words_come_from_final_attempt():
    lane, _ = run_lane(4, {(2, 0): [400]})
    block = lane.blocks[2]
    assert block.words == [(2 << 8) | (1 << 4) | w for w in range(8)]


def test_counts():
    hits = {(1, 0): [100], (1, 1): [520], (3, 0): [0]}
    lane, _ = run_lane(5, hits, latency=1280)
    assert lane.counts == {'replays': 1, 'loop_resets': 2, 'blocks': 5, 'late': 0}


def test_register_writes():
    loop = ScriptedLoop()
    registers = system.apply_writes([(0x004, 900), (0x400 + 0x80 * 3 + 0x08, 0x123),
                                     (0x400 + 0x80 * 7 + 0x10, 0x55), (0x400 + 0x14, 0x66)], loop)
    assert registers.latency == 900
    assert registers.gains[3] == [0x800, 0x600, 0x123, 0x300]
    assert registers.soft_limits[7] == 0x55
    assert registers.hard_limits[0] == 0x66
    with pytest.raises(ValueError):
        registers.write(0x400 + 0x18, 1)
