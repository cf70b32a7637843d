"""Bit-exact model of the trellis (trl) with per-survivor phase tracking."""

import math

from model.eq import signed

STATES = 16
START_WORD = 0xC0
GAINS_WORD = 0xC1

METRIC_BITS = 16
METRIC_MASK = (1 << METRIC_BITS) - 1
METRIC_HALF = 1 << (METRIC_BITS - 1)
START_PENALTY = 1 << 14

THETA_BITS = 16
THETA_MASK = (1 << THETA_BITS) - 1
STATE_SHIFT = THETA_BITS - 5
NU_BITS = 16
NU_SHIFT = 4

TABLE_POINTS = 256
TABLE_ENTRIES = TABLE_POINTS // 4
TABLE_AMPLITUDE = 2047

PRODUCT_DROP = 6
BRANCH_SHIFT = 6
PROPORTIONAL_BASE = 9
INTEGRAL_BASE = 10

DEFAULT_PROPORTIONAL = 2
DEFAULT_INTEGRAL = 3

SEARCH_ORDER = ((0, 1, 2, 3), (4, 5, 6), (7, 8, 9), (10, 11, 12), (13, 14, 15))


def sine_table():
    """T[m] = round(2047 sin((m + 1/2) 2 pi / 256)) for m = 0..63."""
    return [int(math.floor(TABLE_AMPLITUDE * math.sin((m + 0.5) * 2 * math.pi / TABLE_POINTS) + 0.5))
            for m in range(TABLE_ENTRIES)]


SINE = sine_table()


def cos_sin(index):
    """(cos, sin) of table point `index` (0..255), angle (index + 1/2) 2 pi / 256.

    A negative value is the one's complement of the table entry, -T - 1,
    so the values lie in -2048..2047."""
    quadrant = index >> 6
    m = index & 63
    sin_entry = SINE[63 - m] if quadrant & 1 else SINE[m]
    cos_entry = SINE[m] if quadrant & 1 else SINE[63 - m]
    sin_value = ~sin_entry if quadrant & 2 else sin_entry
    cos_value = ~cos_entry if (quadrant ^ (quadrant >> 1)) & 1 else cos_entry
    return cos_value, sin_value


def loop_shifts(word):
    """Right shifts of the proportional and integral paths from word 0xC1.

    Bits [1:0] give the proportional shift 9 + value, bits [6:4] the
    integral shift 10 + value.  Other bits are ignored."""
    return PROPORTIONAL_BASE + (word & 3), INTEGRAL_BASE + ((word >> 4) & 7)


def default_loop_gains():
    """Table word 0xC1 with the default gains (shifts 11 and 13)."""
    return DEFAULT_PROPORTIONAL | (DEFAULT_INTEGRAL << 4)


default_loop_gains_word = default_loop_gains


def greater_equal(a, b):
    """Modulo compare of two 16-bit metrics: a is at least b."""
    return ((a - b) & METRIC_MASK) < METRIC_HALF


def select4(values):
    """Index of the best of four metrics by the pairwise tree of the ACS.

    Pairs (0, 1) and (2, 3) are compared first, then the two winners.  A
    tie goes to the lower position at every compare."""
    left = 0 if greater_equal(values[0], values[1]) else 1
    right = 2 if greater_equal(values[2], values[3]) else 3
    return left if greater_equal(values[left], values[right]) else right


def best_state(metrics):
    """State with the best metric, by the five-cycle search of the RTL."""
    best = None
    for group in SEARCH_ORDER:
        candidates = ([] if best is None else [best]) + list(group)
        best = candidates[select4([metrics[s] for s in candidates])]
    return best


def branch_order(parity):
    """symbol[q][g]: the symbol u of the branch into state q that the
    multipliers take in branch cycle g (0..3) of a step of this parity."""
    if parity == 0:
        return [[((q >> 2) - g) & 3 for g in range(4)] for q in range(STATES)]
    return [[(q - g) & 3 for g in range(4)] for q in range(STATES)]


