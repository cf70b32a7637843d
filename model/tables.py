"""Reference preamble words, table memory image and trellis start word."""

import numpy as np

from model import cpm
from model import pam
from model import trl

# Peak of the stored reference, in input LSB.  The equalizer target s[n]
# and so the equalized samples carry this scale.
REFERENCE_AMPLITUDE = 96

PSEUDO_BASE = 0x40
START_WORD = 0xC0
GAINS_WORD = 0xC1
TABLE_WORDS = 256


def reference_samples():
    """Complex s[0..127] as stored (integer I and Q)."""
    s = REFERENCE_AMPLITUDE * cpm.reference_waveform()
    i = np.clip(np.round(s.real), -127, 127).astype(np.int64)
    q = np.clip(np.round(s.imag), -127, 127).astype(np.int64)
    return i + 1j * q


def reference_words():
    """The 64 words for Gram memory words 0x1C0 to 0x1FF."""
    s = reference_samples()
    return [int(w) for w in cpm.pack_words(s.real.astype(np.int64), s.imag.astype(np.int64))]


def trellis_start():
    """Phase state s_64 (Theta_64 / 2) and correlative symbol u_63."""
    theta = int(cpm.phase_states(cpm.PREAMBLE_SYMBOLS)[cpm.PREAMBLE_LENGTH])
    assert theta % 2 == 0
    return theta // 2, cpm.PREAMBLE_SYMBOLS[-1]


def start_word():
    state, correlative = trellis_start()
    return state | (correlative << 4)


def table_image(loop_gains=None):
    """The 256 words of the table memory, unused words zero.

    loop_gains: word 0xC1, by default the trellis model's default gains.
    """
    image = [0] * TABLE_WORDS
    taps = np.asarray(pam.PULSE_TAPS, dtype=np.int64)
    for p in range(2):
        for k in range(pam.PULSES):
            for t in range(pam.TAPS):
                image[24 * p + 8 * k + t] = int(taps[p, k, t]) & 0x3FF
    pseudo = np.asarray(pam.PSEUDO_SYMBOLS, dtype=np.int64)
    for p in range(2):
        for k in range(pam.PULSES):
            for u in range(4):
                for c in range(4):
                    real, imag = (int(v) & 0xFFF for v in pseudo[p, k, u, c])
                    image[PSEUDO_BASE + 48 * p + 16 * k + 4 * u + c] = real | (imag << 16)
    image[START_WORD] = start_word()
    if loop_gains is None:
        loop_gains = trl.default_loop_gains()
    image[GAINS_WORD] = int(loop_gains) & 0xFFFFFFFF
    return image
