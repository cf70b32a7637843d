"""Bit-exact model of the branch-metric precompute (bmp)."""

from model.eq import signed

PSEUDO_WORD = 0x40
PULSES = 3
ENTRIES = 16
OUTPUT_BITS = 12
OUTPUT_SHIFT = 10
OUTPUT_LIMIT = (1 << (OUTPUT_BITS - 1)) - 1


def pseudo_symbols(table_words):
    """beta[p][k][e] as (re, im), e = 4u + c.

    Only the words 0x40 + 48p + 16k + 4u + c of u = 0 and 1 are read.  The
    entries of u = 2 and 3 are the exact conjugates beta(3-u, 3-c) =
    conj(beta(u, c)), so an imaginary part of -2048 mirrors to +2048.
    """
    beta = []
    for p in range(2):
        rows = []
        for k in range(PULSES):
            row = [None] * ENTRIES
            for e in range(ENTRIES // 2):
                word = table_words[PSEUDO_WORD + 48 * p + 16 * k + e]
                real, imag = signed(word, 12), signed(word >> 16, 12)
                row[e] = (real, imag)
                row[ENTRIES - 1 - e] = (real, -imag)
            rows.append(row)
        beta.append(rows)
    return beta


def scale(total):
    """Drop 10 bits rounding half up, then saturate to -2047..2047."""
    value = (total + (1 << (OUTPUT_SHIFT - 1))) >> OUTPUT_SHIFT
    return max(-OUTPUT_LIMIT, min(OUTPUT_LIMIT, value))


def correlate_symbol(parity, y, beta):
    """The 16 values C(u, c) of one symbol, entry 4u + c, as (re, im)."""
    result = []
    for e in range(ENTRIES):
        real = 0
        imag = 0
        for k in range(PULSES):
            beta_re, beta_im = beta[parity][k][e]
            y_re, y_im = y[k]
            real += beta_re * y_re + beta_im * y_im
            imag += beta_re * y_im - beta_im * y_re
        result.append((scale(real), scale(imag)))
    return result


def correlations(y_list, table_words):
    """Correlations C(u, c) of a packet's symbols.

    y_list: matched-filter outputs in symbol order, each (parity, [(re0,
        im0), (re1, im1), (re2, im2)]) as model.mf.matched_filter returns
        them, 12-bit values.  A bare list of three pairs is also taken, and
        then the parity is the list index mod 2 (symbol 64 first).
    table_words: the 256-word table image (pseudo-symbols of u = 0 and 1
        at 0x40 + 48p + 16k + 4u + c, the others taken as conjugates).

    Returns one list of 16 (re, im) per symbol, entry 4u + c being
    C(u, c) = sum_k conj(beta_{p,k}(u, c)) y_k, taken as the exact integer
    sum divided by 1024, rounded half up and saturated to -2047..2047.
    """
    beta = pseudo_symbols(table_words)
    output = []
    for index, entry in enumerate(y_list):
        if len(entry) == 2 and isinstance(entry[0], int):
            parity, y = entry
        else:
            parity, y = index % 2, entry
        output.append(correlate_symbol(parity, y, beta))
    return output


correlate = correlations
