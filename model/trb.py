"""Traceback of the survivor words in blocks of 128 steps, and byte packing."""

BLOCK_STEPS = 128
STATES = 16

# The trellis steps over symbols 64 to 3,167. Steps 0 to 31 are the sync
# marker, so the first data decision is step 32.
FIRST_SYMBOL = 64
DATA_STEP = 32
PACKET_STEPS = 3104
DATA_SYMBOLS = PACKET_STEPS - DATA_STEP
DATA_BYTES = DATA_SYMBOLS // 4


def step_index(step):
    """k of step t (symbol 64 + t): 4 on even symbols, 5 on odd ones."""
    return 4 + ((FIRST_SYMBOL + step) & 1)


def branch_symbol(word, state):
    """Symbol u of the winning branch into state s, bits [2s+1:2s] of the word."""
    return (word >> (2 * state)) & 3


def predecessor(word, state, step):
    """State before step t on the survivor into state s after it."""
    return (state - step_index(step) * branch_symbol(word, state)) % STATES


def traceback(survivor_words, best_states):
    """Data decisions of one packet, exactly as the trb unit makes them.

    survivor_words[t] is the 32-bit survivor word of step t (symbol 64 + t)
    and best_states[t] the state with the best metric after step t, for the
    3,104 steps of a packet. Returns the 3,072 decisions of symbols 96 to
    3,167, each 0 to 3, in symbol order.

    Steps are cut into blocks of 128 from the start of the packet, so the
    last block holds the remaining 32 steps. A block is decoded from the
    state found by tracing back through the whole of the next block, starting
    from the best state after that block's last step. The last block is
    decoded from the best state after the last step of the packet. Decoding
    of the first block stops at step 32.
    """
    steps = len(survivor_words)
    assert len(best_states) == steps
    decisions = [0] * steps
    for start in range(0, steps, BLOCK_STEPS):
        end = min(start + BLOCK_STEPS, steps)
        if end == steps:
            state = best_states[steps - 1] % STATES
        else:
            trace_end = min(end + BLOCK_STEPS, steps)
            state = best_states[trace_end - 1] % STATES
            for step in range(trace_end - 1, end - 1, -1):
                state = predecessor(survivor_words[step], state, step)
        for step in range(end - 1, max(start, DATA_STEP) - 1, -1):
            decisions[step] = branch_symbol(survivor_words[step], state)
            state = predecessor(survivor_words[step], state, step)
    return decisions[DATA_STEP:]


def pack(decisions):
    """Decision bytes of one packet as (byte, sop, eop) tuples.

    Byte b holds decisions 4b to 4b + 3, decision 4b + j in bits [2j+1:2j].
    The first byte has sop = 1 and the last eop = 1. For the 3,072 data
    decisions of a packet this gives 768 bytes.
    """
    assert len(decisions) % 4 == 0
    count = len(decisions) // 4
    packed = []
    for index in range(count):
        value = 0
        for j in range(4):
            value |= (decisions[4 * index + j] & 3) << (2 * j)
        packed.append((value, int(index == 0), int(index == count - 1)))
    return packed
