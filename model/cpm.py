"""ARTM CPM transmitter, preamble and sync marker, channel and sample words."""

import numpy as np

PREAMBLE_LENGTH = 64
SYNC_LENGTH = 32
DATA_LENGTH = 3072
PACKET_LENGTH = PREAMBLE_LENGTH + SYNC_LENGTH + DATA_LENGTH

# h = k / 16, k by symbol parity within the packet
INDEX_NUMERATORS = (4, 5)
PULSE_SYMBOLS = 3

# Multipath channel of the workload and the fixed-point study (T/2 taps)
MULTIPATH_TAPS = (0, 0, 0, 0, 0, 0, 0.25 * np.exp(-0.7j), 0, 1.0, 0, 0, 0.4 * np.exp(2.1j))

# Received amplitude: RMS of the noise-free sample on a unit-energy channel.
# About 8 dB below full scale, which leaves room for echoes and noise.
INPUT_AMPLITUDE = 48.0

# Preamble and sync marker, u = 0..3, two PRBS9 bits a symbol from
# PREAMBLE_SEED, see preamble_from_lfsr().
PREAMBLE_SEED = 0x05C
PREAMBLE_SYMBOLS = (
    0, 3, 2, 2, 1, 0, 3, 3, 1, 1, 3, 1, 1, 0, 1, 0,
    2, 0, 1, 2, 1, 3, 0, 0, 2, 3, 3, 1, 2, 3, 0, 3,
    1, 0, 0, 3, 2, 3, 3, 0, 0, 3, 3, 3, 3, 2, 0, 0,
    3, 3, 1, 3, 3, 0, 1, 1, 3, 0, 3, 0, 2, 0, 0, 2,
)
SYNC_SYMBOLS = (
    1, 1, 0, 3, 2, 3, 1, 0, 1, 3, 2, 1, 3, 3, 0, 3,
    1, 2, 0, 2, 2, 2, 1, 0, 1, 3, 0, 1, 2, 3, 1, 1,
)


def lfsr_bits(seed, count):
    """PRBS9 bits b[n], b[n+9] = b[n+4] ^ b[n], with b[0..8] the seed bits."""
    state = seed & 0x1FF
    assert state != 0
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        feedback = (state ^ (state >> 4)) & 1
        state = (state >> 1) | (feedback << 8)
    return bits


def preamble_from_lfsr(seed=PREAMBLE_SEED):
    """Preamble and sync marker symbols, u = 2 b[2m] + b[2m+1]."""
    count = PREAMBLE_LENGTH + SYNC_LENGTH
    bits = lfsr_bits(seed, 2 * count)
    symbols = [2 * bits[2 * m] + bits[2 * m + 1] for m in range(count)]
    return tuple(symbols[:PREAMBLE_LENGTH]), tuple(symbols[PREAMBLE_LENGTH:])


def phase_pulse(t):
    """3RC phase pulse q(t), t in symbols, from 0 to 1/2 over three symbols."""
    t = np.asarray(t, dtype=float)
    length = PULSE_SYMBOLS
    inside = t / (2 * length) - np.sin(2 * np.pi * t / length) / (4 * np.pi)
    return np.where(t <= 0, 0.0, np.where(t >= length, 0.5, inside))


def alpha(symbols):
    return 2 * np.asarray(symbols, dtype=np.int64) - 3


def numerators(count):
    """k_i for symbols 0..count-1 of a packet (4 on even, 5 on odd)."""
    return np.where(np.arange(count) % 2 == 0, INDEX_NUMERATORS[0], INDEX_NUMERATORS[1])


def phase_states(symbols):
    """Theta_i = sum_{j<i} k_j alpha_j mod 32, for i = 0..len(symbols)."""
    steps = numerators(len(symbols)) * alpha(symbols)
    return np.concatenate(([0], np.cumsum(steps))) % 32


def modulate(symbols, prior=None):
    """Unit-amplitude T/2 samples of CPM over the given symbols.

    symbols: u values of a burst of back-to-back packets, symbol 0 being
    preamble symbol 0 of the first packet.  Returns 2 len(symbols) complex
    samples, sample 2i at the start of symbol i, with Theta_0 = 0.  prior
    gives the two symbols before symbol 0 (u_{-2}, u_{-1}), whose pulses are
    still rising at the start; None means the carrier starts unmodulated.
    """
    count = len(symbols)
    first = 0 if prior is None else -len(prior)
    u = np.asarray(symbols, dtype=np.int64)
    if prior is not None:
        u = np.concatenate((np.asarray(prior, dtype=np.int64), u))
    index = np.arange(first, count)
    step = np.pi * np.where(index % 2 == 0, *INDEX_NUMERATORS) / 16.0 * alpha(u)
    theta = np.concatenate(([0.0], np.cumsum(step)))
    theta = theta - theta[-first]

    n = np.arange(2 * count)
    i = n // 2
    offset = (n % 2) / 2.0
    phase = theta[i - first]
    for d in range(PULSE_SYMBOLS):
        j = i - d - first
        valid = j >= 0
        partial = 2 * phase_pulse(d + offset) - (1.0 if d > 0 else 0.0)
        phase = phase + np.where(valid, step[np.maximum(j, 0)] * partial, 0.0)
    return np.exp(1j * phase)


