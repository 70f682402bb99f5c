import pytest

from model import make_cases, system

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

    def simulate_attempt(self, x0, samples, gain_code, soft_limit, hard_limit, allow_replay, gain_step,
                         carried_resets=(), quiet_through=-1):
        block = samples[system.WARM_UP_SAMPLES]
        self.calls.append((block, gain_step, tuple(x0), list(samples), gain_code, hard_limit,
                           tuple(carried_resets), quiet_through))
        loop_resets = []
        saved_state = (0,) * 7 if 0 in self.hits.get((block, gain_step), []) else tuple(x0)
        for n in sorted(self.hits.get((block, gain_step), [])):
            m = n + 2
            if m <= quiet_through:
                continue
            if 0 < n <= 541 and gain_step < 3 and allow_replay(m):
                return {'bits': [], 'replay_at': m, 'loop_resets': loop_resets, 'end_state': None,
                        'saved_state': saved_state, 'words': [(w, block) for w in range(7) if 96 + 64 * w <= m]}
            loop_resets.append((m, n > 0 and gain_step < 3))
            quiet_through = m + 2
        words = [(w, (block << 8) | (gain_step << 4) | w) for w in range(8)]
        return {'bits': [], 'replay_at': None, 'loop_resets': loop_resets,
                'end_state': (block + 1,) * 7, 'saved_state': saved_state, 'words': words}


def block_stream(blocks, spacing=2):
    beats = [(k,) * system.LANES for k in range(blocks) for _ in range(system.BLOCK_SAMPLES)]
    offers = [256 + spacing * i for i in range(len(beats))]
    return beats, offers


def run_lane(blocks, hits=None, latency=system.LATENCY_RESET, spacing=2):
    loop = ScriptedLoop(hits)
    beats, offers = block_stream(blocks, spacing)
    registers = system.apply_writes([(system.RELEASE_LATENCY_ADDRESS, latency)], loop)
    ready = system.ready_cycles(system.transfer_cycles(offers))
    samples = [beat[0] for beat in beats]
    return system.simulate_lane(samples, ready, registers, 0, loop), loop


# SCHEDULE CHECKER
def first_free_cycle(block):
    """First cycle from loop cycle 508 of the final attempt in which no replay can be admitted, or loop cycle 544."""
    start = block.attempts[-1].start
    cycle = start + 508
    while cycle < start + 544 and block.release - cycle >= 593:
        cycle += 1
    return cycle


def check_schedule(lane):
    free_from = {}
    previous = None
    for block in lane.blocks:
        assert block.dispatch >= block.ready + system.READY_TO_DISPATCH
        if previous is not None:
            assert block.dispatch > previous.dispatch, 'two dispatches in one cycle'
        idle = [s for s in range(system.SUBMODS) if free_from.get(s, 0) <= block.dispatch]
        assert idle and block.submod == idle[0], f'block {block.index} not on the lowest free sub-modulator'
        if block.dispatch > max(block.ready + system.READY_TO_DISPATCH, previous.dispatch + 1 if previous else 0):
            assert block.dispatch in free_from.values(), f'block {block.index} waited with a sub-modulator free'
        first = block.attempts[0]
        assert first.start == block.dispatch + system.DISPATCH_TO_LOOP
        for before, after in zip(block.attempts, block.attempts[1:]):
            assert after.start == before.start + before.replay_at + system.ACTION_TO_LOOP
            assert after.step == before.step + 1
        assert block.final_end == block.attempts[-1].start + 543
        assert block.free_from == first_free_cycle(block)
        free_from[block.submod] = block.free_from
        previous = block


# INGEST
def test_ready_in_even_cycles():
    assert system.transfer_cycles([0] * 6) == [0, 2, 4, 6, 8, 10]


def test_source_holds_beat_until_taken():
    assert system.transfer_cycles([1, 2, 40, 41, 41]) == [2, 4, 40, 42, 44]


def test_ready_cycle_follows_last_beat_of_block():
    transfers = system.transfer_cycles([256 + 2 * i for i in range(128)])
    assert system.ready_cycles(transfers) == [transfers[63] + 3, transfers[127] + 3]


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
    assert all(block.dispatch == block.ready + 2 for block in lane.blocks)


