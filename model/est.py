"""Estimator: LS channel estimate, noise variance and MMSE taps, bit-exact."""

import numpy as np

from model import nco

LS_FIRST_ROW = 15
LS_ROWS = 113
CHANNEL_TAPS = 16
SWEEPS = 8
CYCLE_BOUND = 6000

# Gram memory layout
GRAM_WORDS = 512
SCALE_WORD = 0x100
NOISE_DIVISOR_WORD = 0x101
REFERENCE_BASE = 0x1C0

# Fixed-point formats, as powers of two of 1.0
H_FRACTION = 13
RESIDUAL_FRACTION = 4
NOISE_FRACTION = 16
RATIO_FRACTION = 15
TAP_FRACTION = 12

CORRELATION_SHIFT = 7
RESIDUAL_SHIFT = H_FRACTION - RESIDUAL_FRACTION
NOISE_PRELOAD_LIMIT = (1 << 28) - 1
NOISE_PRELOAD_SHIFT = 2 * H_FRACTION - NOISE_FRACTION
RECIPROCAL_NUMERATOR = 1 << 29
RECIPROCAL_BITS = 15
NOISE_BITS = 32

# Frequency step of the final revision: two windows of 48 samples, 64
# samples apart, each correlated with the reference at the 16 lags
FREQUENCY_WINDOWS = ((8, 32), (40, 64))
FREQUENCY_LAG = 64
FREQUENCY_OPERAND_SHIFT = 6
ARCTANGENT_INPUT_BITS = 16
ARCTANGENT_STEPS = 16
ARCTANGENT_FRACTION = 20
ANGLE_BITS = 16
ARCTANGENT_CONSTANTS = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                        652, 326, 163, 81, 41, 20, 10, 5)

# Idle cycles of the RTL program and pipeline latencies, in cycles
ENERGY_GAP = 4
NOISE_GAP = 35
FETCH_DEPTH = 2
FETCH_LATENCY = 2
PIPELINE_TAIL = 9

# The final revision's reads pass the derotator, one stage more, and the
# first rotated read waits for the frequency: normalization, 16 arctangent
# steps and the rounding follow stage H of the last product op.
FINAL_FETCH_LATENCY = 3
FREQUENCY_READY = 25


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def _round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def _output(value, shift):
    return _saturate(_round_shift(value, shift), 16)


def _samples(words):
    """Complex (I, Q) pairs of sample words, two a word."""
    out = []
    for word in words:
        out.append((_signed(word, 8), _signed(word >> 8, 8)))
        out.append((_signed(word >> 16, 8), _signed(word >> 24, 8)))
    return out


