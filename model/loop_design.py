"""Derivation of the seventh-order CIFB loop filter and its fixed-point tables.

Running this module prints the NTF, the quantized coefficients, the integer
tables of the loop, the checks of the integer NTF and the state widths. The
frozen result is held in model/dsm_loop.py, and tests/unit/test_loop_model.py
checks that both agree.
"""

import itertools
import math
from fractions import Fraction

import numpy as np

ORDER = 7
OSR = 8
H_INF = 1.5
CSD_DIGITS = 3

# SIGNAL FORMATS
INPUT_FULL_SCALE_LOG2 = 18      # u = 2**18 is a full-scale sample at unity gain
STATE_PEAK_LOG2 = 15            # dynamic-range target for the state peaks
LIMIT_REGISTER_MAX = 0xFFFF
SAMPLE_MIN = -(1 << 15)
GAIN_MAX = 0xFFF
GAIN_FRACTION = 11
INTERPOLATION = 8

PAIRS = ((1, 2), (3, 4), (5, 6))  # resonator pairs, zero-based state index


# NTF SYNTHESIS

def ntf_response(zeros, poles, omega):
    z = np.exp(1j * np.atleast_1d(omega))
    numerator = np.prod(z[:, None] - zeros[None, :], axis=1)
    denominator = np.prod(z[:, None] - poles[None, :], axis=1)
    return numerator / denominator


def poles_for_gain(zeros, h_inf=H_INF):
    """Maximally flat poles, scaled by a secant search so that |NTF(-1)| = h_inf."""
    x = 0.3 ** (ORDER - 1)
    f_previous = 0.0
    delta = 0.0
    angles = (2 * np.arange(1, ORDER + 1) - 1) * np.pi / ORDER
    for iteration in range(200):
        me2 = -0.5 * x ** (2.0 / ORDER)
        mb2 = 1 + me2 * np.exp(1j * angles)
        poles = mb2 - np.sqrt(mb2 ** 2 - 1)
        poles = np.where(abs(poles) > 1, 1 / poles, poles)
        f = np.real(ntf_response(zeros, poles, np.pi)[0]) - h_inf
        if iteration == 0:
            delta = -f / 100
        else:
            delta = -f * delta / (f - f_previous)
        x = x + delta if x + delta > 0 else x * 0.1
        f_previous = f
        if abs(f) < 1e-12 or abs(delta) < 1e-14:
            break
    return poles


def zeros_from_angles(angles):
    angles = np.asarray(angles, dtype=float)
    return np.concatenate([[1.0], np.exp(1j * angles), np.exp(-1j * angles)])


def inband_noise_gain(angles):
    """Mean of |NTF|^2 over the signal band, poles set for the gain limit."""
    zeros = zeros_from_angles(angles)
    poles = poles_for_gain(zeros)
    omega = np.linspace(0, np.pi / OSR, 2001)
    return float(np.mean(abs(ntf_response(zeros, poles, omega)) ** 2))


def synthesize_ntf():
    """NTF zeros and poles.

    The search starts from the narrow-band optimum (roots of the Legendre
    polynomial of order 7) and moves the three pair angles to minimise the
    in-band noise with the poles recomputed for the gain limit each time. At
    OSR 8 the poles sit inside the band, so the optimum lies well below the
    Legendre roots.
    """
    legendre = np.polynomial.legendre.legroots([0] * ORDER + [1])
    angles = np.sort(legendre[legendre > 1e-9]) * np.pi / OSR
    best = inband_noise_gain(angles)
    step = 0.02
    while step > 1e-7:
        improved = False
        for index in range(len(angles)):
            for sign in (1, -1):
                trial = angles.copy()
                trial[index] += sign * step
                value = inband_noise_gain(trial)
                if value < best:
                    best = value
                    angles = trial
                    improved = True
        if not improved:
            step /= 2
    zeros = zeros_from_angles(angles)
    return angles, zeros, poles_for_gain(zeros)


# CIFB REALIZATION

