"""Bit-exact model of the derotator on the buffer's read side (final revision)."""

import math

PHASE_BITS = 22
PHASE_MASK = (1 << PHASE_BITS) - 1
FREQUENCY_BITS = 16

TABLE_BITS = 10
TABLE_POINTS = 1 << TABLE_BITS
TABLE_SHIFT = PHASE_BITS - TABLE_BITS
TABLE_AMPLITUDE = 2048
ROTATE_SHIFT = 11

SAMPLE_LOW = -128
SAMPLE_HIGH = 127


def quarter_table():
    """Q[m] = round(2048 sin(2 pi m / 1024)) for m = 0..256."""
    return [int(math.floor(TABLE_AMPLITUDE * math.sin(2 * math.pi * m / TABLE_POINTS) + 0.5))
            for m in range(TABLE_POINTS // 4 + 1)]


QUARTER = quarter_table()


def cos_sin(index):
    """(cos, sin) of table point `index` (0..1023), angle index 2 pi / 1024, 13 bits."""
    quadrant = index >> 8
    m = index & 255
    if quadrant == 0:
        return QUARTER[256 - m], QUARTER[m]
    if quadrant == 1:
        return -QUARTER[m], QUARTER[256 - m]
    if quadrant == 2:
        return -QUARTER[256 - m], -QUARTER[m]
    return QUARTER[m], -QUARTER[256 - m]


def phase(frequency, index):
    """Phase of sample `index` in 2^-22 turns: frequency times index, modulo one turn."""
    return (frequency * index) & PHASE_MASK


def table_index(phase_value):
    """Nearest of the 1,024 table points."""
    return ((phase_value + (1 << (TABLE_SHIFT - 1))) >> TABLE_SHIFT) & (TABLE_POINTS - 1)


def _clamp(value):
    return max(SAMPLE_LOW, min(SAMPLE_HIGH, value))


def rotate(sample, frequency, index):
    """Sample (i, q) turned back by frequency x index, rounded and saturated to 8 bits."""
    cos_value, sin_value = cos_sin(table_index(phase(frequency, index)))
    real = sample[0] * cos_value + sample[1] * sin_value
    imag = sample[1] * cos_value - sample[0] * sin_value
    half = 1 << (ROTATE_SHIFT - 1)
    return _clamp((real + half) >> ROTATE_SHIFT), _clamp((imag + half) >> ROTATE_SHIFT)


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rotate_word(word, frequency, word_index):
    """Sample word `word_index` of a packet as the reader with `frequency` gets it."""
    if frequency == 0:
        return int(word) & 0xFFFFFFFF
    out = 0
    for half in range(2):
        sample = (_signed(word >> (16 * half), 8), _signed(word >> (16 * half + 8), 8))
        real, imag = rotate(sample, frequency, 2 * word_index + half)
        out |= ((real & 0xFF) | ((imag & 0xFF) << 8)) << (16 * half)
    return out


def rotate_words(words, frequency, first_index):
    """Words first_index, first_index + 1, ... of a packet, turned back by frequency."""
    return [rotate_word(word, frequency, first_index + k) for k, word in enumerate(words)]
