import numpy as np
import pytest

from model import dsm_loop, gen_loop_pkg, loop_design

ZERO_RADIUS_LIMIT = 1.0 + 1e-3
NTF_MARGIN_DB = 1.0        # in-band |NTF|^2 of the integer loop over the ideal NTF
NOISE_MARGIN_DB = 2.0      # simulated in-band noise over the ideal floating-point loop
TEST_LEVEL_DB = -6
TEST_SAMPLES = 2048
TEST_BIN = 37


@pytest.fixture(scope='module')
def design():
    return loop_design.derive()


def frozen_loop():
    return [list(terms) for terms in dsm_loop.TERMS], list(dsm_loop.FEEDBACK)


def uncorrected_loop(design):
    terms, feedback = loop_design.integer_tables(design['a_digits'], design['g_digits'],
                                                 design['exponents'], design['q'], corrected=False)
    return terms, loop_design.round_feedback(feedback)


def ideal_noise_db(design):
    samples = loop_design.sine_samples(TEST_LEVEL_DB, TEST_SAMPLES, TEST_BIN)
    A, B2 = loop_design.state_space(design['a'], design['g'])
    B1 = np.zeros(dsm_loop.ORDER)
    B1[0] = design['a'][0]
    return loop_design.inband_noise_db(loop_design.float_bits(A, B1, B2, samples), TEST_BIN)


def shaping_faults(design, terms, feedback, ideal_noise):
    """Every way in which a loop falls short of the ideal NTF, as text."""
    faults = []
    radius = max(abs(loop_design.loop_zeros(terms)))
    if radius > ZERO_RADIUS_LIMIT:
        faults.append('NTF zero radius %.5f' % radius)
    ideal = loop_design.inband_db(loop_design.ntf_response(design['zeros'], design['poles'], loop_design.BAND))
    actual = loop_design.inband_db(loop_design.integer_ntf(terms, feedback, design['output_scale'],
                                                           loop_design.BAND))
    if actual > ideal + NTF_MARGIN_DB:
        faults.append('in-band |NTF|^2 %.2f dB against %.2f dB' % (actual, ideal))
    samples = loop_design.sine_samples(TEST_LEVEL_DB, TEST_SAMPLES, TEST_BIN)
    bits, _ = dsm_loop.run_stream(samples, 1 << dsm_loop.GAIN_FRACTION, terms=tuple(map(tuple, terms)),
                                  feedback=tuple(feedback))
    noise = loop_design.inband_noise_db(bits, TEST_BIN)
    if noise > ideal_noise + NOISE_MARGIN_DB:
        faults.append('simulated in-band noise %.2f dB against %.2f dB' % (noise, ideal_noise))
    return faults


# FROZEN TABLES
def test_tables_match_derivation(design):
    assert [tuple(terms) for terms in design['terms']] == list(dsm_loop.TERMS)
    assert tuple(design['feedback_int']) == dsm_loop.FEEDBACK
    assert design['coefficients'] == dsm_loop.COEFFICIENTS
    assert tuple(design['widths']) == dsm_loop.STATE_WIDTHS


def test_package_matches_model():
    assert gen_loop_pkg.PACKAGE.read_text() == gen_loop_pkg.render()


# NOISE SHAPING
def test_resonator_zeros_on_unit_circle():
    terms, _ = frozen_loop()
    radius = abs(loop_design.loop_zeros(terms))
    assert max(radius) <= ZERO_RADIUS_LIMIT
    assert min(radius) >= 1.0 - 1e-3


def test_inband_noise_close_to_ideal(design):
    terms, feedback = frozen_loop()
    assert shaping_faults(design, terms, feedback, ideal_noise_db(design)) == []


def test_uncorrected_resonators_are_caught(design):
    terms, feedback = uncorrected_loop(design)
    faults = shaping_faults(design, terms, feedback, ideal_noise_db(design))
    assert len(faults) == 3, faults


# STATE WIDTHS
def test_widths_hold_bounds(design):
    for bound, width in zip(design['bounds'], dsm_loop.STATE_WIDTHS):
        assert bound <= (1 << (width - 1)) - 1