def state_space(a, g, c=None, gc=None):
    """A and B2 (feedback) of the loop with LDI-corrected resonators.

    The first state of every pair takes -g*c*x_i and the feedback
    a_i - g*a_(i+1), which places the pair's zeros on the unit circle.
    """
    a = np.asarray(a, dtype=float)
    if c is None:
        c = np.ones(ORDER - 1)
    if gc is None:
        gc = [g[k] * c[first] for k, (first, second) in enumerate(PAIRS)]
    A = np.zeros((ORDER, ORDER))
    for i in range(ORDER):
        A[i, i] = 1.0
        if i > 0:
            A[i, i - 1] = c[i - 1]
    B2 = -a.copy()
    for k, (first, second) in enumerate(PAIRS):
        A[first, second] = -g[k]
        A[first, first] -= gc[k]
        B2[first] = -(a[first] - g[k] * a[second])
    return A, B2


def loop_response(A, B2, C, omega):
    z = np.exp(1j * np.atleast_1d(omega))
    identity = np.eye(len(A))
    return np.array([C @ np.linalg.solve(zz * identity - A, B2) for zz in z])


def realize_cifb(zeros, poles, angles):
    """Feedback coefficients a for unit integrator gains c, and resonator g."""
    g = 2 - 2 * np.cos(angles)
    C = np.zeros(ORDER)
    C[-1] = 1.0
    omega = np.linspace(0.05, 3.0, 48)
    z = np.exp(1j * omega)
    numerator = np.array([np.prod(zz - zeros) for zz in z])
    denominator = np.array([np.prod(zz - poles) for zz in z])
    target = 1 - denominator / numerator
    columns = []
    for i in range(ORDER):
        A, B2 = state_space(np.eye(ORDER)[i], g)
        columns.append(loop_response(A, B2, C, omega))
    M = np.array(columns).T
    a = np.linalg.lstsq(np.vstack([M.real, M.imag]),
                        np.concatenate([target.real, target.imag]), rcond=None)[0]
    return a, g


def ntf_of_state_space(A, B2, C, omega):
    return 1.0 / (1.0 - loop_response(A, B2, C, omega))


# CSD QUANTIZATION

def csd_value(digits):
    return sum(Fraction(sign) * Fraction(2) ** exponent for sign, exponent in digits)


def csd_nearest(value, digits=CSD_DIGITS):
    """Nearest value with at most `digits` signed power-of-two digits.

    Returns a list of (sign, exponent), largest exponent first.
    """
    top = math.floor(math.log2(abs(value))) + 1
    exponents = range(top - 14, top + 1)
    best = None
    for count in range(1, digits + 1):
        for chosen in itertools.combinations(exponents, count):
            for signs in itertools.product((1, -1), repeat=count):
                candidate = list(zip(signs, chosen))
                error = abs(float(csd_value(candidate)) - value)
                if best is None or error < best[0] - 1e-18:
                    best = (error, candidate)
    return sorted(best[1], key=lambda digit: -digit[1])


# FLOAT SIMULATION (scaling only)

def float_peaks(A, B1, B2, amplitude, cycles=1 << 14, period=96.0):
    x = np.zeros(ORDER)
    peaks = np.zeros(ORDER)
    for n in range(cycles):
        v = 1.0 if x[-1] >= 0 else -1.0
        u = amplitude * math.sin(2 * math.pi * n / period)
        x = A @ x + B1 * u + B2 * v
        peaks = np.maximum(peaks, abs(x))
    return peaks


# INTEGER TABLES

def integer_tables(a_digits, g_digits, exponents, q, corrected=True):
    """Term lists and feedback constants of the integer loop.

    exponents[i] is the power-of-two scale of state i, q the common number of
    fraction bits. A term (source, shift, sign) adds sign * (source >>> shift)
    for shift >= 0 and sign * (source << -shift) otherwise. Source -1 is the
    interpolated input u.

    corrected=False leaves out the resonator correction (the -g*c*x term and
    the a_i - g*a_(i+1) feedback). That loop has its resonator zeros off the
    unit circle and is kept only so that the checks can be shown to catch it.
    """
    terms = [[] for _ in range(ORDER)]
    feedback = [Fraction(0)] * ORDER

    def add(state, source, digits, scale_log2):
        for sign, exponent in digits:
            terms[state].append((source, -(exponent + scale_log2), sign))

    a_value = [csd_value(d) for d in a_digits]
    scale = [Fraction(2) ** e for e in exponents]

    # input into the first state, b1 = a1
    add(0, -1, a_digits[0], exponents[0] + q - INPUT_FULL_SCALE_LOG2)

    # chain of unit integrator gains, scaled to powers of two
    for i in range(1, ORDER):
        terms[i].append((i - 1, -(exponents[i] - exponents[i - 1]), 1))

    # resonators
    for k, (first, second) in enumerate(PAIRS):
        negated = [(-sign, exponent) for sign, exponent in g_digits[k]]
        add(first, second, negated, exponents[first] - exponents[second])
        if corrected:
            add(first, first, negated, 0)

    # feedback constants
    for i in range(ORDER):
        feedback[i] = a_value[i] * scale[i] * Fraction(2) ** q
    if corrected:
        for k, (first, second) in enumerate(PAIRS):
            g_value = csd_value(g_digits[k]) * scale[first] / scale[second]
            feedback[first] = (a_value[first] * scale[first]
                               - g_value * a_value[second] * scale[second]) * Fraction(2) ** q
    return terms, feedback


