"""Study of the final revision's frequency estimate and correction."""

import numpy as np

from model import cpm
from model import demod
from model import est
from model import tables
from model import trb

FREQUENCY_UNIT = 2.0 ** -22
SINGLE_PATH = (0,) * 8 + (1,)

CHANNELS = (
    ("single path, delay 4", (0,) * 4 + (1,)),
    ("single path, delay 8", SINGLE_PATH),
    ("single path, delay 12", (0,) * 12 + (1,)),
    ("multipath", cpm.MULTIPATH_TAPS),
    ("three-ray", (0,) * 7 + (0.3, 1, 0.5j)),
    ("echo", (0,) * 6 + (1, 0, 0, 0, 0.6 - 0.3j)),
)


def measured(words, gram):
    """Frequency of the estimate in cycles per sample."""
    frequency, _ = est.frequency_step([int(w) for w in words[:64]], gram)
    return frequency * FREQUENCY_UNIT


def preamble(taps, es_n0_db, frequency, rng):
    data = [rng.integers(0, 4, cpm.DATA_LENGTH)]
    phase = rng.uniform(-np.pi, np.pi)
    return cpm.burst(data, taps, es_n0_db, phase, frequency, rng)[:64]


def clean_errors(offsets=(-6e-3, -3e-3, 0.0, 3e-3, 6e-3), trials=4, seed=1):
    """Largest estimate error of each channel without noise, cycles per sample."""
    gram, _ = demod.images()
    rng = np.random.default_rng(seed)
    rows = []
    for name, taps in CHANNELS:
        errors = [measured(preamble(taps, None, f, rng), gram) - f
                  for f in offsets for _ in range(trials)]
        rows.append((name, max(errors, key=abs)))
    return rows


def noise_errors(es_n0_list=(10.0, 14.0), frequency=3e-3, trials=100, seed=2):
    """Mean and standard deviation of the estimate error under noise."""
    gram, _ = demod.images()
    rng = np.random.default_rng(seed)
    rows = []
    for name, taps in CHANNELS[1:4:2]:
        for es_n0 in es_n0_list:
            errors = [measured(preamble(taps, es_n0, frequency, rng), gram) - frequency
                      for _ in range(trials)]
            rows.append((name, es_n0, float(np.mean(errors)), float(np.std(errors))))
    return rows


DRIFT_CENTRE = 71.5

SETTINGS = (
    ("base", 0.0, 0.0, None),
    ("base", 1e-3, 0.0, None),
    ("base", 2e-3, 0.0, None),
    ("final", 0.0, 0.0, True),
    ("final", 3e-3, 0.0, True),
    ("final", -3e-3, 0.0, True),
    ("final", 6e-3, 0.0, True),
    ("final", -6e-3, 0.0, True),
    ("final", 3e-3, 2.4e-7, True),
    ("final", 3e-3, 5e-7, True),
    ("final", 3e-3, 1e-6, True),
)


def error_rates(packets=8, eq_taps=12, seed=99):
    """Symbol error rates of the base and of the final revision with CORRECT set.

    Every setting decodes the same data and noise.  With a drift (cycles a
    sample per sample) the offset is that at the middle of the frequency
    windows, sample 71.5.  Returns rows (channel, Es/N0, revision, offset,
    drift, error rate).
    """
    gram, table = demod.images(eq_taps)
    rows = []
    for name, taps, es_n0 in (("single path, delay 8", SINGLE_PATH, 12.0),
                              ("multipath", cpm.MULTIPATH_TAPS, 14.0)):
        for revision, frequency, drift, correct in SETTINGS:
            rng = np.random.default_rng(seed)
            errors = 0
            for _ in range(packets):
                data = [rng.integers(0, 4, cpm.DATA_LENGTH) for _ in range(2)]
                start = frequency - drift * DRIFT_CENTRE
                phase = rng.uniform(-np.pi, np.pi)
                words = cpm.burst(data, taps, es_n0, phase, start, rng, rate=drift)
                words = [int(w) for w in words[:3184]]
                decided = demod.decide(words, eq_taps, gram, table, correct)
                errors += int(np.sum(np.asarray(decided) != data[0]))
            rate = errors / (packets * cpm.DATA_LENGTH)
            rows.append((name, es_n0, revision, frequency, drift, rate))
    return rows


