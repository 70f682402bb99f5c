"""Derivation of the seventh-order CIFB loop filter and its fixed-point tables.

Running this module prints the NTF, the quantized coefficients, the integer
tables of the loop and the state widths. The frozen result is held in
model/dsm_loop.py, and tests/unit/test_loop_model.py checks that both agree.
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
    """A, B1 (input) and B2 (feedback) of the loop with LDI-corrected resonators.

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

def integer_tables(a_digits, g_digits, exponents, q):
    """Term lists and feedback constants of the integer loop.

    exponents[i] is the power-of-two scale of state i, q the common number of
    fraction bits. A term (source, shift, sign) adds sign * (source >>> shift)
    for shift >= 0 and sign * (source << -shift) otherwise. Source -1 is the
    interpolated input u.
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
        add(first, first, negated, 0)

    # feedback constants
    for i in range(ORDER):
        feedback[i] = a_value[i] * scale[i] * Fraction(2) ** q
    for k, (first, second) in enumerate(PAIRS):
        g_value = csd_value(g_digits[k]) * scale[first] / scale[second]
        feedback[first] = (a_value[first] * scale[first]
                           - g_value * a_value[second] * scale[second]) * Fraction(2) ** q
    return terms, feedback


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
    result = dict(angles=angles, zeros=zeros, poles=poles, a=a, g=g,
                  a_digits=a_digits, g_digits=g_digits, exponents=exponents,
                  q=q, terms=terms, feedback=feedback, float_peaks=peaks)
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
            print("x%d" % (i + 1), t, "feedback", feedback[i], float(feedback[i]))
    return result


if __name__ == "__main__":
    derive(verbose=True)