def test_dispatch_under_replays():
    hits = {(k, 0): [330] for k in range(2, 20)}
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
    lane, loop = run_lane(8, {(5, 0): [300]})
    submod = {block.index: block.submod for block in lane.blocks}
    assert submod[0] == submod[5]
    block5 = [call for call in loop.calls if call[0] == 5]
    assert [call[1] for call in block5] == [0, 1]
    assert block5[0][2] == block5[1][2] == (1,) * 7
    assert loop.calls[0][2] == (0,) * 7


def test_start_state_over_hard_limit_saves_zero():
    # Block 5 starts from x[544] of block 0, which its hard limit flags, so
    # its replay starts from zero, as the reset in its loop cycle 2 left it.
    lane, loop = run_lane(8, {(5, 0): [0, 300]})
    block5 = [call for call in loop.calls if call[0] == 5]
    assert [call[1] for call in block5] == [0, 1]
    assert block5[0][2] == (1,) * 7
    assert block5[1][2] == (0,) * 7
    assert lane.blocks[5].attempts[0].loop_resets == [(2, False)]


# HANDOVER
def holders(lane):
    """(holder, next block) for every block that waited for its sub-modulator."""
    pairs = []
    for block in lane.blocks:
        if block.dispatch > block.ready + system.READY_TO_DISPATCH:
            holder = [other for other in lane.blocks if other.submod == block.submod and other.index < block.index][-1]
            pairs.append((holder, block))
    return pairs


def test_handover_from_loop_cycle_508():
    # Every block hits in loop cycle 300 and replays while time allows, which
    # holds a sub-modulator for up to 881 cycles, so later blocks wait. A
    # holder has less than 593 cycles left at loop cycle 508 of its replay, so
    # the next block's loop cycle 0 follows loop cycle 543 directly.
    hits = {(k, 0): [298] for k in range(16)}
    lane, _ = run_lane(16, hits, latency=1144)
    check_schedule(lane)
    pairs = holders(lane)
    assert pairs
    for holder, block in pairs:
        final = holder.attempts[-1]
        assert block.dispatch == holder.free_from == final.start + 508
        assert block.attempts[0].start == holder.final_end + 1
        assert lane.busy(block.submod, block.dispatch - 1)
    assert any(len(holder.attempts) == 2 for holder, _ in pairs)


def test_handover_waits_for_remaining_time():
    # At these latencies a replayed block can still have time at loop cycle
    # 508, so its sub-modulator takes the next block once the remaining time
    # falls below 593, or once the loop has stopped.
    hits = {(k, 0): [100] for k in range(24)}
    offsets = set()
    for latency in (1300, 1330, 2047):
        lane, _ = run_lane(24, hits, latency=latency)
        check_schedule(lane)
        offsets.update(block.dispatch - holder.attempts[-1].start for holder, block in holders(lane))
    assert 544 in offsets and any(508 < offset < 544 for offset in offsets)


def test_next_block_inherits_tail_reset():
    # H[542] and H[543] of a holder act in loop cycles 0 and 1 of the next
    # block, whose start state and saved state stay x[544] of the holder.
    hits = {(k, 0): [298] for k in range(16)}
    probe, _ = run_lane(16, hits, latency=1144)
    holder, block = holders(probe)[0]
    for tail, carried, quiet in ((542, (0,), 2), (543, (1,), 3)):
        scripted = dict(hits)
        scripted[(holder.index, holder.attempts[-1].step)] = [tail]
        lane, loop = run_lane(16, scripted, latency=1144)
        check_schedule(lane)
        following = lane.blocks[block.index]
        assert following.dispatch == block.dispatch
        assert lane.blocks[holder.index].attempts[-1].loop_resets == [(tail + 2, True)]
        assert (following.carried_resets, following.quiet_through) == (carried, quiet)
        calls = [call for call in loop.calls if call[0] == block.index]
        assert calls[0][2] == (holder.index + 1,) * 7
        assert calls[0][6:] == (carried, quiet)
        assert all(call[2] == calls[0][2] and call[6:] == ((), -1) for call in calls[1:])


def tail_inheritance(tail_cycles, offset):
    before = system.Block(index=0, ready=0, release=2000)
    before.attempts = [system.Attempt(start=1000, step=1, loop_resets=[(m, True) for m in tail_cycles])]
    before.end_state = (5,) * 7
    block = system.Block(index=1, ready=0, release=2128, dispatch=1000 + offset - system.DISPATCH_TO_LOOP)
    system.inherit(block, before)
    return block.start_state, block.carried_resets, block.quiet_through


