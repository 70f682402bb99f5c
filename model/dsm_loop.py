"""Bit-exact model of the sub-modulator loop: interpolator, loop filter, overload control.

The tables below are the frozen output of model/loop_design.py. The RTL
package rtl/lane/dsm_loop_pkg.sv is generated from them by
model/gen_loop_pkg.py.
"""

ORDER = 7

# COEFFICIENTS
# Normalized coefficients of the scaled structure as CSD digits (sign, exponent),
# value = sum(sign * 2**exponent). c_i feeds x_i into x_(i+1), g_k feeds the
# second state of pair k back into the first, gc_k = g_k * c of the pair.
COEFFICIENTS = {
    "b1": [(1, -17), (-1, -21), (1, -25)],
    "a1": [(1, -17), (-1, -21), (1, -25)],
    "a2": [(1, -19), (1, -21), (-1, -24)],
    "a3": [(1, -16), (1, -19), (1, -20)],
    "a4": [(1, -17), (1, -18), (-1, -24)],
    "a5": [(1, -16), (1, -17), (1, -27)],
    "a6": [(1, -16), (1, -17), (1, -20)],
    "a7": [(1, -14), (1, -15), (-1, -20)],
    "c1": [(1, -3)],
    "c2": [(1, -3)],
    "c3": [(1, -2)],
    "c4": [(1, -3)],
    "c5": [(1, -2)],
    "c6": [(1, 0)],
    "g1": [(1, -3), (-1, -6), (-1, -7)],
    "g2": [(1, -2), (1, -4), (-1, -7)],
    "g3": [(1, -4), (1, -5), (-1, -9)],
    "gc1": [(1, -6), (-1, -9), (-1, -10)],
    "gc2": [(1, -5), (1, -7), (-1, -10)],
    "gc3": [(1, -4), (1, -5), (-1, -9)],
}

# Integer update terms per state: (source, shift, sign) adds
# sign * (source >>> shift), or sign * (source << -shift) for a negative
# shift. Source -1 is the interpolated input u, 0..6 are x1..x7.
TERMS = (
    ((-1, 8, 1), (-1, 12, -1), (-1, 16, 1)),
    ((0, 3, 1), (2, 3, -1), (2, 6, 1), (2, 7, 1), (1, 6, -1), (1, 9, 1), (1, 10, 1)),
    ((1, 3, 1),),
    ((2, 2, 1), (4, 2, -1), (4, 4, -1), (4, 7, 1), (3, 5, -1), (3, 7, -1), (3, 10, 1)),
    ((3, 3, 1),),
    ((4, 2, 1), (6, 4, -1), (6, 5, -1), (6, 9, 1), (5, 4, -1), (5, 5, -1), (5, 9, 1)),
    ((5, 0, 1),),
)

# Feedback constants: the update adds -FEEDBACK[i] for b = 1 and +FEEDBACK[i] for b = 0.
FEEDBACK = (964, 65, 2432, 592, 3073, 2084, 12160)

# FIXED POINT
# Widths hold the bound of every state at soft limit 0xFFFF, any gain and any
# input, so that no register setting can wrap a state. x7, the quantizer input,
# carries the quantization error on top of the signal, so its limit step is
# twice that of the other states.
STATE_WIDTHS = (18, 18, 18, 18, 18, 18, 19)
LIMIT_SHIFTS = (0, 0, 0, 0, 0, 0, 1)
SOFT_LIMIT_RESET = 0x8000
HARD_LIMIT_RESET = 0xA000
GAIN_RESET = (0x800, 0x600, 0x400, 0x300)

SAMPLE_WIDTH = 16
GAIN_WIDTH = 12
GAIN_FRACTION = 11
SCALED_WIDTH = 17
INPUT_WIDTH = 20
LIMIT_WIDTH = 16

# PASS TIMING
SEGMENTS = 68
INTERPOLATION = 8
LOOP_CYCLES = SEGMENTS * INTERPOLATION     # 544, loop cycles 0 to 543 update the state
ACTION_DELAY = 2                           # H[n] acts in loop cycle n + 2
LAST_ACTION = LOOP_CYCLES + 1              # 545, H[543] acts here after the loop has stopped
LAST_REPLAYABLE_HIT = LOOP_CYCLES - 3      # 541, acts in loop cycle 543, the last that can replay
DISCARDED_BITS = 32
WORD_BITS = 64
WORDS = 8
LAST_GAIN_STEP = 3


def shift_term(value, shift):
    if shift >= 0:
        return value >> shift
    return value << -shift


def scale_sample(sample, gain_code):
    """p = (s * gain) >>> 11, floor division."""
    return (sample * gain_code) >> GAIN_FRACTION


def interpolated_input(scaled, n):
    """u[n] = 8 p[m-1] + j (p[m] - p[m-1]) with m = n div 8, j = n mod 8, p[-1] = p[0]."""
    m = n // INTERPOLATION
    j = n % INTERPOLATION
    previous = scaled[m - 1] if m > 0 else scaled[0]
    return INTERPOLATION * previous + j * (scaled[m] - previous)


def output_bit(state):
    return 1 if state[ORDER - 1] >= 0 else 0