def round_feedback(feedback):
    return [math.floor(value + Fraction(1, 2)) for value in feedback]


def scaled_coefficients(a_digits, g_digits, exponents):
    """CSD digits of the scaled structure, as frozen in model/dsm_loop.py."""
    def shifted(digits, offset):
        return [(sign, exponent + offset) for sign, exponent in digits]

    coefficients = {"b1": shifted(a_digits[0], exponents[0])}
    for i in range(ORDER):
        coefficients["a%d" % (i + 1)] = shifted(a_digits[i], exponents[i])
    for i in range(1, ORDER):
        coefficients["c%d" % i] = [(1, exponents[i] - exponents[i - 1])]
    for k, (first, second) in enumerate(PAIRS):
        coefficients["g%d" % (k + 1)] = shifted(g_digits[k], exponents[first] - exponents[second])
    for k in range(len(PAIRS)):
        coefficients["gc%d" % (k + 1)] = list(g_digits[k])
    return coefficients


def integer_state_space(terms, feedback):
    """Linear state space of the integer loop, normalized so that v = +-1."""
    A = np.eye(ORDER)
    B1 = np.zeros(ORDER)
    for state, state_terms in enumerate(terms):
        for source, shift, sign in state_terms:
            weight = sign * 2.0 ** (-shift)
            if source < 0:
                B1[state] += weight
            else:
                A[state, source] += weight
    B2 = -np.array([float(value) for value in feedback])
    return A, B1, B2


# INTEGER LOOP CHECKS
# The band is sampled at bin centres, so that z = 1 (a pole of the loop
# filter) is never evaluated.
BAND = (np.arange(2000) + 0.5) / 2000 * np.pi / OSR


def loop_zeros(terms):
    """NTF zeros of the integer loop, the eigenvalues of its state matrix."""
    A, _, _ = integer_state_space(terms, [0] * ORDER)
    return np.linalg.eigvals(A)


def integer_ntf(terms, feedback, output_scale, omega):
    """NTF of the integer loop, with x7 divided by output_scale at the quantizer."""
    A, _, B2 = integer_state_space(terms, feedback)
    C = np.zeros(ORDER)
    C[-1] = 1.0 / output_scale
    return ntf_of_state_space(A, B2, C, omega)


def inband_db(response):
    """Mean of |NTF|^2 over the signal band, in dB."""
    return float(10 * np.log10(np.mean(abs(response) ** 2)))


def sine_samples(level_db, count, cycles):
    amplitude = 10 ** (level_db / 20) * 32767
    return [int(round(amplitude * math.sin(2 * math.pi * cycles * i / count))) for i in range(count)]


def float_bits(A, B1, B2, samples, gain_code=1 << GAIN_FRACTION):
    """Bits of a floating-point loop fed with the same interpolated input as the RTL."""
    scaled = [(s * gain_code) >> GAIN_FRACTION for s in samples]
    x = np.zeros(ORDER)
    bits = []
    for n in range(len(samples) * INTERPOLATION):
        m, j = divmod(n, INTERPOLATION)
        previous = scaled[m - 1] if m > 0 else scaled[0]
        u = (INTERPOLATION * previous + j * (scaled[m] - previous)) / 2.0 ** INPUT_FULL_SCALE_LOG2
        bit = 1 if x[-1] >= 0 else 0
        bits.append(bit)
        x = A @ x + B1 * u + B2 * (1.0 if bit else -1.0)
    return bits


def inband_noise_db(bits, signal_bin, guard=3):
    """In-band noise of a bit stream, Hann window, signal and DC bins left out."""
    v = 2.0 * np.asarray(bits, dtype=float) - 1.0
    power = abs(np.fft.rfft(v * np.hanning(len(v)))) ** 2
    band_end = len(v) // (2 * OSR)
    noise = [power[b] for b in range(guard, band_end) if abs(b - signal_bin) > guard]
    return float(10 * np.log10(sum(noise)))


