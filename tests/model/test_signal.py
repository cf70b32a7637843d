"""Transmitter, preamble, channel and sample words."""

import numpy as np

from model import cpm


def test_modulator_matches_phase_equation():
    rng = np.random.default_rng(1)
    symbols = rng.integers(0, 4, 40)
    prior = (2, 1)
    samples = cpm.modulate(symbols, prior)
    index = np.arange(-2, 40)
    h = np.where(index % 2 == 0, 4, 5) / 16
    a = 2 * np.concatenate((prior, symbols)) - 3
    t = np.arange(80) / 2
    phase = np.array([2 * np.pi * np.sum(h * a * cpm.phase_pulse(time - index)) for time in t])
    phase -= np.pi * np.sum(h[:2] * a[:2])
    assert np.max(np.abs(samples - np.exp(1j * phase))) < 1e-12


def test_phase_states():
    symbols = [3, 0, 2, 1]
    # k alpha = 4*3, 5*(-3), 4*1, 5*(-1)
    assert list(cpm.phase_states(symbols)) == [0, 12, 29, 1, 28]


def test_preamble_tables_follow_lfsr():
    preamble, sync = cpm.preamble_from_lfsr(cpm.PREAMBLE_SEED)
    assert preamble == cpm.PREAMBLE_SYMBOLS
    assert sync == cpm.SYNC_SYMBOLS
    assert len(preamble) == 64 and len(sync) == 32
    bits = cpm.lfsr_bits(1, 511 + 9)
    assert bits[:9] == bits[511:520]
    assert sum(bits[:511]) == 256


def test_preamble_conditioning():
    s = cpm.reference_waveform()
    matrix = cpm.estimate_matrix(s)
    assert matrix.shape == (113, 16)
    eigen = np.linalg.eigvalsh(matrix.conj().T @ matrix)
    assert eigen.max() / eigen.min() < 720


def test_reference_is_exact_after_four_samples():
    s = cpm.reference_waveform()
    for prior in ((0, 3), (2, 2)):
        exact = cpm.modulate(cpm.PREAMBLE_SYMBOLS, prior)
        assert np.max(np.abs(exact[4:] - s[4:])) < 1e-12
        assert np.max(np.abs(exact[:4] - s[:4])) > 0.05


def test_byte_packing():
    symbols = np.array([1, 2, 3, 0, 3, 3, 3, 3])
    data = cpm.symbols_to_bytes(symbols)
    assert list(data) == [0x39, 0xFF]
    assert list(cpm.bytes_to_symbols(data)) == list(symbols)


def test_sample_words():
    i = np.array([1, -1, 127, -128])
    q = np.array([-2, 5, 0, 7])
    words = cpm.pack_words(i, q)
    assert int(words[0]) == 0x05FFFE01
    assert list(cpm.unpack_words(words)) == list(i + 1j * q)


def test_channel_delay_noise_and_saturation():
    s = cpm.modulate(cpm.packet_symbols(np.zeros(3072, dtype=np.int64)))
    i, q = cpm.channel(s)
    x = i + 1j * q
    assert np.all(x[:8] == 0)
    assert np.max(np.abs(x[8:] - np.round(48 * s[:-8].real) - 1j * np.round(48 * s[:-8].imag))) == 0
    i, q = cpm.channel(s, amplitude=400)
    assert i.max() == 127 and i.min() == -128
    rng = np.random.default_rng(2)
    i, q = cpm.channel(s, es_n0_db=10, rng=rng)
    noise = i + 1j * q - 48 * np.concatenate((np.zeros(8), s[:-8]))
    variance = np.mean(np.abs(noise[8:]) ** 2)
    assert abs(variance / (2 * 48 ** 2 / 10) - 1) < 0.05