def single_lag(words, gram_words, lag=8):
    """A frequency step that correlates at one lag only, in floating point.

    Windows of 56 samples, 64 apart.  Takes and returns what
    est.frequency_step() does, so that it can stand in for it.
    """
    x = cpm.unpack_words(words[:64])
    s = tables.reference_samples()
    first = np.arange(lag, lag + 56)
    second = first + est.FREQUENCY_LAG
    early = np.sum(x[first] * np.conj(s[first - lag]))
    late = np.sum(x[second] * np.conj(s[second - lag]))
    angle = np.angle(late * np.conj(early)) / (2 * np.pi)
    return int(round(angle * 2 ** est.ANGLE_BITS)), {}


def single_lag_errors(packets=2, eq_taps=12, seed=5):
    """Errors of the base, the 16-lag estimate and a single-lag estimate.

    Single path at delay 6, no offset, 16 dB.  Returns rows (estimate,
    symbol errors, frequencies).
    """
    gram, table = demod.images(eq_taps)
    rng = np.random.default_rng(seed)
    data = [rng.integers(0, 4, cpm.DATA_LENGTH) for _ in range(packets + 1)]
    words = [int(w) for w in cpm.burst(data, (0,) * 6 + (1,), 16.0, 0.7, 0.0, rng)]
    rows = []
    sixteen = est.frequency_step
    for name, step, correct in (("base", sixteen, None), ("16 lags", sixteen, True),
                                ("single lag 8", single_lag, True)):
        errors = 0
        frequencies = []
        est.frequency_step = step
        try:
            for p in range(packets):
                packet = words[3168 * p:3168 * p + 3184]
                decided = demod.decide(packet, eq_taps, gram, table, correct)
                errors += int(np.sum(np.asarray(decided) != data[p]))
                frequencies.append(step(packet[:64], gram)[0] * FREQUENCY_UNIT if correct else 0.0)
        finally:
            est.frequency_step = sixteen
        rows.append((name, errors, frequencies))
    return rows


def past_range(offsets=(6e-3, 9e-3, -9e-3), packets=2, seed=23):
    """Error rate, median NOISE and FREQUENCY values on a single path at 16 dB."""
    gram, table = demod.images(12)
    rows = []
    for frequency in offsets:
        rng = np.random.default_rng(seed)
        errors = 0
        noise = []
        found = []
        for _ in range(packets):
            data = [rng.integers(0, 4, cpm.DATA_LENGTH) for _ in range(2)]
            phase = rng.uniform(-np.pi, np.pi)
            words = [int(w) for w in cpm.burst(data, SINGLE_PATH, 16.0, phase, frequency, rng)]
            survivor_words, best_states, estimate = demod.survivors(words[:3184], gram, table,
                                                                    12, True)
            decided = trb.traceback(survivor_words, best_states)
            errors += int(np.sum(np.asarray(decided) != data[0]))
            noise.append(estimate["noise"])
            found.append(estimate["frequency"] * FREQUENCY_UNIT)
        rate = errors / (packets * cpm.DATA_LENGTH)
        rows.append((frequency, rate, int(np.median(noise)), found))
    return rows


if __name__ == "__main__":
    for name, errors, found in single_lag_errors():
        print(f"delay 6, {name:12s} {errors} symbol errors, frequencies "
              + " ".join(f"{f:+.1e}" for f in found), flush=True)
    for frequency, rate, noise, found in past_range():
        print(f"single path 16 dB, offset {frequency:+.1e}: symbol error rate {rate:.2e}, "
              f"NOISE {noise}, frequencies " + " ".join(f"{f:+.2e}" for f in found), flush=True)
    for name, error in clean_errors():
        print(f"{name:22s} clean, largest error {error:+.1e}", flush=True)
    for name, es_n0, mean, deviation in noise_errors():
        print(f"{name:22s} {es_n0:4.1f} dB mean {mean:+.1e} deviation {deviation:.1e}", flush=True)
    for row in error_rates():
        print(f"{row[0]:22s} {row[1]:4.1f} dB {row[2]:5s} offset {row[3]:+.1e} drift {row[4]:.1e}"
              f"  symbol error rate {row[5]:.2e}", flush=True)