def signal_db(bits, signal_bin, guard=3):
    v = 2.0 * np.asarray(bits, dtype=float) - 1.0
    power = abs(np.fft.rfft(v * np.hanning(len(v)))) ** 2
    return float(10 * np.log10(sum(power[signal_bin - guard:signal_bin + guard + 1])))


# STATE BOUNDS

def input_peak():
    """Largest |u|: full-scale negative sample at the largest gain, times 8."""
    scaled = (SAMPLE_MIN * GAIN_MAX) >> GAIN_FRACTION
    return INTERPOLATION * abs(scaled)


def state_bounds(terms, feedback, limit_shifts, soft_limit=LIMIT_REGISTER_MAX):
    """Largest |x_i| that the clamped loop can reach, for any input and gain.

    A state above its soft threshold T_i is loaded with T_i, so only a state
    within T_i is updated, and it can pass T_i by one increment. The bound of
    that increment takes every other source at its own bound, every shifted
    term with one unit of rounding, and the state's own terms at |x_i| = T_i.
    The bounds of coupled states are iterated until they settle.
    """
    thresholds = [soft_limit << shift for shift in limit_shifts]
    u_peak = input_peak()
    bounds = list(thresholds)
    while True:
        following = []
        for i in range(ORDER):
            own = 1.0
            rounding = 0
            others = 0.0
            for source, shift, sign in terms[i]:
                weight = 2.0 ** (-shift)
                rounding += 1 if shift > 0 else 0
                if source == i:
                    own += sign * weight
                elif source < 0:
                    others += weight * u_peak
                else:
                    others += weight * bounds[source]
            reach = abs(own) * thresholds[i] + others + rounding + abs(feedback[i])
            following.append(max(thresholds[i], int(math.ceil(reach))))
        if following == bounds:
            return bounds
        bounds = following


def signed_width(bound):
    width = 1
    while (1 << (width - 1)) - 1 < bound:
        width += 1
    return width


def peak_table(terms, feedback, limit_shifts, soft_limit, cases, count=2048, cycles=37):
    """Simulated state peaks of the integer loop for (level dBFS, gain code) cases."""
    from model import dsm_loop
    rows = []
    for level_db, gain_code in cases:
        samples = sine_samples(level_db, count, cycles)
        _, peaks = dsm_loop.run_stream(samples, gain_code, soft_limit, terms=tuple(map(tuple, terms)),
                                       feedback=tuple(feedback), limit_shifts=limit_shifts)
        rows.append((level_db, gain_code, peaks))
    return rows