def test_tail_reset_before_next_loop():
    zero = (0,) * 7
    assert tail_inheritance([544], 544) == ((5,) * 7, (0,), 2)
    assert tail_inheritance([544], 545) == (zero, (), 1)
    assert tail_inheritance([545], 545) == ((5,) * 7, (0,), 2)
    assert tail_inheritance([544, 545], 544) == ((5,) * 7, (0, 1), 3)
    assert tail_inheritance([545], 546) == (zero, (), 1)
    assert tail_inheritance([544], 600) == (zero, (), -54)
    assert tail_inheritance([300], 544) == ((5,) * 7, (), -242)
    assert tail_inheritance([], 544) == ((5,) * 7, (), -1)


def test_tail_hits_never_replay():
    # x[541] is the last hit that can replay. Its action falls in loop cycle 543.
    lane, _ = run_lane(4, {(1, 0): [541], (2, 0): [542], (3, 0): [543]}, latency=2000)
    assert lane.blocks[1].attempts[0].replay_at == 543
    assert lane.blocks[2].attempts[0].loop_resets == [(544, True)]
    assert lane.blocks[3].attempts[0].loop_resets == [(545, True)]
    assert lane.blocks[2].replays == lane.blocks[3].replays == 0


# REPLAY ADMISSION
def admission(remaining):
    # The hit on x[298] acts in loop cycle 300 of block 3's first attempt.
    probe, _ = run_lane(4)
    start = probe.blocks[3].dispatch + system.DISPATCH_TO_LOOP
    latency = start + 300 + remaining - probe.blocks[3].ready
    lane, _ = run_lane(4, {(3, 0): [298]}, latency=latency)
    return lane.blocks[3]


def test_replay_admitted_at_593():
    block = admission(593)
    assert block.replays == 1
    assert block.attempts[1].start == block.attempts[0].start + 300 + 37
    assert block.margin == system.RELEASE_MARGIN == 13
    assert not block.late and not block.uncertain


def test_replay_refused_at_592():
    block = admission(592)
    assert block.replays == 0
    assert block.attempts[0].loop_resets == [(300, True)]
    assert block.refusals == 1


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


# SLOTS
@pytest.mark.parametrize('latency', [700, 900, 1136, 1154])
def test_slots_never_above_2n(latency):
    hits = {(k, 0): [543] for k in range(40)}
    hits.update({(k, 1): [60] for k in range(0, 40, 2)})
    lane, _ = run_lane(40, hits, latency=latency)
    check_schedule(lane)
    assert lane.slots_in_use_max <= system.SLOTS
    assert lane.pending_max <= system.PENDING_DEPTH
    assert not lane.exhausted
    assert lane.counts['late'] == 0


def test_pool_exhaustion_flagged():
    hits = {(k, 0): [541] for k in range(40)}
    lane, _ = run_lane(40, hits, latency=2047)
    assert lane.slots_in_use_max > system.SLOTS
    assert lane.exhausted


# RELEASE
def test_release_every_128_cycles():
    hits = {(k, 0): [400] for k in range(0, 30, 4)}
    lane, _ = run_lane(30, hits)
    releases = [block.release for block in lane.blocks]
    assert {b - a for a, b in zip(releases, releases[1:])} == {128}
    assert releases[0] == lane.blocks[0].ready + system.LATENCY_RESET


