"""Floating-point receiver on clean and multipath channels."""

import numpy as np

from model import cpm
from model import receiver_float


def _decide(taps, es_n0_db, packets, seed, phase, frequency, followed):
    rng = np.random.default_rng(seed)
    data = [rng.integers(0, 4, cpm.DATA_LENGTH) for _ in range(packets + followed)]
    words = cpm.burst(data, taps, es_n0_db, phase, frequency, rng)
    words = np.concatenate((words, np.zeros(16, dtype=np.int64)))
    decided = [receiver_float.demodulate(words[3168 * p:3168 * (p + 1) + 16])
               for p in range(packets)]
    return data[:packets], decided


def _symbol_errors(taps, es_n0_db, packets, seed, phase=0.0, frequency=0.0):
    """Errors over packets that are each followed by another one."""
    data, decided = _decide(taps, es_n0_db, packets, seed, phase, frequency, True)
    return sum(int(np.sum(d != e)) for d, e in zip(data, decided))


def test_clean_channel_has_no_errors():
    assert _symbol_errors((0,) * 8 + (1,), None, 3, seed=1, phase=2.0) == 0


def test_clean_multipath_has_no_errors():
    assert _symbol_errors(cpm.MULTIPATH_TAPS, None, 2, seed=2, phase=-1.0, frequency=2e-5) == 0


def test_multipath_with_noise():
    errors = _symbol_errors(cpm.MULTIPATH_TAPS, 14.0, 4, seed=3, phase=1.0, frequency=1e-5)
    rate = errors / (4 * 3072)
    assert 2e-4 < rate < 5e-3, rate


def test_lone_packet_loses_only_its_last_symbols():
    # With silence after the packet its tail words are zero, and at a delay
    # of 8 samples the last symbols are received in the tail.
    data, decided = _decide((0,) * 8 + (1,), None, 1, 5, 0.5, 0.0, False)
    wrong = np.nonzero(data[0] != decided[0])[0]
    assert len(wrong) > 0 and wrong.min() >= 3072 - 5