def _multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def _multiply_conj(a, b):
    """a times conj(b)."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def _conj(a):
    return (a[0], -a[1])


def _divide(numerator, divisor, bits):
    """Restoring division of the RTL: floor, or all ones on overflow."""
    if (numerator >> bits) >= divisor:
        return (1 << bits) - 1
    return numerator // divisor


def _msb(value):
    return value.bit_length() - 1


def _check_taps(eq_taps):
    if not 12 <= eq_taps <= 24:
        raise ValueError(f"EQ_TAPS must be 12 to 24, not {eq_taps}")


def equalizer_delay(eq_taps):
    return eq_taps // 2 + 7


def gram_image(reference_words, eq_taps):
    """The 512 words of the Gram memory for a 64-word reference preamble.

    Words 0x000 to 0x0FF hold the inverse Gram matrix of the 113 x 16
    convolution matrix S (entry (n, l) = s[n - l], n = 15..127), entry
    (i, j) in word 16 i + j, rounded to 16-bit real and imaginary parts
    with the common scale 2^E.  Word 0x100 holds the output shift E - 20
    of the LS step, word 0x101 the noise divisor round(97 P), P being the
    mean power of s.  Words 0x1C0 to 0x1FF hold the reference.  The image
    does not depend on eq_taps, which is only checked.
    """
    _check_taps(eq_taps)
    assert len(reference_words) == 64
    s = np.array([complex(*pair) for pair in _samples(reference_words)])
    rows = np.arange(LS_FIRST_ROW, 128)
    lags = np.arange(CHANNEL_TAPS)
    matrix = s[rows[:, None] - lags[None, :]]
    inverse = np.linalg.inv(matrix.conj().T @ matrix)
    peak = max(np.abs(inverse.real).max(), np.abs(inverse.imag).max())
    exponent = int(np.floor(np.log2(32767.0 / peak)))
    while np.floor(peak * 2.0 ** exponent + 0.5) > 32767:
        exponent -= 1
    shift = exponent - (CORRELATION_SHIFT + H_FRACTION)
    if not 0 <= shift <= 31:
        raise ValueError(f"inverse Gram scale 2^{exponent} is out of range")

    image = [0] * GRAM_WORDS
    for i in range(CHANNEL_TAPS):
        for j in range(CHANNEL_TAPS):
            value = inverse[i, j] * 2.0 ** exponent
            real = int(np.floor(value.real + 0.5)) & 0xFFFF
            imag = int(np.floor(value.imag + 0.5)) & 0xFFFF
            image[CHANNEL_TAPS * i + j] = real | (imag << 16)
    image[SCALE_WORD] = shift

    power = np.sum(np.abs(s) ** 2) / len(s)
    divisor = int(np.floor((LS_ROWS - CHANNEL_TAPS) * power + 0.5))
    if not 0 < divisor < 1 << 24:
        raise ValueError("reference power is out of range")
    image[NOISE_DIVISOR_WORD] = divisor
    for m, word in enumerate(reference_words):
        image[REFERENCE_BASE + m] = int(word) & 0xFFFFFFFF
    return image


def sweep_terms(eq_taps, k):
    """Tap indices i of the update of tap k, in the order they are read.

    Oldest first, so the tap written last (k - 1, cyclically) is read last.
    Taps more than 15 apart have no autocorrelation term and are skipped.
    """
    order = [(k + step) % eq_taps for step in range(1, eq_taps)]
    return [i for i in order if abs(k - i) < CHANNEL_TAPS]


def solve(estimate, noise_ratio, eq_taps):
    """Normalized autocorrelation, right-hand side and Gauss-Seidel taps.

    estimate: 16 complex h_l (Q13 pairs); noise_ratio: NOISE value.
    Returns (taps as complex Q12 pairs, internal values for tests).
    """
    delay = equalizer_delay(eq_taps)

    # diagonal with the noise term
    total = min(noise_ratio, NOISE_PRELOAD_LIMIT) << NOISE_PRELOAD_SHIFT
    for h in estimate:
        total += h[0] * h[0] + h[1] * h[1]
    exponent = max(0, _msb(total) - 14) if total > 0 else 0
    diagonal = _output(total, exponent)
    reciprocal = _divide(RECIPROCAL_NUMERATOR, diagonal, RECIPROCAL_BITS)

    # autocorrelation rows, normalized
    ratio = [None] * CHANNEL_TAPS
    for d in range(1, CHANNEL_TAPS):
        real = 0
        imag = 0
        for l in range(d, CHANNEL_TAPS):
            product = _multiply_conj(estimate[l], estimate[l - d])
            real += product[0]
            imag += product[1]
        rho = (_output(real, exponent), _output(imag, exponent))
        ratio[d] = (_output(rho[0] * reciprocal, 14), _output(rho[1] * reciprocal, 14))
    scaled = [(_output(h[0] * reciprocal, exponent + 4), _output(h[1] * reciprocal, exponent + 4))
              for h in estimate]

    # Gauss-Seidel from zero
    taps = [(0, 0)] * eq_taps
    for _ in range(SWEEPS):
        for k in range(eq_taps):
            l = delay - k
            if 0 <= l < CHANNEL_TAPS:
                target = _conj(scaled[l])
                real = target[0] << RATIO_FRACTION
                imag = target[1] << RATIO_FRACTION
            else:
                real = 0
                imag = 0
            for i in sweep_terms(eq_taps, k):
                d = k - i
                coefficient = ratio[d] if d > 0 else _conj(ratio[-d])
                product = _multiply(coefficient, taps[i])
                real -= product[0]
                imag -= product[1]
            taps[k] = (_output(real, RATIO_FRACTION), _output(imag, RATIO_FRACTION))
    internal = dict(total=total, exponent=exponent, diagonal=diagonal, reciprocal=reciprocal,
                    ratio=ratio, scaled=scaled)
    return taps, internal


def _arithmetic(preamble_words, gram_words, eq_taps):
    x = _samples(preamble_words)
    s = _samples(gram_words[REFERENCE_BASE:REFERENCE_BASE + 64])
    shift = gram_words[SCALE_WORD] & 0x1F
    divisor = gram_words[NOISE_DIVISOR_WORD] & 0xFFFFFF

    # correlation with the reference
    correlation = []
    for l in range(CHANNEL_TAPS):
        real = 0
        imag = 0
        for n in range(LS_FIRST_ROW, 128):
            product = _multiply_conj(x[n], s[n - l])
            real += product[0]
            imag += product[1]
        correlation.append((real, imag))
    scaled = [(c[0] >> CORRELATION_SHIFT, c[1] >> CORRELATION_SHIFT) for c in correlation]

    # LS estimate
    estimate = []
    for l in range(CHANNEL_TAPS):
        real = 0
        imag = 0
        for j in range(CHANNEL_TAPS):
            word = gram_words[CHANNEL_TAPS * l + j]
            entry = (_signed(word, 16), _signed(word >> 16, 16))
            product = _multiply(entry, scaled[j])
            real += product[0]
            imag += product[1]
        estimate.append((_output(real, shift), _output(imag, shift)))

    # residual energy
    energy = 0
    for n in range(LS_FIRST_ROW, 128):
        real = x[n][0] << H_FRACTION
        imag = x[n][1] << H_FRACTION
        for l in range(CHANNEL_TAPS):
            product = _multiply(estimate[l], s[n - l])
            real -= product[0]
            imag -= product[1]
        r_real = _saturate((real + (1 << (RESIDUAL_SHIFT - 1))) >> RESIDUAL_SHIFT, 16)
        r_imag = _saturate((imag + (1 << (RESIDUAL_SHIFT - 1))) >> RESIDUAL_SHIFT, 16)
        energy += r_real * r_real + r_imag * r_imag

    numerator = energy << (NOISE_FRACTION - 2 * RESIDUAL_FRACTION)
    noise = _divide(numerator, divisor, NOISE_BITS)
    taps, internal = solve(estimate, noise, eq_taps)
    internal.update(correlation=correlation, estimate=estimate, energy=energy)
    return taps, noise, internal


def arctangent(real, imag):
    """Angle of (real, imag) in 2^-16 turns, 16-bit signed, by the RTL's CORDIC.

    The inputs are 16-bit signed.  A vector in the left half-plane is turned
    by half a turn first.  Each of the 16 steps turns (x, y) towards the
    positive x axis by atan(2^-i), with y >= 0 turning clockwise, on 18-bit
    x and y with arithmetic shifts.  The angle is kept modulo 2^20 and
    rounded half up to 16 bits.
    """
    x, y, z = real, imag, 0
    if x < 0:
        x, y, z = -x, -y, 1 << (ARCTANGENT_FRACTION - 1)
    for i in range(ARCTANGENT_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ARCTANGENT_CONSTANTS[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ARCTANGENT_CONSTANTS[i]
    z &= (1 << ARCTANGENT_FRACTION) - 1
    drop = ARCTANGENT_FRACTION - ANGLE_BITS
    angle = ((z + (1 << (drop - 1))) >> drop) & ((1 << ANGLE_BITS) - 1)
    return _signed(angle, ANGLE_BITS)


def normalize(real, imag):
    """Both parts shifted by the same amount, so that the larger has 15 magnitude bits.

    A positive shift is to the right (arithmetic), a negative one to the
    left.  Zero stays zero.
    """
    magnitude = max(v if v >= 0 else ~v for v in (real, imag))
    shift = magnitude.bit_length() - (ARCTANGENT_INPUT_BITS - 1)
    if shift < 0:
        return real << -shift, imag << -shift, shift
    return real >> shift, imag >> shift, shift


def half_correlations(x, s):
    """z[k][l] = sum over window k of x[n] conj(s[n - l]), exact."""
    windows = []
    for first_word, end_word in FREQUENCY_WINDOWS:
        row = []
        for l in range(CHANNEL_TAPS):
            real = 0
            imag = 0
            for n in range(2 * first_word, 2 * end_word):
                product = _multiply_conj(x[n], s[n - l])
                real += product[0]
                imag += product[1]
            row.append((real, imag))
        windows.append(row)
    return windows


def frequency_step(preamble_words, gram_words):
    """Frequency of a packet from its unrotated preamble, in 2^-22 turns a sample.

    Returns (frequency, internal values for tests).
    """
    x = _samples(preamble_words)
    s = _samples(gram_words[REFERENCE_BASE:REFERENCE_BASE + 64])
    first, second = half_correlations(x, s)

    real = 0
    imag = 0
    for l in range(CHANNEL_TAPS):
        a = (first[l][0] >> FREQUENCY_OPERAND_SHIFT, first[l][1] >> FREQUENCY_OPERAND_SHIFT)
        b = (second[l][0] >> FREQUENCY_OPERAND_SHIFT, second[l][1] >> FREQUENCY_OPERAND_SHIFT)
        product = _multiply_conj(b, a)
        real += product[0]
        imag += product[1]
    p_real, p_imag, shift = normalize(real, imag)
    angle = arctangent(p_real, p_imag)
    internal = dict(first=first, second=second, product=(real, imag), shift=shift,
                    normalized=(p_real, p_imag), angle=angle)
    return angle, internal


def program(eq_taps, correct=False):
    """The estimator's op stream as (kind, needs_word, gap) in issue order.

    needs_word marks the first op of a word group, which waits for its
    buffer word. gap is the number of idle cycles the op must follow the
    previous op by.  correct adds the frequency step of the final revision
    after the constants.
    """
    ops = [("const", False, 0), ("const", False, 0)]
    if correct:
        for first_word, end_word in FREQUENCY_WINDOWS:
            for _ in range(first_word, end_word):
                ops.append(("freq", True, 0))
                ops.extend([("freq", False, 0)] * 15)
        ops.extend([("product", False, 0)] * CHANNEL_TAPS)
    words = range(7, 64)
    for _ in words:
        ops.append(("corr", True, 0))
        ops.extend([("corr", False, 0)] * 15)
    ops.extend([("ls", False, 0)] * (CHANNEL_TAPS * CHANNEL_TAPS))
    for k in words:
        ops.append(("res", True, 0))
        ops.extend([("res", False, 0)] * 15)
        if k > words[0]:
            ops.append(("energy", False, 0))
    ops.append(("energy", False, ENERGY_GAP))
    ops.append(("noise", False, 0))
    ops.append(("auto", False, NOISE_GAP))
    ops.extend([("auto", False, 0)] * 15)
    ops.append(("diagonal", False, 0))
    for d in range(1, CHANNEL_TAPS):
        ops.extend([("auto", False, 0)] * (CHANNEL_TAPS - d))
    ops.extend([("scale", False, 0)] * CHANNEL_TAPS)
    ops.extend([("ratio", False, 0)] * (CHANNEL_TAPS - 1))
    for _ in range(SWEEPS):
        for k in range(eq_taps):
            ops.extend([("sweep", False, 0)] * ((len(sweep_terms(eq_taps, k)) + 1) // 2))
    return ops


def steady_busy(cycle):
    """Buffer busy pattern assumed for the figure: 2 of 8 cycles from start."""
    return cycle % 8 in (0, 4)


def schedule(eq_taps, busy=steady_busy, correct=None):
    """Issue cycle of every op of program(), cycle 0 being the start cycle.

    busy(t) is true when the buffer cannot grant in cycle t. Requests go
    out from cycle 1, at most FETCH_DEPTH words ahead of the word groups
    that have taken their word; data arrives FETCH_LATENCY cycles after
    the grant and can start a group in the cycle after that.

    correct: None for the base; False or True for the final revision with
    CFO_CTRL.CORRECT low or high.  The final revision's reads take
    FINAL_FETCH_LATENCY cycles, and with CORRECT high the rotated words of
    the correlation are requested only from FREQUENCY_READY cycles after
    the last product op.
    """
    ops = program(eq_taps, bool(correct))
    latency = FETCH_LATENCY if correct is None else FINAL_FETCH_LATENCY
    raw_fetches = sum(end - first for first, end in FREQUENCY_WINDOWS) if correct else 0
    fetches = raw_fetches + 2 * 57
    last_product = max((i for i, op in enumerate(ops) if op[0] == "product"), default=None)
    ready = None
    requested = 0
    claimed = 0
    arrivals = []
    pops = []
    issued = []
    cycle = 1
    last_issue = 0
    while len(issued) < len(ops):
        _, needs_word, gap = ops[len(issued)]

        # issue and request, both on the state at the start of the cycle
        arrived = sum(1 for t in arrivals if t < cycle)
        popped = sum(1 for t in pops if t < cycle)
        issue = cycle - last_issue > gap
        if needs_word and arrived - claimed <= 0:
            issue = False
        barrier = raw_fetches > 0 and requested >= raw_fetches and (ready is None or cycle < ready)
        if requested < fetches and requested - popped < FETCH_DEPTH and not busy(cycle) \
                and not barrier:
            arrivals.append(cycle + latency)
            requested += 1
        if issue:
            if needs_word:
                claimed += 1
                pops.append(cycle + 2)
            last_issue = cycle
            if len(issued) == last_product:
                ready = cycle + FREQUENCY_READY
            issued.append(cycle)
        cycle += 1
    return issued


def cycle_count(eq_taps, busy=steady_busy, correct=None):
    """EST_CYCLES of the RTL for a buffer busy pattern, see schedule()."""
    return schedule(eq_taps, busy, correct)[-1] + PIPELINE_TAIL


def estimate(preamble_words, gram_words, eq_taps, busy=steady_busy, correct=None):
    """LS estimate, noise and MMSE taps of one packet, as the RTL forms them.

    preamble_words: packet words 0..63; gram_words: the 512-word Gram image;
    eq_taps: EQ_TAPS.  busy: buffer busy pattern for the cycle count, see
    cycle_count().  correct: None for the base, else CFO_CTRL.CORRECT of
    the final revision at the start of the estimate.  Returns
    dict(taps=EQ_TAPS shadow words {im, re}, noise=NOISE register,
    cycles=EST_CYCLES register, frequency=the packet's frequency).
    """
    _check_taps(eq_taps)
    frequency = 0
    if correct:
        frequency, _ = frequency_step(preamble_words, gram_words)
        preamble_words = nco.rotate_words(preamble_words, frequency, 0)
    taps, noise, _ = _arithmetic(preamble_words, gram_words, eq_taps)
    words = [((w[1] & 0xFFFF) << 16) | (w[0] & 0xFFFF) for w in taps]
    return dict(taps=words, noise=noise, cycles=cycle_count(eq_taps, busy, correct),
                frequency=frequency)


def internals(preamble_words, gram_words, eq_taps):
    """Intermediate values of estimate(), for the unit tests and the study."""
    _check_taps(eq_taps)
    return _arithmetic(preamble_words, gram_words, eq_taps)


def estimate_float(received, reference, eq_taps, sweeps=SWEEPS):
    """Floating-point version of the same algorithm, for the fixed-point study.

    received, reference: complex samples 0..127. Returns (taps, noise ratio)
    of LS, residual noise and 'sweeps' Gauss-Seidel sweeps from zero; with
    sweeps=None the normal equations are solved exactly.
    """
    x = np.asarray(received, dtype=complex)
    s = np.asarray(reference, dtype=complex)
    rows = np.arange(LS_FIRST_ROW, 128)
    lags = np.arange(CHANNEL_TAPS)
    matrix = s[rows[:, None] - lags[None, :]]
    h = np.linalg.solve(matrix.conj().T @ matrix, matrix.conj().T @ x[rows])
    residual = x[rows] - matrix @ h
    power = np.mean(np.abs(s) ** 2)
    noise = np.sum(np.abs(residual) ** 2) / ((LS_ROWS - CHANNEL_TAPS) * power)

    delay = equalizer_delay(eq_taps)
    rho = np.array([np.sum(h[d:] * np.conj(h[:CHANNEL_TAPS - d])) for d in range(CHANNEL_TAPS)])
    system = np.zeros((eq_taps, eq_taps), dtype=complex)
    for k in range(eq_taps):
        for i in range(eq_taps):
            d = k - i
            if abs(d) < CHANNEL_TAPS:
                system[k, i] = rho[d] if d >= 0 else np.conj(rho[-d])
    system += noise * np.eye(eq_taps)
    target = np.array([np.conj(h[delay - k]) if 0 <= delay - k < CHANNEL_TAPS else 0
                       for k in range(eq_taps)])
    if sweeps is None:
        return np.linalg.solve(system, target), noise
    w = np.zeros(eq_taps, dtype=complex)
    for _ in range(sweeps):
        for k in range(eq_taps):
            w[k] = (target[k] - system[k] @ w + system[k, k] * w[k]) / system[k, k]
    return w, noise
