"""Principal PAM pulses and pseudo-symbols of quaternary 3RC, h = 4/16, 5/16."""

import numpy as np

from model import cpm

PULSES = 3
TAPS = 8

# Pulse taps are 10-bit signed with 1.0 = TAP_SCALE, pseudo-symbols 12-bit
# with 1.0 = PSEUDO_SCALE.
TAP_SCALE = 896
PSEUDO_SCALE = 1024

# Weight of the pulse-energy term in the fit, see fit().
RIDGE = 0.001
FIT_SYMBOLS = 8000
FIT_SEED = 7
FIT_ITERATIONS = 100

# Stored tables, from quantize(*fit()), pulse taps [parity][k][t] and
# pseudo-symbols [parity][k][u][c] as (real, imaginary)
PULSE_TAPS = (
    (
        (7, -18, -52, 470, 216, -120, -18, 8),
        (-15, -88, 381, 280, -70, 18, 11, -3),
        (0, 194, 426, 155, 26, -10, -2, 0),
    ),
    (
        (5, -23, -59, 482, 200, -108, -14, 7),
        (-13, -75, 370, 289, -67, 12, 7, -3),
        (3, 200, 426, 150, 19, -8, -1, 1),
    ),
)

PSEUDO_SYMBOLS = (
    (
        (
            ((96, -1020), (113, -1018), (153, -1013), (165, -1011)),
            ((919, -452), (911, -468), (915, -460), (900, -489)),
            ((900, 489), (915, 460), (911, 468), (919, 452)),
            ((165, 1011), (153, 1013), (113, 1018), (96, 1020)),
        ),
        (
            ((906, -477), (902, -484), (827, -603), (711, -736)),
            ((1023, -39), (1020, -94), (985, -281), (945, -395)),
            ((945, 395), (985, 281), (1020, 94), (1023, 39)),
            ((711, 736), (827, 603), (902, 484), (906, 477)),
        ),
        (
            ((1005, 194), (949, -384), (632, -805), (198, -1005)),
            ((879, 526), (1024, 9), (919, -452), (606, -825)),
            ((606, 825), (919, 452), (1024, -9), (879, -526)),
            ((198, 1005), (632, 805), (949, 384), (1005, -194)),
        ),
    ),
    (
        (
            ((-249, -993), (-237, -996), (-202, -1004), (-164, -1011)),
            ((870, -541), (855, -563), (857, -560), (842, -583)),
            ((842, 583), (857, 560), (855, 563), (870, 541)),
            ((-164, 1011), (-202, 1004), (-237, 996), (-249, 993)),
        ),
        (
            ((764, -682), (782, -661), (723, -725), (606, -826)),
            ((1013, -151), (1010, -172), (969, -331), (931, -427)),
            ((931, 427), (969, 331), (1010, 172), (1013, 151)),
            ((606, 826), (723, 725), (782, 661), (764, 682)),
        ),
        (
            ((1021, -80), (855, -563), (540, -870), (182, -1008)),
            ((967, 336), (1017, -115), (919, -451), (687, -760)),
            ((687, 760), (919, 451), (1017, 115), (967, -336)),
            ((182, 1008), (540, 870), (855, 563), (1021, 80)),
        ),
    ),
)


def laurent_pseudo_symbols():
    """Pseudo-symbols of the three principal Mengali-Morelli components.

    alpha = gamma0 + 2 gamma1 with binary gamma.  Relative to Theta_i they
    are exp(j pi h alpha), exp(j pi h gamma0) and exp(j 2 pi h gamma1), and
    none depends on the correlative symbol.  Shape [parity, k, u, c].
    """
    beta = np.zeros((2, PULSES, 4, 4), dtype=complex)
    for p in range(2):
        h = cpm.INDEX_NUMERATORS[p] / 16.0
        for u in range(4):
            gamma0 = 2 * (u & 1) - 1
            gamma1 = 2 * (u >> 1) - 1
            beta[p, 0, u, :] = np.exp(1j * np.pi * h * (2 * u - 3))
            beta[p, 1, u, :] = np.exp(1j * np.pi * h * gamma0)
            beta[p, 2, u, :] = np.exp(2j * np.pi * h * gamma1)
    return beta