def derive(verbose=False):
    """Run the whole derivation and return its results as a dict."""
    angles, zeros, poles = synthesize_ntf()
    a, g = realize_cifb(zeros, poles, angles)
    a_digits = [csd_nearest(value) for value in a]
    g_digits = [csd_nearest(value) for value in g]
    a_q = np.array([float(csd_value(d)) for d in a_digits])
    g_q = np.array([float(csd_value(d)) for d in g_digits])

    # dynamic-range scaling at -3 dBFS, powers of two only
    A, B2 = state_space(a_q, g_q)
    B1 = np.zeros(ORDER)
    B1[0] = a_q[0]
    peaks = float_peaks(A, B1, B2, 10 ** (-3 / 20))
    exponents = [int(round(-math.log2(p))) for p in peaks]
    shift = max(exponents)
    exponents = [e - shift for e in exponents]
    scaled_peaks = [p * 2.0 ** e for p, e in zip(peaks, exponents)]
    q = STATE_PEAK_LOG2 - int(math.floor(math.log2(max(scaled_peaks)))) - 1

    terms, feedback = integer_tables(a_digits, g_digits, exponents, q)
    feedback_int = round_feedback(feedback)
    output_scale = 2.0 ** (exponents[-1] + q)

    # integer NTF against the ideal one
    zero_radius = [float(abs(z)) for z in loop_zeros(terms)]
    inband_ideal = inband_db(ntf_response(zeros, poles, BAND))
    inband_loop = inband_db(integer_ntf(terms, feedback_int, output_scale, BAND))

    from model import dsm_loop
    bounds = state_bounds(terms, feedback_int, dsm_loop.LIMIT_SHIFTS)
    widths = [signed_width(bound) for bound in bounds]

    result = dict(angles=angles, zeros=zeros, poles=poles, a=a, g=g,
                  a_digits=a_digits, g_digits=g_digits, exponents=exponents,
                  q=q, terms=terms, feedback=feedback, feedback_int=feedback_int,
                  output_scale=output_scale, float_peaks=peaks,
                  coefficients=scaled_coefficients(a_digits, g_digits, exponents),
                  zero_radius=zero_radius, inband_ideal_db=inband_ideal,
                  inband_loop_db=inband_loop, bounds=bounds, widths=widths)
    if verbose:
        print("zero angles / band edge:", angles / (np.pi / OSR))
        print("poles:", np.round(poles, 6))
        print("a:", a)
        print("g:", g)
        print("a digits:", a_digits)
        print("g digits:", g_digits)
        print("relative a error:", (a_q - a) / a)
        print("float peaks (unscaled):", peaks)
        print("scale exponents:", exponents, "q:", q)
        print("scaled peaks:", scaled_peaks)
        for i, t in enumerate(terms):
            print("x%d" % (i + 1), t, "feedback", feedback[i], "->", feedback_int[i])

        print("integer loop zero radius:", ["%.6f" % r for r in sorted(zero_radius)])
        print("integer loop zero angles / band edge:",
              np.round(np.sort(np.angle(loop_zeros(terms))) / (np.pi / OSR), 4))
        print("in-band |NTF|^2: ideal %.2f dB, integer loop %.2f dB" % (inband_ideal, inband_loop))

        uncorrected_terms, uncorrected_feedback = integer_tables(a_digits, g_digits, exponents, q,
                                                                 corrected=False)
        uncorrected_feedback = round_feedback(uncorrected_feedback)
        print("uncorrected loop: zero radius max %.4f, in-band |NTF|^2 %.2f dB" % (
            max(abs(loop_zeros(uncorrected_terms))),
            inband_db(integer_ntf(uncorrected_terms, uncorrected_feedback, output_scale, BAND))))

        samples = sine_samples(-6, 2048, 37)
        A_ideal, B2_ideal = state_space(a, g)
        B1_ideal = np.zeros(ORDER)
        B1_ideal[0] = a[0]
        ideal_bits = float_bits(A_ideal, B1_ideal, B2_ideal, samples)
        loop_bits, _ = dsm_loop.run_stream(samples, 1 << GAIN_FRACTION, terms=tuple(map(tuple, terms)),
                                           feedback=tuple(feedback_int))
        uncorrected_bits, _ = dsm_loop.run_stream(samples, 1 << GAIN_FRACTION,
                                                  terms=tuple(map(tuple, uncorrected_terms)),
                                                  feedback=tuple(uncorrected_feedback))
        for name, bits in (("ideal", ideal_bits), ("integer loop", loop_bits), ("uncorrected", uncorrected_bits)):
            noise = inband_noise_db(bits, 37)
            print("simulated at -6 dBFS, %s: in-band noise %.2f dB, SQNR %.1f dB" % (
                name, noise, signal_db(bits, 37) - noise))

        print("state bounds at soft limit 0x%04X:" % LIMIT_REGISTER_MAX, bounds, "widths:", widths)
        default_bounds = state_bounds(terms, feedback_int, dsm_loop.LIMIT_SHIFTS, dsm_loop.SOFT_LIMIT_RESET)
        print("state bounds at soft limit 0x%04X:" % dsm_loop.SOFT_LIMIT_RESET, default_bounds)
        cases = [(-3, 0x800), (-1, 0x800), (-0.5, 0x800), (0, 0x800), (0, 0xC00), (0, 0xFFF)]
        for level_db, gain_code, state_peaks in peak_table(terms, feedback_int, dsm_loop.LIMIT_SHIFTS,
                                                           None, cases):
            print("peaks, no limit, %5.1f dBFS gain 0x%03X:" % (level_db, gain_code), state_peaks)
        for level_db, gain_code, state_peaks in peak_table(terms, feedback_int, dsm_loop.LIMIT_SHIFTS,
                                                           dsm_loop.SOFT_LIMIT_RESET, cases[3:]):
            print("peaks, soft limit, %5.1f dBFS gain 0x%03X:" % (level_db, gain_code), state_peaks)
    return result


if __name__ == "__main__":
    derive(verbose=True)
