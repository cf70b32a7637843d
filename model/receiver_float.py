"""Floating-point receiver with the structure of the demodulator."""

import numpy as np

from model import cpm
from model import pam
from model import tables

CHANNEL_TAPS = 16
FIRST_STEP = cpm.PREAMBLE_LENGTH
FIRST_DATA = cpm.PREAMBLE_LENGTH + cpm.SYNC_LENGTH
TAIL_WORDS = 16

# Phase-loop gains on the normalized phase error (radians), per symbol
LOOP_PROPORTIONAL = 2.0 ** -6
LOOP_INTEGRAL = 2.0 ** -13


def ls_estimate(x, reference, channel_taps=CHANNEL_TAPS):
    """LS channel estimate, residual energy and noise variance.

    Uses the received samples n = channel_taps-1 .. 127, where the model
    x[n] = sum_l h_l s[n-l] needs only preamble samples.
    """
    matrix = cpm.estimate_matrix(reference, channel_taps)
    observed = x[channel_taps - 1:len(reference)]
    gram = matrix.conj().T @ matrix
    h = np.linalg.solve(gram, matrix.conj().T @ observed)
    residual = observed - matrix @ h
    energy = float(np.sum(np.abs(residual) ** 2))
    noise = energy / (len(observed) - channel_taps)
    return h, energy, noise


def mmse_taps(h, noise, eq_taps, power):
    """Taps w of e[n] = sum_i w_i x[n + A - i] with target s[n].

    The symbols of s are taken as white with the given power.
    """
    delay = eq_taps // 2 + 7
    autocorrelation = np.zeros(eq_taps, dtype=complex)
    for d in range(min(eq_taps, len(h))):
        autocorrelation[d] = np.sum(h[:len(h) - d] * np.conj(h[d:]))
    r = np.empty((eq_taps, eq_taps), dtype=complex)
    for i in range(eq_taps):
        for j in range(eq_taps):
            d = i - j
            r[i, j] = power * (autocorrelation[d] if d >= 0 else np.conj(autocorrelation[-d]))
    r += noise * np.eye(eq_taps)
    target = np.zeros(eq_taps, dtype=complex)
    for i in range(eq_taps):
        lag = delay - i
        if 0 <= lag < len(h):
            target[i] = power * h[lag]
    return np.conj(np.linalg.solve(r, target))


def equalize(x, w, first, last):
    """e[n] for n = first .. last."""
    eq_taps = len(w)
    delay = eq_taps // 2 + 7
    n = np.arange(first, last + 1)
    e = np.zeros(len(n), dtype=complex)
    for i in range(eq_taps):
        e += w[i] * x[n + delay - i]
    return e


def matched_filters(e, first_sample, pulses, first_symbol, last_symbol):
    """y[i, k] for symbols first_symbol .. last_symbol."""
    symbols = np.arange(first_symbol, last_symbol + 1)
    y = np.zeros((len(symbols), pam.PULSES), dtype=complex)
    parity = symbols % 2
    for t in range(pam.TAPS):
        sample = e[2 * symbols + t - first_sample]
        y += pulses[parity, :, t] * sample[:, None]
    return y


def correlations(y, beta, first_symbol):
    """C[i, u, c] = sum_k conj(beta_{p,k}(u, c)) y_k(i)."""
    parity = (np.arange(len(y)) + first_symbol) % 2
    return np.einsum('ikuc,ik->iuc', np.conj(beta[parity]), y)


def trellis(c, first_symbol, start_state, start_correlative, scale, gains=None):
    """16-state trellis with per-survivor phase and frequency.

    Returns the survivor words [step, state'] = u of the branch into state',
    and the best final state.  scale turns the correlations into a
    normalized amplitude for the phase error.
    """
    proportional, integral = gains if gains is not None else (LOOP_PROPORTIONAL, LOOP_INTEGRAL)
    states = np.arange(16)
    metric = np.full(16, -1e30)
    metric[start_state] = 0.0
    phase = np.zeros(16)
    frequency = np.zeros(16)
    correlative = np.full(16, start_correlative, dtype=np.int64)
    tilt = 0
    survivors = np.zeros((len(c), 16), dtype=np.int64)
    u = np.arange(4)
    for step in range(len(c)):
        k = cpm.INDEX_NUMERATORS[(first_symbol + step) % 2]
        theta = 2 * np.pi * (2 * states + tilt) / 32 + phase
        rotated = np.exp(-1j * theta)[:, None] * c[step][u[None, :], correlative[:, None]]
        branch = metric[:, None] + rotated.real
        # predecessor of state s' on symbol u is s' - k u
        predecessor = (states[:, None] - k * u[None, :]) % 16
        candidate = branch[predecessor, u[None, :]]
        best = np.argmax(candidate, axis=1)
        winner = predecessor[states, best]
        error = rotated[winner, best].imag / scale
        metric = candidate[states, best]
        frequency = frequency[winner] + integral * error
        phase = phase[winner] + frequency + proportional * error
        correlative = best
        survivors[step] = best
        tilt = (tilt - 3 * k) % 32
    return survivors, int(np.argmax(metric))


def traceback(survivors, first_symbol, final_state):
    decisions = np.zeros(len(survivors), dtype=np.int64)
    state = final_state
    for step in range(len(survivors) - 1, -1, -1):
        u = survivors[step, state]
        decisions[step] = u
        k = cpm.INDEX_NUMERATORS[(first_symbol + step) % 2]
        state = (state - k * u) % 16
    return decisions


def demodulate(words, eq_taps=16, pulses=None, beta=None, reference=None, details=False):
    """Data symbols of one packet from its words and the 16 tail words."""
    if pulses is None:
        pulses = pam.pulses()
    if beta is None:
        beta = pam.pseudo_symbols()
    if reference is None:
        reference = tables.reference_samples()
    x = cpm.unpack_words(words)
    assert len(x) >= 2 * (cpm.PACKET_LENGTH + TAIL_WORDS)

    h, energy, noise = ls_estimate(x, reference)
    power = float(np.mean(np.abs(reference) ** 2))
    w = mmse_taps(h, noise, eq_taps, power)

    last_symbol = cpm.PACKET_LENGTH - 1
    first_sample = 2 * FIRST_STEP
    e = equalize(x, w, first_sample, 2 * last_symbol + pam.TAPS - 1)
    y = matched_filters(e, first_sample, pulses, FIRST_STEP, last_symbol)
    c = correlations(y, beta, FIRST_STEP)

    state, correlative = tables.trellis_start()
    energy_per_symbol = np.mean(np.sum(pulses ** 2, axis=(1, 2)))
    scale = tables.REFERENCE_AMPLITUDE * energy_per_symbol
    survivors, final = trellis(c, FIRST_STEP, state, correlative, scale)
    decisions = traceback(survivors, FIRST_STEP, final)
    data = decisions[FIRST_DATA - FIRST_STEP:]
    if details:
        return data, {"h": h, "noise": noise, "taps": w, "e": e, "y": y, "c": c,
                      "survivors": survivors, "final": final, "all": decisions}
    return data