def reference_waveform(preamble=None):
    """Noise-free preamble samples s[0..127] at unit amplitude, Theta_0 = 0.

    Samples 0 to 3 still carry the rising pulses of the two symbols before
    the packet, which the receiver does not know, so each sample is the
    mean over the 16 possible pairs of them.  From sample 4 on the mean is
    the exact waveform.
    """
    if preamble is None:
        preamble = PREAMBLE_SYMBOLS
    total = np.zeros(2 * len(preamble), dtype=complex)
    for first in range(4):
        for second in range(4):
            total += modulate(preamble, prior=(first, second))
    return total / 16


def estimate_matrix(reference, channel_taps=16):
    """Rows n = taps-1 .. 127 of the LS problem, entry (n, l) = s[n - l]."""
    rows = np.arange(channel_taps - 1, len(reference))
    lags = np.arange(channel_taps)
    return reference[rows[:, None] - lags[None, :]]


def packet_symbols(data):
    data = np.asarray(data, dtype=np.int64)
    assert data.shape == (DATA_LENGTH,)
    return np.concatenate((PREAMBLE_SYMBOLS, SYNC_SYMBOLS, data)).astype(np.int64)


def symbols_to_bytes(symbols):
    """Four symbols to a byte, symbol 4b+j in bits [2j+1:2j]."""
    s = np.asarray(symbols, dtype=np.int64).reshape(-1, 4)
    return (s[:, 0] | (s[:, 1] << 2) | (s[:, 2] << 4) | (s[:, 3] << 6)).astype(np.int64)


def bytes_to_symbols(data):
    b = np.asarray(data, dtype=np.int64)
    return np.stack([(b >> (2 * j)) & 3 for j in range(4)], axis=1).reshape(-1)


def carrier_phase(count, frequency=0.0, rate=0.0):
    """Carrier phase in cycles at samples 0..count-1.

    frequency in cycles per sample, either one value or one for each sample
    (the phase then advances by frequency[n] from sample n to n + 1); rate
    in cycles per sample per sample, a linear drift of the frequency.
    """
    n = np.arange(count)
    if np.ndim(frequency) == 0:
        cycles = frequency * n
    else:
        steps = np.asarray(frequency, dtype=float)
        assert len(steps) == count
        cycles = np.concatenate(([0.0], np.cumsum(steps[:-1])))
    if rate:
        cycles = cycles + 0.5 * rate * n * n
    return cycles


def channel(samples, taps=(0, 0, 0, 0, 0, 0, 0, 0, 1), es_n0_db=None, phase=0.0,
            frequency=0.0, rng=None, amplitude=INPUT_AMPLITUDE, rate=0.0):
    """Multipath, carrier offset and AWGN, quantized to 8-bit I and Q.

    taps: complex T/2 taps h_l, l = 0..15, normalized here to unit energy.
    frequency and rate as in carrier_phase().  Es/N0 counts the symbol energy of
    the received signal against white noise of variance 2 A^2 / (Es/N0) per
    complex sample.  Returns int64 arrays (I, Q) saturated to -128..127.
    """
    taps = np.asarray(taps, dtype=complex)
    assert len(taps) <= 16
    taps = taps / np.sqrt(np.sum(np.abs(taps) ** 2))
    y = np.convolve(samples, taps)[:len(samples)]
    cycles = carrier_phase(len(samples), frequency, rate)
    y = amplitude * y * np.exp(1j * (phase + 2 * np.pi * cycles))
    if es_n0_db is not None:
        variance = 2 * amplitude ** 2 / 10 ** (es_n0_db / 10)
        noise = rng.standard_normal((2, len(samples))) * np.sqrt(variance / 2)
        y = y + noise[0] + 1j * noise[1]
    i = np.clip(np.round(y.real), -128, 127).astype(np.int64)
    q = np.clip(np.round(y.imag), -128, 127).astype(np.int64)
    return i, q


def burst(packets, taps=(0, 0, 0, 0, 0, 0, 0, 0, 1), es_n0_db=None, phase=0.0,
          frequency=0.0, rng=None, amplitude=INPUT_AMPLITUDE, rate=0.0):
    """Sample words of back-to-back packets sent by one phase-continuous carrier.

    packets: list of data symbol arrays (3,072 each).  The carrier starts
    unmodulated at the first preamble.  frequency: one value, or a list
    with one for each packet, the carrier keeping its phase across the
    steps.  Returns 3,168 words a packet.
    """
    symbols = np.concatenate([packet_symbols(data) for data in packets])
    if np.ndim(frequency):
        assert len(frequency) == len(packets)
        frequency = np.repeat(np.asarray(frequency, dtype=float), 2 * PACKET_LENGTH)
    i, q = channel(modulate(symbols), taps, es_n0_db, phase, frequency, rng, amplitude, rate)
    return pack_words(i, q)


def pack_words(i, q):
    """Sample words, word m holding samples 2m (bits 15:0) and 2m+1."""
    i = np.asarray(i, dtype=np.int64) & 0xFF
    q = np.asarray(q, dtype=np.int64) & 0xFF
    return (i[0::2] | (q[0::2] << 8) | (i[1::2] << 16) | (q[1::2] << 24)).astype(np.int64)


def unpack_words(words):
    """Complex samples of sample words (two's complement bytes)."""
    w = np.asarray(words, dtype=np.int64)
    fields = [((w >> s) & 0xFF) for s in (0, 8, 16, 24)]
    fields = [np.where(f > 127, f - 256, f) for f in fields]
    out = np.empty(2 * len(w), dtype=complex)
    out[0::2] = fields[0] + 1j * fields[1]
    out[1::2] = fields[2] + 1j * fields[3]
    return out
