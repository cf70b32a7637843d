#!/usr/bin/env python3
"""Writes the estimator unit-test vectors, one file per EQ_TAPS."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", ".."))

from model import cpm  # noqa: E402
from model import est  # noqa: E402
from model import tables  # noqa: E402

BUSY_WORDS = 256
RECORD_WORDS = 3 + 512 + 64 + 24 + BUSY_WORDS
SEED = 61


def white_reference_words(rng):
    """Stand-in reference: random constant-envelope 8-bit samples."""
    phase = rng.random(128) * 2 * np.pi
    s = np.round(tables.REFERENCE_AMPLITUDE * np.exp(1j * phase))
    return [int(w) for w in cpm.pack_words(s.real.astype(np.int64), s.imag.astype(np.int64))]


def preamble_words(kind, taps, es_n0_db, rng):
    if kind == "zero":
        return [0] * 64
    if kind == "full":
        return [int(w) for w in rng.integers(0, 1 << 32, 64)]
    if kind == "noise":
        x = np.round(40 * (rng.standard_normal(128) + 1j * rng.standard_normal(128)))
        x = np.clip(x.real, -128, 127) + 1j * np.clip(x.imag, -128, 127)
        return [int(w) for w in cpm.pack_words(x.real.astype(np.int64), x.imag.astype(np.int64))]
    prior = tuple(int(u) for u in rng.integers(0, 4, 2))
    tx = cpm.modulate(cpm.PREAMBLE_SYMBOLS, prior=prior)
    i, q = cpm.channel(tx, taps=taps, es_n0_db=es_n0_db, rng=rng)
    return [int(w) for w in cpm.pack_words(i, q)]


def busy_pattern(kind, rng):
    """Buffer busy flags for cycles 0 .. 32 BUSY_WORDS - 1 after start."""
    cycles = 32 * BUSY_WORDS
    t = np.arange(cycles)
    if kind == "steady":
        busy = np.isin(t % 8, (0, 4))
    elif kind == "adjacent":
        busy = np.isin(t % 8, (2, 3))
    elif kind == "stalls":
        busy = np.isin(t % 8, (1, 5))
        for _ in range(60):
            first = int(rng.integers(0, 3000))
            busy[first:first + int(rng.integers(5, 60))] = True
    else:
        busy = rng.random(cycles) < 0.6
    return busy


def pack_busy(busy):
    words = []
    for w in range(BUSY_WORDS):
        value = 0
        for b in range(32):
            if busy[32 * w + b]:
                value |= 1 << b
        words.append(value)
    return words


def record(eq_taps, reference, preamble, busy, abort_cycle, corrupt):
    image = est.gram_image(reference, eq_taps)
    result = est.estimate(preamble, image, eq_taps, busy=lambda t: bool(busy[t]))
    taps = list(result["taps"]) + [0] * (24 - eq_taps)
    noise = result["noise"]
    if corrupt:
        taps[eq_taps // 2] ^= 1
    words = [abort_cycle, noise, result["cycles"]] + image + list(preamble) + taps + pack_busy(busy)
    assert len(words) == RECORD_WORDS
    return words, result


def sweep_abort_cycle(eq_taps, busy, sweep, update):
    """Cycle after the issue of the last op of one tap update."""
    kinds = [kind for kind, _, _ in est.program(eq_taps)]
    issued = est.schedule(eq_taps, busy=lambda t: bool(busy[t]))
    first = kinds.index("sweep")
    per_update = [(len(est.sweep_terms(eq_taps, k)) + 1) // 2 for k in range(eq_taps)]
    index = first + sweep * sum(per_update) + sum(per_update[:update + 1]) - 1
    return issued[index] + 1


def cases(eq_taps, rng):
    """(label, reference, preamble, busy, abort cycle) of each run, in order."""
    cpm_reference = tables.reference_words()
    white = white_reference_words(rng)
    direct = [0] * 8 + [1]
    three_ray = [0] * 7 + [0.3, 1, 0.5j]
    echo = [0] * 6 + [1, 0, 0, 0, 0.6 - 0.3j]
    steady = busy_pattern("steady", rng)
    return [
        ("cpm direct 20 dB, steady grants", cpm_reference,
         preamble_words("cpm", direct, 20, rng), busy_pattern("steady", rng), 0),
        ("white three-ray 10 dB, stalls", white,
         preamble_words("cpm", three_ray, 10, rng), busy_pattern("stalls", rng), 0),
        ("abort in the correlation", cpm_reference,
         preamble_words("cpm", echo, 30, rng), busy_pattern("steady", rng), 400),
        ("cpm echo 30 dB, adjacent busy cycles", cpm_reference,
         preamble_words("cpm", echo, 30, rng), busy_pattern("adjacent", rng), 0),
        ("abort in the sweeps", white,
         preamble_words("cpm", direct, 10, rng), steady,
         sweep_abort_cycle(eq_taps, steady, 1, 3)),
        ("white random input, random grants", white,
         preamble_words("full", None, None, rng), busy_pattern("random", rng), 0),
        ("abort in the residual", white,
         preamble_words("cpm", direct, 10, rng), busy_pattern("random", rng), 1700),
        ("cpm noise only", cpm_reference,
         preamble_words("noise", None, None, rng), busy_pattern("stalls", rng), 0),
        ("zero input", cpm_reference, preamble_words("zero", None, None, rng),
         busy_pattern("steady", rng), 0),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected tap bit, to see the bench fail")
    parser.add_argument("--out", default=HERE)
    args = parser.parse_args()
    for eq_taps in (12, 16, 24):
        rng = np.random.default_rng(SEED + eq_taps)
        runs = cases(eq_taps, rng)
        path = os.path.join(args.out, f"vectors_{eq_taps}.hex")
        with open(path, "w") as out:
            out.write("// Generated by tests/unit/est/gen_vectors.py, do not edit\n")
            out.write(f"// EQ_TAPS {eq_taps}, {len(runs)} runs of {RECORD_WORDS} words\n")
            out.write(f"{len(runs):08x}\n")
            for label, reference, preamble, busy, abort_cycle in runs:
                words, result = record(eq_taps, reference, preamble, busy, abort_cycle,
                                       args.corrupt and abort_cycle == 0)
                out.write(f"// {label}: noise {result['noise']}, cycles {result['cycles']}\n")
                for w in words:
                    out.write(f"{w & 0xFFFFFFFF:08x}\n")
                print(f"EQ_TAPS {eq_taps:2d}  {label:40s}  noise {result['noise']:10d}"
                      f"  cycles {result['cycles']}")


if __name__ == "__main__":
    main()