def _contributions(symbols, prior, samples):
    """Index arrays of the four symbols that reach each sample."""
    count = len(symbols)
    theta = cpm.phase_states(symbols)[:count]
    correlative = np.concatenate(([prior[-1]], symbols[:-1]))
    offset = np.arange(4)
    i = (samples[:, None] - samples[:, None] % 2) // 2 - offset[None, :]
    t = samples[:, None] - 2 * i
    return {
        "parity": i % 2,
        "u": np.asarray(symbols)[i],
        "c": correlative[i],
        "rotation": np.exp(1j * np.pi * theta[i] / 16),
        "tap": t,
    }


def _pulse_design(parts, beta):
    rows = parts["tap"].shape[0]
    columns = 2 * PULSES * TAPS
    design = np.zeros(rows * columns, dtype=complex)
    flat_row = np.arange(rows)[:, None] * columns
    for k in range(PULSES):
        column = (parts["parity"] * PULSES + k) * TAPS + parts["tap"]
        value = parts["rotation"] * beta[parts["parity"], k, parts["u"], parts["c"]]
        index = (flat_row + column).ravel()
        design += np.bincount(index, value.real.ravel(), rows * columns)
        design += 1j * np.bincount(index, value.imag.ravel(), rows * columns)
    return design.reshape(rows, columns)


def _pseudo_design(parts, pulses):
    rows = parts["tap"].shape[0]
    columns = 2 * PULSES * 16
    design = np.zeros(rows * columns, dtype=complex)
    flat_row = np.arange(rows)[:, None] * columns
    for k in range(PULSES):
        column = ((parts["parity"] * PULSES + k) * 4 + parts["u"]) * 4 + parts["c"]
        value = parts["rotation"] * pulses[parts["parity"], k, parts["tap"]]
        index = (flat_row + column).ravel()
        design += np.bincount(index, value.real.ravel(), rows * columns)
        design += 1j * np.bincount(index, value.imag.ravel(), rows * columns)
    return design.reshape(rows, columns)


def _symmetry():
    """Map of free phases to all 96, psi(p, k, u, c) = -psi(p, k, 3-u, 3-c).

    The map follows from alpha -> -alpha, which conjugates the signal.
    """
    full = np.arange(2 * PULSES * 16).reshape(2, PULSES, 4, 4)
    mirror = full[:, :, ::-1, ::-1].ravel()
    free = [a for a in full.ravel() if a < mirror[a]]
    sign = np.zeros((full.size, len(free)))
    for m, a in enumerate(free):
        sign[a, m] = 1.0
        sign[mirror[a], m] = -1.0
    return sign


def training_set(count=FIT_SYMBOLS, seed=FIT_SEED):
    rng = np.random.default_rng(seed)
    symbols = rng.integers(0, 4, count)
    prior = rng.integers(0, 4, 2)
    waveform = cpm.modulate(symbols, prior)
    samples = np.arange(20, 2 * count - 20)
    return symbols, prior, samples, waveform[samples]


def fit_pulses(beta, symbols, prior, samples, target):
    """Real pulses by least squares for fixed pseudo-symbols."""
    design = _pulse_design(_contributions(symbols, prior, samples), beta)
    a = np.concatenate((design.real, design.imag))
    b = np.concatenate((target.real, target.imag))
    pulses = np.linalg.lstsq(a, b, rcond=None)[0]
    return pulses.reshape(2, PULSES, TAPS)