def update(state, u, bit, soft_thresholds, terms=TERMS, feedback=FEEDBACK):
    """One loop update x[n+1] from x[n], u[n] and b[n], with the soft clamp.

    The clamp is decided on the registered state: a state above its soft
    threshold is loaded with the threshold, whatever the update would give.
    """
    v = 1 if bit else -1
    following = []
    for i in range(ORDER):
        value = state[i]
        threshold = soft_thresholds[i]
        if value > threshold:
            following.append(threshold)
            continue
        if value < -threshold:
            following.append(-threshold)
            continue
        total = value - v * feedback[i]
        for source, shift, sign in terms[i]:
            operand = u if source < 0 else state[source]
            total += sign * shift_term(operand, shift)
        following.append(total)
    return following


def thresholds(limit):
    return [limit << shift for shift in LIMIT_SHIFTS]


def over_limit(state, hard_thresholds):
    return any(value > limit or value < -limit for value, limit in zip(state, hard_thresholds))


def word_of(bits, w):
    """Word w of a pass: bit j is b[32 + 64 w + j]."""
    start = DISCARDED_BITS + WORD_BITS * w
    return sum(bits[start + j] << j for j in range(WORD_BITS))


def word_cycle(w):
    """Loop cycle in which word w (0 to 6) is complete and sent."""
    return DISCARDED_BITS + WORD_BITS * (w + 1)


def simulate_attempt(x0, samples, gain_code, soft_limit, hard_limit, allow_replay, gain_step=0,
                     carried_resets=(), quiet_through=-1):
    """Run one pass attempt, loop cycles 0 to 543 and the two actions after them.

    x0 is the start state (7 ints), samples the 68 samples of the pass
    (warm-up -4 to -1, then 0 to 63), gain_code the 12-bit gain of this
    attempt's step, soft_limit and hard_limit the 16-bit register values.

    allow_replay(m) tells whether a replay would be admitted in action loop
    cycle m. It is called only for a hard-limit hit on x[n] with
    0 < n <= 541 and gain_step < 3. Any other hit resets the loop.

    H[542] and H[543] act in loop cycles 544 and 545, after the loop has
    stopped, where a loop reset clears the state left in the loop. When the
    next block of the sub-modulator starts its loop in one of these cycles,
    the reset lands in that block's first attempt instead: carried_resets
    lists the loop cycles (0 or 1) of this attempt in which a loop reset of
    the block before acts, and quiet_through the last loop cycle of this
    attempt in which the flags are still ignored after that block's last
    action.

    Returns a dict:
      bits          b[0..543] as 0/1, or b[0..m] after a replay in cycle m
      replay_at     action cycle m of an admitted replay, or None
      loop_resets   list of (m, refused); refused is true when n > 0 and
                    gain_step < 3, m is 544 or 545 for H[542] and H[543]
      end_state     x[544], the state left when the loop stops, before the
                    actions of H[542] and H[543]; None after a replay
      saved_state   what a block's first attempt copies into the saved-state
                    registers: x0, or zero when x0 lies over the hard limit
      words         list of (w, 64-bit int) sent by this attempt
    """
    if len(samples) != SEGMENTS:
        raise ValueError("a pass takes %d samples" % SEGMENTS)
    scaled = [scale_sample(s, gain_code) for s in samples]
    soft = thresholds(soft_limit)
    hard = thresholds(hard_limit)
    state = list(x0)
    end_state = None
    bits = []
    flags = []
    loop_resets = []
    replay_at = None

    for n in range(LAST_ACTION + 1):
        looping = n < LOOP_CYCLES
        if looping:
            bit = output_bit(state)
            bits.append(bit)
            flags.append(over_limit(state, hard))
        elif n == LOOP_CYCLES:
            end_state = tuple(state)

        # action on H[n-2]
        reset_loop = n in carried_resets
        hit = n - ACTION_DELAY
        if hit >= 0 and n > quiet_through and flags[hit]:
            quiet_through = n + ACTION_DELAY
            replayable = 0 < hit <= LAST_REPLAYABLE_HIT and gain_step < LAST_GAIN_STEP
            if replayable and allow_replay(n):
                replay_at = n
                break
            reset_loop = True
            loop_resets.append((n, hit > 0 and gain_step < LAST_GAIN_STEP))

        if reset_loop:
            state = [0] * ORDER
        elif looping:
            state = update(state, interpolated_input(scaled, n), bit, soft)

    words = [(w, word_of(bits, w)) for w in range(WORDS - 1)
             if replay_at is None or word_cycle(w) <= replay_at]
    if replay_at is None:
        words.append((WORDS - 1, word_of(bits, WORDS - 1)))
    return {
        "bits": bits,
        "replay_at": replay_at,
        "loop_resets": loop_resets,
        "end_state": None if replay_at is not None else end_state,
        "saved_state": (0,) * ORDER if flags[0] else tuple(x0),
        "words": words,
    }


def run_stream(samples, gain_code, soft_limit=None, x0=None,
               terms=TERMS, feedback=FEEDBACK, limit_shifts=LIMIT_SHIFTS):
    """Continuous loop over a long sample list, without hard-limit actions.

    Returns the bits and the largest magnitude reached by every state. Used
    for SQNR and peak measurements.
    """
    scaled = [scale_sample(s, gain_code) for s in samples]
    limit = (1 << 62) if soft_limit is None else soft_limit
    soft = [limit << shift for shift in limit_shifts]
    state = list(x0) if x0 is not None else [0] * ORDER
    peaks = [abs(value) for value in state]
    bits = []
    for n in range(len(scaled) * INTERPOLATION):
        bit = output_bit(state)
        bits.append(bit)
        state = update(state, interpolated_input(scaled, n), bit, soft, terms, feedback)
        peaks = [max(p, abs(value)) for p, value in zip(peaks, state)]
    return bits, peaks
