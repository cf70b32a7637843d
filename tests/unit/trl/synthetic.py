"""Clean or noisy correlations from the PAM model of the detector equations."""

import numpy as np

from model import bmp
from model import cpm
from model import pam

FIRST_SYMBOL = 64
# Amplitude of the equalized samples, the scale of the stored reference
AMPLITUDE = 96.0


def matched_outputs(symbols, phase, frequency, noise=0.0, seed=1):
    """mf-style outputs y_k(i) of symbols 64 on, from the PAM signal model.

    symbols: u of a whole packet from symbol 0.  The signal is
    exp(j 2 pi Theta_i / 32) sum_k beta_k(u_i, u_{i-1}) g_k(t - iT) with the
    stored pulses and pseudo-symbols, turned by `phase` (radians at symbol
    64) and `frequency` (cycles per symbol), plus complex white noise of
    standard deviation `noise` per part.  The filters use the stored taps
    and the scaling of the mf unit (sum / 256, rounded, 12 bits).
    """
    count = len(symbols)
    taps = np.asarray(pam.PULSE_TAPS, dtype=np.int64)
    pulses = taps / pam.TAP_SCALE
    beta = np.asarray(pam.PSEUDO_SYMBOLS, dtype=float)
    beta = (beta[..., 0] + 1j * beta[..., 1]) / pam.PSEUDO_SCALE
    theta = cpm.phase_states(symbols)
    e = np.zeros(2 * count + 8, dtype=complex)
    for i in range(1, count):
        p = i % 2
        turn = np.exp(2j * np.pi * theta[i] / 32)
        for k in range(pam.PULSES):
            e[2 * i:2 * i + 8] += turn * beta[p, k, symbols[i], symbols[i - 1]] * pulses[p, k]
    n = np.arange(len(e))
    e *= AMPLITUDE * np.exp(1j * (phase + np.pi * frequency * (n - 2 * FIRST_SYMBOL)))
    if noise > 0:
        rng = np.random.default_rng(seed)
        e += noise * (rng.standard_normal(len(e)) + 1j * rng.standard_normal(len(e)))
    output = []
    for i in range(FIRST_SYMBOL, count):
        p = i % 2
        window = e[2 * i:2 * i + 8]
        y = []
        for k in range(pam.PULSES):
            value = np.sum(taps[p, k] * window) / 256
            y.append((int(np.clip(np.floor(value.real + 0.5), -2048, 2047)),
                      int(np.clip(np.floor(value.imag + 0.5), -2048, 2047))))
        output.append((p, y))
    return output


def correlations(symbols, table, phase, frequency, noise=0.0, seed=1):
    """C(u, c) of symbols 64 on, through the bmp model."""
    return bmp.correlations(matched_outputs(symbols, phase, frequency, noise, seed), table)


def packet_symbols(steps, seed):
    """Preamble followed by `steps` random symbols."""
    rng = np.random.default_rng(seed)
    return np.concatenate((np.asarray(cpm.PREAMBLE_SYMBOLS), rng.integers(0, 4, steps)))