def fit(ridge=RIDGE, iterations=FIT_ITERATIONS, training=None):
    """Least-squares fit of real pulses and unit-magnitude pseudo-symbols.

    Starts from the Mengali-Morelli pseudo-symbols and their best pulses,
    then lets every pseudo-symbol phase depend on (u, c) and refines pulses
    and phases together by Levenberg-Marquardt.  The ridge term
    ridge * sum g^2 per fitted sample keeps the pulses from growing into
    large shapes that cancel one another.  Returns (pulses, beta) with
    pulses [parity, k, t] and beta [parity, k, u, c].
    """
    if training is None:
        training = training_set()
    symbols, prior, samples, target = training
    parts = _contributions(symbols, prior, samples)
    sign = _symmetry()
    rows = len(samples)
    weight = np.sqrt(ridge * rows)
    count = 2 * PULSES * TAPS

    phase = np.linalg.lstsq(sign, np.angle(laurent_pseudo_symbols()).ravel(), rcond=None)[0]
    pulses = fit_pulses(laurent_pseudo_symbols(), *training)

    def residual(pulses, phase):
        beta = np.exp(1j * (sign @ phase))
        error = target - _pseudo_design(parts, pulses) @ beta
        return np.concatenate((error.real, error.imag, -weight * pulses.ravel()))

    damping = 1e-3
    for _ in range(iterations):
        beta = np.exp(1j * (sign @ phase))
        pseudo_design = _pseudo_design(parts, pulses)
        jacobian = np.concatenate((_pulse_design(parts, beta.reshape(2, PULSES, 4, 4)),
                                   (pseudo_design * (1j * beta)[None, :]) @ sign), axis=1)
        jacobian = np.concatenate((jacobian.real, jacobian.imag))
        ridge_rows = np.zeros((count, jacobian.shape[1]))
        ridge_rows[:, :count] = weight * np.eye(count)
        jacobian = np.concatenate((jacobian, ridge_rows))
        r = residual(pulses, phase)
        normal = jacobian.T @ jacobian
        gradient = jacobian.T @ r
        cost = r @ r
        while damping < 1e8:
            step = np.linalg.solve(normal + damping * np.diag(np.diag(normal)), gradient)
            trial_pulses = pulses + step[:count].reshape(2, PULSES, TAPS)
            trial_phase = phase + step[count:]
            trial = residual(trial_pulses, trial_phase)
            if trial @ trial < cost:
                pulses, phase = trial_pulses, trial_phase
                damping = max(damping / 3, 1e-9)
                break
            damping *= 4
    beta = np.exp(1j * (sign @ phase)).reshape(2, PULSES, 4, 4)
    return pulses, beta


def approximate(symbols, pulses, beta, prior=(0, 0)):
    """PAM approximation of cpm.modulate(symbols, prior)."""
    symbols = np.asarray(symbols, dtype=np.int64)
    samples = np.arange(8, 2 * len(symbols))
    parts = _contributions(symbols, prior, samples)
    value = np.zeros(len(samples), dtype=complex)
    for k in range(PULSES):
        value += np.sum(parts["rotation"] * beta[parts["parity"], k, parts["u"], parts["c"]]
                        * pulses[parts["parity"], k, parts["tap"]], axis=1)
    return samples, value


def approximation_error_db(pulses, beta, count=6000, seed=11):
    """Signal-to-approximation-error ratio on an independent sequence."""
    rng = np.random.default_rng(seed)
    symbols = rng.integers(0, 4, count)
    prior = rng.integers(0, 4, 2)
    exact = cpm.modulate(symbols, prior)
    samples, value = approximate(symbols, pulses, beta, prior)
    keep = samples >= 20
    error = exact[samples[keep]] - value[keep]
    return 10 * np.log10(np.sum(np.abs(exact[samples[keep]]) ** 2) / np.sum(np.abs(error) ** 2))


def quantize(pulses, beta):
    taps = np.round(pulses * TAP_SCALE).astype(np.int64)
    assert np.all(np.abs(taps) <= 511)
    real = np.round(beta.real * PSEUDO_SCALE).astype(np.int64)
    imag = np.round(beta.imag * PSEUDO_SCALE).astype(np.int64)
    return taps, np.stack((real, imag), axis=-1)


def pulses():
    """Pulse taps g[parity][k][t] as stored, in units of 1.0."""
    return np.asarray(PULSE_TAPS, dtype=float) / TAP_SCALE


def pseudo_symbols():
    """beta[parity][k][u][c] as stored, complex, in units of 1.0."""
    table = np.asarray(PSEUDO_SYMBOLS, dtype=float) / PSEUDO_SCALE
    return table[..., 0] + 1j * table[..., 1]
