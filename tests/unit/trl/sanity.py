#!/usr/bin/env python3
"""Float sanity check: the fixed-point trellis decides clean CPM without error."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.dirname(__file__))

import numpy as np  # noqa: E402

import synthetic  # noqa: E402
from model import tables  # noqa: E402
from model import trl  # noqa: E402

STEPS = 3104
# (phase at symbol 64 in radians, frequency in cycles per symbol)
CASES = ((0.0, 0.0), (0.2, 1e-3), (-0.25, -2e-3), (0.1, 3e-3))


def main():
    table = tables.table_image()
    failed = 0
    print("| phase (rad) | frequency (cycles/symbol) | symbol errors |")
    for number, (phase, frequency) in enumerate(CASES):
        symbols = synthetic.packet_symbols(STEPS, 40 + number)
        c = synthetic.correlations(symbols, table, phase, frequency)
        words, best = trl.trellis(c, table)
        decided = np.asarray(trl.traceback(words, best[-1]))
        errors = int(np.sum(decided != symbols[64:]))
        print(f"| {phase:+.2f} | {frequency:+.0e} | {errors} of {STEPS} |")
        failed += errors != 0
    if "--corrupt" in sys.argv:
        symbols = synthetic.packet_symbols(STEPS, 40)
        c = synthetic.correlations(symbols, table, 0.0, 0.0)
        c[1000][0] = (-c[1000][0][0], c[1000][0][1])
        c = [[(-re, -im) for re, im in entry] if n == 1500 else entry for n, entry in enumerate(c)]
        words, best = trl.trellis(c, table)
        errors = int(np.sum(np.asarray(trl.traceback(words, best[-1])) != symbols[64:]))
        print(f"| corrupted stream | | {errors} of {STEPS} |")
        failed += errors != 0
    print("PASS" if failed == 0 else "FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
