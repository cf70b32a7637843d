"""Reference preamble words, table image and trellis start."""

import numpy as np

from model import cpm
from model import pam
from model import tables


def test_reference_words():
    words = tables.reference_words()
    assert len(words) == 64
    samples = cpm.unpack_words(words)
    assert np.array_equal(samples, tables.reference_samples())
    peak = np.max(np.abs(np.concatenate((samples.real, samples.imag))))
    assert peak <= tables.REFERENCE_AMPLITUDE
    error = samples[4:] - tables.REFERENCE_AMPLITUDE * cpm.reference_waveform()[4:]
    assert np.max(np.abs(error.real)) <= 0.5 and np.max(np.abs(error.imag)) <= 0.5


def test_trellis_start():
    state, correlative = tables.trellis_start()
    theta = cpm.phase_states(cpm.PREAMBLE_SYMBOLS)[64]
    assert (2 * state) % 32 == theta
    assert correlative == cpm.PREAMBLE_SYMBOLS[63]
    assert tables.start_word() == state | (correlative << 4)


def test_table_image_layout():
    image = tables.table_image(loop_gains=0x12345678)
    assert len(image) == 256
    for p in range(2):
        for k in range(3):
            for t in range(8):
                word = image[24 * p + 8 * k + t]
                value = word - 1024 if word & 0x200 else word
                assert word < 1024 and value == pam.PULSE_TAPS[p][k][t]
    for p in range(2):
        for k in range(3):
            for u in range(4):
                for c in range(4):
                    word = image[0x40 + 48 * p + 16 * k + 4 * u + c]
                    real = word & 0xFFF
                    imag = (word >> 16) & 0xFFF
                    real -= 4096 if real & 0x800 else 0
                    imag -= 4096 if imag & 0x800 else 0
                    assert (real, imag) == pam.PSEUDO_SYMBOLS[p][k][u][c]
                    assert word & 0xF000F000 == 0
    assert image[0xC0] == tables.start_word()
    assert image[0xC1] == 0x12345678
    used = set(range(48)) | set(range(0x40, 0xA0)) | {0xC0, 0xC1}
    assert all(image[a] == 0 for a in range(256) if a not in used)
