"""Frequency estimate and derotator of the final revision."""

import math

import numpy as np

from model import cpm
from model import demod
from model import eq
from model import est
from model import framing
from model import nco

SINGLE_PATH = (0,) * 8 + (1,)
UNIT = 2.0 ** -22


def _words(taps, frequency, seed, es_n0_db=None, count=1):
    rng = np.random.default_rng(seed)
    data = [rng.integers(0, 4, cpm.DATA_LENGTH) for _ in range(count + 1)]
    words = [int(w) for w in cpm.burst(data, taps, es_n0_db, 0.8, frequency, rng)]
    return data, words


def test_table_points():
    for k in range(nco.TABLE_POINTS):
        angle = 2 * math.pi * k / nco.TABLE_POINTS
        expected = tuple(math.floor(2048 * f(angle) + 0.5) for f in (math.cos, math.sin))
        assert nco.cos_sin(k) == expected, k
    assert nco.cos_sin(0) == (2048, 0)


def test_small_phase_leaves_samples_unchanged():
    rng = np.random.default_rng(1)
    for _ in range(2000):
        sample = (int(rng.integers(-128, 128)), int(rng.integers(-128, 128)))
        frequency = int(rng.integers(-32768, 32768))
        index = int(rng.integers(0, 6368))
        if nco.table_index(nco.phase(frequency, index)) == 0:
            assert nco.rotate(sample, frequency, index) == sample
        assert nco.rotate(sample, 0, index) == sample


def test_zero_frequency_word_is_the_full_arithmetic():
    rng = np.random.default_rng(2)
    for word in rng.integers(0, 1 << 32, 500, dtype=np.int64):
        word = int(word)
        turned = 0
        for half in range(2):
            sample = (nco._signed(word >> (16 * half), 8), nco._signed(word >> (16 * half + 8), 8))
            real, imag = nco.rotate(sample, 0, 2 * 77 + half)
            turned |= ((real & 0xFF) | ((imag & 0xFF) << 8)) << (16 * half)
        assert nco.rotate_word(word, 0, 77) == turned == word


def test_rotation_follows_floating_point():
    rng = np.random.default_rng(3)
    for _ in range(3000):
        sample = (int(rng.integers(-90, 91)), int(rng.integers(-90, 91)))
        frequency = int(rng.integers(-32768, 32768))
        index = int(rng.integers(0, 6368))
        exact = complex(*sample) * np.exp(-2j * np.pi * frequency * index * UNIT)
        real, imag = nco.rotate(sample, frequency, index)
        assert abs(real - exact.real) < 1.0 and abs(imag - exact.imag) < 1.0


def test_arctangent_accuracy():
    assert est.arctangent(*est.normalize(1000, 1000)[:2]) == 8192
    assert est.arctangent(-32768, 0) == -32768
    # the frequency estimate section's bound, 4.07 LSB, at the worst normalized inputs of its exhaustive run
    for p_real, p_imag in ((1277, 16430), (-16430, 1277), (-2414, -17243)):
        exact = math.atan2(p_imag, p_real) / (2 * math.pi) * 65536
        error = (est.arctangent(p_real, p_imag) - exact + 32768) % 65536 - 32768
        assert abs(error) < 4.07, (p_real, p_imag, error)
    rng = np.random.default_rng(4)
    for _ in range(20000):
        bits = int(rng.integers(1, 36))
        real, imag = (int(v) for v in rng.integers(-(1 << bits), 1 << bits, 2))
        if real == 0 and imag == 0:
            continue
        p_real, p_imag, _ = est.normalize(real, imag)
        assert max(p_real, p_imag) < 32768 and min(p_real, p_imag) >= -32768
        assert max(abs(p_real), abs(p_imag)) >= 16384
        exact = math.atan2(imag, real) / (2 * math.pi) * 65536
        error = (est.arctangent(p_real, p_imag) - exact + 32768) % 65536 - 32768
        assert abs(error) < 4.07, (real, imag, error)


def test_estimate_on_clean_channels():
    gram, _ = demod.images()
    for seed, taps in enumerate((SINGLE_PATH, (0,) * 4 + (1,), cpm.MULTIPATH_TAPS)):
        for frequency in (-6e-3, 0.0, 3e-3, 6e-3):
            _, words = _words(taps, frequency, 10 + seed)
            found, _ = est.frequency_step(words[:64], gram)
            assert abs(found * UNIT - frequency) < 5e-4, (taps, frequency, found)


