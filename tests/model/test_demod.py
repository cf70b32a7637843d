"""Bit-exact chain against the floating-point receiver."""

import numpy as np

from model import cpm
from model import demod
from model import eq
from model import est
from model import mf
from model import pam
from model import receiver_float
from model import trb

SINGLE_PATH = (0,) * 8 + (1,)


def _packets(taps, es_n0_db, count, seed, phase=1.0, frequency=0.0):
    rng = np.random.default_rng(seed)
    data = [rng.integers(0, 4, cpm.DATA_LENGTH) for _ in range(count + 1)]
    words = [int(w) for w in cpm.burst(data, taps, es_n0_db, phase, frequency, rng)]
    return data[:count], [words[3168 * p:3168 * (p + 1) + 16] for p in range(count)]


def _nmse_db(value, reference):
    return 10 * np.log10(np.sum(np.abs(value - reference) ** 2) / np.sum(np.abs(reference) ** 2))


def test_front_end_matches_float():
    gram, table = demod.images()
    _, packets = _packets(SINGLE_PATH, 12.0, 1, seed=4)
    words = packets[0]
    estimate = est.estimate(words[:64], gram, 16)
    _, details = receiver_float.demodulate(np.asarray(words), details=True)
    equalized = eq.equalize(words[62:3184], demod.shadow_pairs(estimate["taps"]), 16)
    assert _nmse_db(np.array([complex(*v) for v in equalized]), details["e"]) < -30
    filtered = mf.matched_filter(equalized, table)
    y = np.array([[complex(*v) for v in outputs] for _, outputs in filtered])
    assert _nmse_db(y, details["y"] * pam.TAP_SCALE / 256) < -30


def test_clean_chain_has_no_errors():
    data, packets = _packets(cpm.MULTIPATH_TAPS, None, 2, seed=6, frequency=1e-5)
    for expected, words in zip(data, packets):
        assert np.array_equal(np.asarray(demod.decide(words)), expected)


def test_chain_follows_float_under_noise():
    data, packets = _packets(SINGLE_PATH, 12.0, 2, seed=7)
    chain = sum(int(np.sum(np.asarray(demod.decide(w)) != d)) for d, w in zip(data, packets))
    floating = sum(int(np.sum(receiver_float.demodulate(np.asarray(w)) != d))
                   for d, w in zip(data, packets))
    assert floating > 0
    assert chain <= 2 * floating + 10, (chain, floating)


def test_cut_decisions_are_a_prefix():
    gram, table = demod.images()
    _, packets = _packets(SINGLE_PATH, 16.0, 1, seed=8)
    survivor_words, best_states, _ = demod.survivors(packets[0], gram, table, 16)
    full = trb.traceback(survivor_words, best_states)
    for count, length in ((1300, 1024 - 32), (1000, 768 - 32), (335, 0), (500, 256 - 32)):
        listed = demod.cut_decisions(survivor_words, best_states, count)
        assert len(listed) == length and listed == full[:length], count


def test_run_frames_and_counts():
    _, packets = _packets(SINGLE_PATH, None, 1, seed=9)
    words = packets[0][:3168]
    events = [{"word": 5, "sop": False, "gap": 8}]
    events += [{"word": w, "sop": m == 0, "gap": 8} for m, w in enumerate(words[:200])]
    events += [{"word": w, "sop": m == 0, "gap": 8} for m, w in enumerate(words)]
    events += [{"word": 7, "sop": False, "gap": 8}] * 3
    outcome = demod.run(events)
    assert (outcome["pkt_count"], outcome["cut_count"], outcome["discard_count"]) == (1, 1, 4)
    cut, complete = outcome["packets"]
    assert cut["cut"] and cut["bytes"] == [] and cut["noise"] is None
    assert len(complete["bytes"]) == 768 and complete["noise"] is not None