@pytest.mark.parametrize('soft_limit', [dsm_loop.SOFT_LIMIT_RESET, 0xFFFF])
def test_clamped_peaks_within_bounds(design, soft_limit):
    # Full-scale square input at the largest gain keeps every state at its clamp.
    samples = [32767 if (i // 9) % 2 else -32768 for i in range(256)]
    _, peaks = dsm_loop.run_stream(samples, 0xFFF, soft_limit)
    bounds = loop_design.state_bounds(design['terms'], design['feedback_int'], dsm_loop.LIMIT_SHIFTS, soft_limit)
    thresholds = dsm_loop.thresholds(soft_limit)
    assert all(peak <= bound for peak, bound in zip(peaks, bounds))
    assert any(peak > threshold for peak, threshold in zip(peaks, thresholds))


def test_bound_catches_narrow_state(design):
    bounds = loop_design.state_bounds(design['terms'], design['feedback_int'], dsm_loop.LIMIT_SHIFTS)
    narrow = list(dsm_loop.STATE_WIDTHS)
    narrow[-1] -= 1
    assert any(bound > (1 << (width - 1)) - 1 for bound, width in zip(bounds, narrow))


# PASS ATTEMPT RULES
def quiet_samples():
    return [0] * dsm_loop.SEGMENTS


def never(m):
    return False


def always(m):
    return True


def test_attempt_without_hits():
    result = dsm_loop.simulate_attempt((0,) * 7, quiet_samples(), 0x800, 0xFFFF, 0xFFFF, never)
    assert result['replay_at'] is None
    assert result['loop_resets'] == []
    assert len(result['bits']) == dsm_loop.LOOP_CYCLES
    assert [w for w, _ in result['words']] == list(range(8))
    assert result['words'][0][1] == dsm_loop.word_of(result['bits'], 0)


def test_hit_on_start_state_resets():
    start = (5000, 0, 0, 0, 0, 0, 0)
    result = dsm_loop.simulate_attempt(start, quiet_samples(), 0x800, 0xFFFF, 4999, always)
    assert result['loop_resets'][0] == (2, False)
    assert result['replay_at'] != 2


def test_saved_state_zero_over_hard_limit():
    start = (5000, 0, 0, 0, 0, 0, -300)
    over = dsm_loop.simulate_attempt(start, quiet_samples(), 0x800, 0xFFFF, 4999, never)
    assert over['saved_state'] == (0,) * 7
    within = dsm_loop.simulate_attempt(start, quiet_samples(), 0x800, 0xFFFF, 5000, never)
    assert within['saved_state'] == start
    masked = dsm_loop.simulate_attempt(start, quiet_samples(), 0x800, 0xFFFF, 4999, never, carried_resets=(1,),
                                       quiet_through=3)
    assert masked['saved_state'] == (0,) * 7


def test_replay_and_ignore_window():
    # Hard limit 0 flags every state that is not zero. x[0] = 0, so the first
    # flag is on x[1] and acts in cycle 3.
    result = dsm_loop.simulate_attempt((0,) * 7, quiet_samples(), 0x800, 0xFFFF, 0, always)
    assert result['replay_at'] == 3
    assert result['end_state'] is None
    assert result['words'] == []

    refused = dsm_loop.simulate_attempt((0,) * 7, quiet_samples(), 0x800, 0xFFFF, 0, never)
    cycles = [m for m, _ in refused['loop_resets']]
    assert cycles[:3] == [3, 7, 11]
    assert all(later - earlier >= 3 for earlier, later in zip(cycles, cycles[1:]))
    assert all(time_refusal for _, time_refusal in refused['loop_resets'])


def test_last_step_resets_without_asking():
    asked = []

    def record(m):
        asked.append(m)
        return True

    result = dsm_loop.simulate_attempt((0,) * 7, quiet_samples(), 0x800, 0xFFFF, 0, record, gain_step=3)
    assert asked == []
    assert result['replay_at'] is None
    assert not any(time_refusal for _, time_refusal in result['loop_resets'])
    assert result['end_state'] is not None


def free_states(x0, samples, gain_code):
    """x[0] to x[544] without hard-limit actions, at soft limit 0xFFFF."""
    scaled = [dsm_loop.scale_sample(s, gain_code) for s in samples]
    soft = dsm_loop.thresholds(0xFFFF)
    states = [list(x0)]
    for n in range(dsm_loop.LOOP_CYCLES):
        state = states[-1]
        states.append(dsm_loop.update(state, dsm_loop.interpolated_input(scaled, n), dsm_loop.output_bit(state), soft))
    return states


def limit_level(state):
    """Largest hard limit that the state exceeds."""
    return max(-(-abs(value) >> shift) - 1 for value, shift in zip(state, dsm_loop.LIMIT_SHIFTS))


def samples_with_first_hit(target, gain_code=0xFFF):
    """Samples and a hard limit whose first hit is on x[target]."""
    rng = np.random.default_rng(target)
    for _ in range(2000):
        samples = [int(v) for v in np.clip(np.round(rng.uniform(-0.3, 0.3) * 32767
                                                    * np.sin(rng.uniform(0.05, 0.7) * np.arange(dsm_loop.SEGMENTS))),
                                           -32768, 32767)]
        for i in range(dsm_loop.SEGMENTS - 4, dsm_loop.SEGMENTS):
            samples[i] = int(rng.integers(-32768, 32768))
        levels = [limit_level(state) for state in free_states((0,) * 7, samples, gain_code)]
        hard = max(levels[:target]) + 1
        if levels[target] >= hard and hard <= 0xFFFF:
            return samples, hard
    pytest.fail(f'no samples found with their first hit on x[{target}]')


@pytest.mark.parametrize('target', [541, 542, 543])
def test_last_hits(target):
    # x[541] is the last state whose hit can replay, in loop cycle 543. Hits on
    # x[542] and x[543] act after the loop has stopped and only reset it, which
    # leaves x[544] for the next block to start from or clear.
    samples, hard = samples_with_first_hit(target)
    asked = []

    def record(m):
        asked.append(m)
        return True

    result = dsm_loop.simulate_attempt((0,) * 7, samples, 0xFFF, 0xFFFF, hard, record)
    states = free_states((0,) * 7, samples, 0xFFF)
    if target == 541:
        assert asked == [543] and result['replay_at'] == 543
        assert [w for w, _ in result['words']] == list(range(7))
        return
    assert asked == []
    assert result['replay_at'] is None
    assert result['loop_resets'] == [(target + 2, True)]
    assert len(result['bits']) == dsm_loop.LOOP_CYCLES
    assert [w for w, _ in result['words']] == list(range(8))
    assert result['end_state'] == tuple(states[dsm_loop.LOOP_CYCLES])

    last_step = dsm_loop.simulate_attempt((0,) * 7, samples, 0xFFF, 0xFFFF, hard, record, gain_step=3)
    assert last_step['loop_resets'] == [(target + 2, False)]


def test_carried_reset_clears_next_states():
    # A loop reset of the block before in loop cycle 0 or 1 loads x[1] or x[2]
    # with zero, and the flags behind it stay ignored.
    samples = [int(8000 * np.sin(0.2 * i)) for i in range(dsm_loop.SEGMENTS)]
    start = (5000, -3000, 2000, 0, 0, 0, 100)
    scaled = [dsm_loop.scale_sample(s, 0x800) for s in samples]
    soft = dsm_loop.thresholds(0xFFFF)
    for carried in ((0,), (1,), (0, 1)):
        result = dsm_loop.simulate_attempt(start, samples, 0x800, 0xFFFF, 0xFFFF, never, carried_resets=carried)
        state = list(start)
        bits = []
        for n in range(dsm_loop.LOOP_CYCLES):
            bits.append(dsm_loop.output_bit(state))
            if n in carried:
                state = [0] * 7
            else:
                state = dsm_loop.update(state, dsm_loop.interpolated_input(scaled, n), bits[-1], soft)
        assert result['bits'] == bits
        assert result['end_state'] == tuple(state)
        assert result['loop_resets'] == []

    over = dsm_loop.simulate_attempt(start, samples, 0x800, 0xFFFF, 4999, always)
    assert over['loop_resets'][0] == (2, False)
    masked = dsm_loop.simulate_attempt(start, samples, 0x800, 0xFFFF, 4999, always, carried_resets=(1,),
                                       quiet_through=3)
    assert all(m > 3 for m, _ in masked['loop_resets'])
    assert masked['replay_at'] is None or masked['replay_at'] > 3