def test_estimate_wraps_past_the_range():
    gram, _ = demod.images()
    _, words = _words(SINGLE_PATH, 9e-3, 20)
    found, _ = est.frequency_step(words[:64], gram)
    assert abs(found * UNIT - (9e-3 - 1 / 64)) < 5e-4


def test_correction_off_is_the_base():
    gram, table = demod.images(12)
    _, words = _words(cpm.MULTIPATH_TAPS, 2e-3, 30, es_n0_db=16.0)
    base = est.estimate(words[:64], gram, 12)
    clear = est.estimate(words[:64], gram, 12, correct=False)
    assert clear["taps"] == base["taps"] and clear["noise"] == base["noise"]
    assert clear["frequency"] == 0 and clear["cycles"] == base["cycles"] + 1
    assert demod.survivors(words[:3184], gram, table, 12, False)[:2] == \
        demod.survivors(words[:3184], gram, table, 12, None)[:2]


def test_correction_decodes_an_offset():
    gram, table = demod.images(12)
    data, words = _words(cpm.MULTIPATH_TAPS, -5e-3, 31)
    corrected = np.asarray(demod.decide(words[:3184], 12, gram, table, correct=True))
    assert np.array_equal(corrected, data[0])
    uncorrected = np.asarray(demod.decide(words[:3184], 12, gram, table, correct=None))
    assert np.sum(uncorrected != data[0]) > 1000


def _samples(words):
    return cpm.unpack_words(np.asarray(words, dtype=np.int64))


def test_readers_turn_by_the_sample_index():
    # An offset of exactly F LSB, turned back with F, gives the words of the
    # same packet without an offset, apart from rounding.
    frequency = 20000
    _, turned = _words(SINGLE_PATH, frequency * UNIT, 40)
    _, still = _words(SINGLE_PATH, 0.0, 40)
    equalizer = _samples(demod.equalizer_words(turned, frequency))
    assert np.max(np.abs(equalizer - _samples(still[62:3184]))) < 1.5
    preamble = _samples(nco.rotate_words(turned[:64], frequency, 0))
    assert np.max(np.abs(preamble - _samples(still[:64]))) < 1.5


def _taps(estimate):
    return np.array([complex(eq.signed(re, 16), eq.signed(im, 16))
                     for re, im in demod.shadow_pairs(estimate["taps"])])


def test_estimator_reads_its_preamble_turned_back():
    gram, _ = demod.images(12)
    _, turned = _words(SINGLE_PATH, 4e-3, 41)
    _, still = _words(SINGLE_PATH, 0.0, 41)
    corrected = est.estimate(turned[:64], gram, 12, correct=True)
    plain = est.estimate(still[:64], gram, 12)
    taps = _taps(corrected)
    reference = _taps(plain)
    assert np.linalg.norm(taps - reference) < 0.1 * np.linalg.norm(reference)
    assert corrected["noise"] < 2 * plain["noise"] + 20


def test_first_rotated_read_waits_for_the_frequency():
    never = lambda cycle: False  # noqa: E731
    ops = est.program(16, True)
    issued = est.schedule(16, never, correct=True)
    kinds = [op[0] for op in ops]
    last_product = issued[kinds.index("corr") - 1]
    wait = est.FREQUENCY_READY + est.FINAL_FETCH_LATENCY + 1
    assert issued[kinds.index("corr")] == last_product + wait
    assert est.FREQUENCY_READY == 25 and est.FINAL_FETCH_LATENCY == 3


def test_cycle_counts():
    expected = {12: (2934, 3746), 16: (3382, 4194), 24: (4342, 5154)}
    for eq_taps, (clear, correct) in expected.items():
        assert est.cycle_count(eq_taps) == clear - 1
        assert est.cycle_count(eq_taps, correct=False) == clear
        assert est.cycle_count(eq_taps, correct=True) == correct <= est.CYCLE_BOUND


def _stream(clear_before, set_before):
    """Two packets with CORRECT cleared before word clear_before of the first
    and set again before word set_before of the second (None: no write)."""
    events = [{"correct": 1, "gap": 5}]
    for number, write in ((0, (0, clear_before)), (1, (1, set_before))):
        for m in range(3168 if number == 0 else 100):
            if m == write[1]:
                events.append({"correct": write[0], "gap": 1})
            events.append({"word": m, "sop": m == 0, "gap": 8})
    return [p["correct"] for p in framing.frame(events, enabled=True)["packets"]]


def test_packets_take_correct_at_word_63():
    assert _stream(64, None) == [True, False]
    assert _stream(63, None) == [False, False]
    assert _stream(64, 63) == [True, True]
    assert _stream(64, 64) == [True, False]
