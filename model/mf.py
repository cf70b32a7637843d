"""Bit-exact model of the matched filters (mf) and their table cache."""

from model.eq import FIRST_SAMPLE, SAMPLES, round_saturate, signed

FIRST_SYMBOL = 64
LAST_SYMBOL = 3167
SYMBOLS = LAST_SYMBOL - FIRST_SYMBOL + 1

PULSES = 3
PULSE_TAPS = 8
TAP_BITS = 10
OUTPUT_BITS = 12
OUTPUT_SHIFT = 8

TAP_WORD = 0x00
PSEUDO_WORD = 0x40
PSEUDO_ENTRIES = 48
START_WORD = 0xC0
GAINS_WORD = 0xC1
TABLE_WORDS = 256


def cache_fields(table_words):
    """The table cache loaded from a 256-word table image.

    Returns (taps, pseudo, trellis_start, loop_gains): taps[p][k][t] is the
    10-bit tap t of pulse k for index parity p (word 24p + 8k + t, bits
    [9:0]); pseudo[e] is (re, im) of pseudo-symbol entry e = 24p + 8k +
    4u + c for u = 0 and 1 only (word 0x40 + 48p + 16k + 4u + c, bits
    [11:0] and [27:16]); trellis_start is word 0xC0 bits [5:0]; loop_gains
    is word 0xC1."""
    if len(table_words) != TABLE_WORDS:
        raise ValueError(f"expected {TABLE_WORDS} words, got {len(table_words)}")
    taps = [
        [
            [
                signed(table_words[TAP_WORD + 24 * p + 8 * k + t], TAP_BITS)
                for t in range(PULSE_TAPS)
            ]
            for k in range(PULSES)
        ]
        for p in range(2)
    ]
    pseudo = []
    for p in range(2):
        for k in range(PULSES):
            for e in range(8):
                word = table_words[PSEUDO_WORD + 48 * p + 16 * k + e]
                pseudo.append((signed(word, 12), signed(word >> 16, 12)))
    trellis_start = table_words[START_WORD] & 0x3F
    loop_gains = table_words[GAINS_WORD] & 0xFFFFFFFF
    return taps, pseudo, trellis_start, loop_gains


def pseudo_bus(table_words):
    """The `pseudo` port value, entry e at bits [24e+23:24e] = {im, re}."""
    _, pseudo, _, _ = cache_fields(table_words)
    bus = 0
    for e, (re, im) in enumerate(pseudo):
        bus |= (((im & 0xFFF) << 12) | (re & 0xFFF)) << (24 * e)
    return bus


def matched_filter(eq_samples, table_words):
    """Matched-filter outputs of one packet.

    eq_samples: e[128] to e[6341] as 6,214 pairs (i, q), element k being
        e[128 + k], as returned by model.eq.equalize.
    table_words: the 256-word table image.

    Returns 3,104 entries for symbols i = 64 to 3167, each (parity,
    [(i0, q0), (i1, q1), (i2, q2)]) with parity = i mod 2 and
    y_k(i) = sum_t g[p][k][t] e[2i + t] divided by 256, rounded half up and
    saturated to 12 bits (-2048..2047), I and Q apart."""
    if len(eq_samples) != SAMPLES:
        raise ValueError(f"expected {SAMPLES} samples, got {len(eq_samples)}")
    taps, _, _, _ = cache_fields(table_words)

    output = []
    for i in range(FIRST_SYMBOL, LAST_SYMBOL + 1):
        parity = i % 2
        start = 2 * i - FIRST_SAMPLE
        window = eq_samples[start:start + PULSE_TAPS]
        filters = []
        for k in range(PULSES):
            real = 0
            imag = 0
            for t, (e_re, e_im) in enumerate(window):
                real += taps[parity][k][t] * e_re
                imag += taps[parity][k][t] * e_im
            filters.append((
                round_saturate(real, OUTPUT_SHIFT, OUTPUT_BITS),
                round_saturate(imag, OUTPUT_SHIFT, OUTPUT_BITS),
            ))
        output.append((parity, filters))
    return output