def test_release_follows_gaps():
    beats, offers = block_stream(12)
    offers = [offer + (i // 50) * 37 for i, offer in enumerate(offers)]
    stream = system.simulate_stream(beats, offers, [], ScriptedLoop())
    releases = [block.release for block in stream.lanes[3].blocks]
    assert releases == [ready + system.LATENCY_RESET for ready in stream.ready]
    assert all(b - a >= 128 for a, b in zip(releases, releases[1:]))
    assert len({b - a for a, b in zip(releases, releases[1:])}) > 1


def test_late_below_582():
    lane, _ = run_lane(6, latency=581)
    assert all(block.late for block in lane.blocks)
    assert lane.counts == {'replays': 0, 'loop_resets': 0, 'blocks': 6, 'late': 6}
    lane, _ = run_lane(6, latency=582)
    assert lane.uncertain == list(range(6))
    lane, _ = run_lane(6, latency=594)
    assert lane.uncertain == [] and lane.counts['late'] == 0


def test_on_time_margin():
    lane, _ = run_lane(6, latency=700)
    assert not any(block.late for block in lane.blocks)
    assert min(block.margin for block in lane.blocks) == 700 - 2 - 36 - 543


def test_tx_reset_discards_without_late_count():
    lane, _ = run_lane(8)
    due = [block.release for block in lane.blocks]
    outcomes = system.release_outcomes(lane, [(due[2] - 5, due[3] + 10)])
    assert outcomes == ['sent', 'cut', 'discarded', 'discarded', 'sent', 'sent', 'sent', 'sent']


def test_final_words_come_from_final_attempt():
    lane, _ = run_lane(4, {(2, 0): [300]})
    block = lane.blocks[2]
    assert block.words == [(2 << 8) | (1 << 4) | w for w in range(8)]


# COUNTERS AND REGISTERS
def test_counts_and_status():
    hits = {(1, 0): [100], (1, 1): [520], (3, 0): [0]}
    lane, _ = run_lane(5, hits)
    assert lane.counts == {'replays': 1, 'loop_resets': 2, 'blocks': 5, 'late': 0}
    assert lane.status == system.STATUS_REPLAY | system.STATUS_LOOP_RESET | system.STATUS_REFUSED


def test_register_writes():
    registers = system.apply_writes([(0x004, 900), (0x400 + 0x80 * 3 + 0x08, 0x123),
                                     (0x400 + 0x80 * 7 + 0x10, 0x55), (0x400 + 0x14, 0x66)], ScriptedLoop())
    assert registers.latency == 900
    assert registers.gains[3] == [0x800, 0x600, 0x123, 0x300]
    assert registers.soft_limits[7] == 0x55
    assert registers.hard_limits[0] == 0x66
    with pytest.raises(system.ModelError):
        registers.write(0x400 + 0x18, 1)


def test_timed_write_reaches_later_attempts():
    loop = ScriptedLoop()
    beats, offers = block_stream(10)
    stream = system.simulate_stream(beats, offers, [], loop)
    starts = [block.attempts[0].start for block in stream.lanes[2].blocks]
    write = system.Write(starts[5] + 1, system.lane_address(2, system.HARD_LIMIT_OFFSET), 0x77)
    loop = ScriptedLoop()
    system.simulate_stream(beats, offers, [write], loop)
    limits = {call[0]: call[5] for call in loop.calls if call[5] == 0x77}
    assert set(limits) == {6, 7, 8, 9}

    early = system.Write(starts[5] - 10, write.address, write.data)
    with pytest.raises(system.ModelError):
        system.simulate_stream(beats, offers, [early], ScriptedLoop())


def test_cfg_reset_keeps_latency_of_announced_blocks():
    beats, offers = block_stream(6)
    writes = [(system.RELEASE_LATENCY_ADDRESS, 1144)]
    ready = system.simulate_stream(beats, offers, writes, ScriptedLoop()).ready
    stream = system.simulate_stream(beats, offers, writes, ScriptedLoop(), cfg_resets=[ready[3]])
    releases = [block.release for block in stream.lanes[0].blocks]
    assert releases == stream.releases
    assert releases == [r + 1144 for r in ready[:3]] + [r + system.LATENCY_RESET for r in ready[3:]]
    stream = system.simulate_stream(beats, offers, writes, ScriptedLoop(), cfg_resets=[ready[3] + 1])
    assert [block.release - block.ready for block in stream.lanes[5].blocks] == [1144] * 4 + [1136] * 2


# CASE FILES
def test_hex_lines_refuse_wide_values():
    assert make_cases.hex_lines(8, [0x5, 0xff])[1:] == ['05', 'ff']
    with pytest.raises(make_cases.CaseError):
        make_cases.hex_lines(8, [0x100])


def test_compare_finds_changed_and_missing_files(tmp_path):
    expected = tmp_path / 'expected'
    actual = tmp_path / 'actual'
    for folder in (expected, actual):
        (folder / 'case').mkdir(parents=True)
        (folder / 'case' / 'sizes.hex').write_text('1\n')
    assert make_cases.compare(expected, actual) == []
    (actual / 'case' / 'sizes.hex').write_text('2\n')
    (expected / 'case' / 'beats.hex').write_text('0\n')
    assert make_cases.compare(expected, actual) == ['case/beats.hex', 'case/sizes.hex']