def products(cos_value, sin_value, c):
    """Branch products cos Cr and sin Ci, each floor-shifted by 6."""
    return (cos_value * c[0]) >> PRODUCT_DROP, (sin_value * c[1]) >> PRODUCT_DROP


def wrap_nu(value):
    return signed(value, NU_BITS)


def trellis(c_list, table_words):
    """Survivor words and best states of a packet.

    c_list: the correlations of symbols 64, 65, ... in order, each a list
        of 16 (re, im) with entry 4u + c, 12-bit values as model.bmp
        returns them.  Step t is symbol 64 + t, so its parity is t mod 2
        and k = 4 + parity.
    table_words: the 256-word table image.  Word 0xC0 bits [3:0] give the
        start state and bits [5:4] the start correlative symbol, word 0xC1
        the loop gains (see loop_shifts).

    Returns (survivor_words, best_states): per step the 32-bit word whose
    bits [2s+1:2s] hold the symbol of the branch into state s, and the
    state with the best metric after the step.
    """
    start = table_words[START_WORD]
    start_state = start & 15
    start_symbol = (start >> 4) & 3
    proportional, integral = loop_shifts(table_words[GAINS_WORD])
    proportional -= PRODUCT_DROP
    integral -= PRODUCT_DROP

    metric = [0 if s == start_state else (-START_PENALTY) & METRIC_MASK for s in range(STATES)]
    theta = [(2 * s) << STATE_SHIFT for s in range(STATES)]
    nu = [0] * STATES
    correlative = [start_symbol] * STATES
    error = None

    survivor_words = []
    best_states = []
    for step, c in enumerate(c_list):
        parity = step & 1
        k = 4 + parity

        # loop filter of the previous step
        if error is not None:
            for s in range(STATES):
                first, second = error[s]
                theta[s] = (theta[s] + (first >> proportional) + (second >> proportional)) & THETA_MASK
                nu[s] = wrap_nu(nu[s] + (first >> integral) + (second >> integral))

        table = [cos_sin(theta[s] >> (THETA_BITS - 8)) for s in range(STATES)]

        # path metrics in branch order, then the ACS tree
        order = branch_order(parity)
        decision = [0] * STATES
        new_metric = [0] * STATES
        for q in range(STATES):
            candidates = []
            for g in range(4):
                u = order[q][g]
                s = (q - k * u) % STATES
                cos_value, sin_value = table[s]
                first, second = products(cos_value, sin_value, c[4 * u + correlative[s]])
                branch = (first + second + (1 << (BRANCH_SHIFT - 1))) >> BRANCH_SHIFT
                candidates.append((metric[s] + branch) & METRIC_MASK)
            winner = select4(candidates)
            decision[q] = order[q][winner]
            new_metric[q] = candidates[winner]

        # phase error of each new survivor and the survivor copy
        new_error = []
        new_theta = []
        new_nu = []
        for q in range(STATES):
            u = decision[q]
            s = (q - k * u) % STATES
            cos_value, sin_value = table[s]
            c_re, c_im = c[4 * u + correlative[s]]
            new_error.append(((~sin_value * c_re) >> PRODUCT_DROP, (cos_value * c_im) >> PRODUCT_DROP))
            advance = (k * (2 * u - 3)) & 31
            new_theta.append((theta[s] + (advance << STATE_SHIFT) + (nu[s] >> NU_SHIFT)) & THETA_MASK)
            new_nu.append(nu[s])

        metric = new_metric
        theta = new_theta
        nu = new_nu
        correlative = decision
        error = new_error

        survivor_words.append(sum(u << (2 * q) for q, u in enumerate(decision)))
        best_states.append(best_state(metric))
    return survivor_words, best_states


def traceback(survivor_words, final_state):
    """Symbols of every step, traced back from `final_state`."""
    symbols = [0] * len(survivor_words)
    state = final_state
    for step in range(len(survivor_words) - 1, -1, -1):
        u = (survivor_words[step] >> (2 * state)) & 3
        symbols[step] = u
        state = (state - (4 + (step & 1)) * u) % STATES
    return symbols
