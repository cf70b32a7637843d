"""Bit-exact model of the T/2 equalizer (eq)."""

EQ_HEAD = 2
EQ_TAIL = 16
FIRST_WORD = 64 - EQ_HEAD
LAST_WORD = 3167 + EQ_TAIL
WORDS = LAST_WORD - FIRST_WORD + 1

FIRST_SAMPLE = 128
LAST_SAMPLE = 6341
SAMPLES = LAST_SAMPLE - FIRST_SAMPLE + 1

SHADOW_BITS = 16
ACTIVE_SHIFT = 4
OUTPUT_BITS = 10
OUTPUT_SHIFT = 8


def signed(value, bits):
    """Two's complement value of the low `bits` bits of `value`."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def tap_offset(eq_taps):
    """Offset A of the newest sample in e[n] = sum_i w_i x[n + A - i]."""
    return eq_taps // 2 + 7


def output_delay(eq_taps):
    """Words between the word that completes pair j and pair j itself.

    Pair j (e[2j], e[2j+1]) needs samples up to x[2j + 1 + A], so it is
    complete with word j + ceil(A / 2)."""
    return (tap_offset(eq_taps) + 1) // 2


def check_taps(eq_taps):
    if eq_taps < 12 or eq_taps > 24:
        raise ValueError(f"EQ_TAPS must be 12 to 24, not {eq_taps}")


def unpack_word(word):
    """Samples 2m and 2m+1 of a sample word, as ((i, q), (i, q))."""
    return (
        (signed(word, 8), signed(word >> 8, 8)),
        (signed(word >> 16, 8), signed(word >> 24, 8)),
    )


def active_taps(shadow_taps):
    """Active taps (1.0 = 256) taken from shadow taps (1.0 = 4096) at the swap."""
    active = []
    for re, im in shadow_taps:
        re = signed(re, SHADOW_BITS) >> ACTIVE_SHIFT
        im = signed(im, SHADOW_BITS) >> ACTIVE_SHIFT
        active.append((re, im))
    return active


def round_saturate(value, shift, bits):
    """Round half up after dropping `shift` bits, then saturate to `bits`."""
    value = (value + (1 << (shift - 1))) >> shift
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def equalize(words, shadow_taps, eq_taps):
    """Equalize one packet.

    words: the equalizer input of one packet, packet words 62 to 3183 in
        the sample-word format (3,122 ints, words[k] is packet word 62 + k).
    shadow_taps: eq_taps pairs (re, im) of 16-bit shadow taps, 1.0 = 4096,
        tap i first. The active taps are these shifted right by 4.
    eq_taps: EQ_TAPS, 12 to 24.

    Returns e[128] to e[6341] as 6,214 pairs (i, q) of 10-bit values at the
    input scale, element k being e[128 + k]. Each part is the exact complex
    sum divided by 256, rounded half up and saturated to -512..511."""
    check_taps(eq_taps)
    if len(words) != WORDS:
        raise ValueError(f"expected {WORDS} words, got {len(words)}")
    if len(shadow_taps) != eq_taps:
        raise ValueError(f"expected {eq_taps} taps, got {len(shadow_taps)}")

    samples = []
    for word in words:
        samples.extend(unpack_word(word))
    first_sample = 2 * FIRST_WORD

    taps = active_taps(shadow_taps)
    offset = tap_offset(eq_taps)
    output = []
    for n in range(FIRST_SAMPLE, LAST_SAMPLE + 1):
        real = 0
        imag = 0
        for i, (w_re, w_im) in enumerate(taps):
            x_re, x_im = samples[n + offset - i - first_sample]
            real += w_re * x_re - w_im * x_im
            imag += w_re * x_im + w_im * x_re
        output.append((
            round_saturate(real, OUTPUT_SHIFT, OUTPUT_BITS),
            round_saturate(imag, OUTPUT_SHIFT, OUTPUT_BITS),
        ))
    return output
