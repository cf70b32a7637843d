"""Bit-exact chain from timed input events to the expected decision bytes."""

import numpy as np

from model import bmp
from model import cpm
from model import eq
from model import est
from model import framing
from model import mf
from model import nco
from model import receiver_float
from model import tables
from model import trb
from model import trl

PACKET_WORDS = framing.PACKET_WORDS

# Step t (symbol 64 + t) can only run once packet word 64 + t + EQ_TAIL is
# in the buffer, so a packet cut after `count` words has at most
# count - 80 steps.
STEP_LAG = 64 + eq.EQ_TAIL

# An estimate ends at most est.CYCLE_BOUND cycles after preamble word 63,
# and words come at most one in 8 cycles, so a packet of this many words
# has its NOISE value before any cut.
NOISE_WORDS = 64 + est.CYCLE_BOUND // 8


def images(eq_taps=16):
    """Gram and table memory images, 512 and 256 words."""
    gram = est.gram_image(tables.reference_words(), eq_taps)
    return gram, tables.table_image()


def shadow_pairs(tap_words):
    """Shadow tap words {im, re} as (re, im) pairs."""
    return [(word & 0xFFFF, (word >> 16) & 0xFFFF) for word in tap_words]


def equalizer_words(words, frequency):
    """Packet words 62 to 3183 as the equalizer reads them with `frequency`."""
    return nco.rotate_words(words[eq.FIRST_WORD:eq.LAST_WORD + 1], frequency, eq.FIRST_WORD)


def survivors(words, gram, table, eq_taps, correct=None):
    """Survivor words and best states of a packet's 3,104 steps.

    words: packet words 0..3183 (the 3,168 packet words and the 16 tail
    words).  correct: None for the base, else CFO_CTRL.CORRECT of the final
    revision for this packet.  Returns (survivor_words, best_states,
    estimate), estimate being the dict of est.estimate().
    """
    words = [int(word) for word in words]
    estimate = est.estimate(words[:64], gram, eq_taps, correct=correct)
    equalized = eq.equalize(equalizer_words(words, estimate["frequency"]),
                            shadow_pairs(estimate["taps"]), eq_taps)
    filtered = mf.matched_filter(equalized, table)
    correlated = bmp.correlate(filtered, table)
    survivor_words, best_states = trl.trellis(correlated, table)
    return survivor_words, best_states, estimate


def cut_decisions(survivor_words, best_states, count):
    """Data decisions that a packet cut after `count` words can release.

    A block is decoded once the block after it is complete, so with S steps
    run, blocks 0 to S div 128 - 2 are decodable.  Returns the decisions of
    steps 32 up to the end of the last decodable block, in symbol order.
    """
    steps = max(0, count - STEP_LAG)
    blocks = steps // trb.BLOCK_STEPS
    end = (blocks - 1) * trb.BLOCK_STEPS
    if end <= trb.DATA_STEP:
        return []
    length = blocks * trb.BLOCK_STEPS
    decisions = trb.traceback(survivor_words[:length], best_states[:length])
    return decisions[:end - trb.DATA_STEP]


def packet_result(packet, gram, table, eq_taps, final=False):
    """Listed bytes, cut flag, NOISE and FREQUENCY of one framed packet.

    final: the final revision, which applies the packet's CORRECT value.
    The result also holds "equalizer", the words that the equalizer reads
    if the packet's estimate ends: words 62 to 3183, or for a cut packet
    words 62 up to the cut, turned back by the packet's frequency.
    """
    count = packet["count"]
    result = {"count": count, "cut": count < PACKET_WORDS, "bytes": [], "noise": None,
              "frequency": None, "equalizer": []}
    if count < 64:
        return result
    if result["cut"]:
        words = list(packet["words"]) + [0] * (PACKET_WORDS + eq.EQ_TAIL - count)
    else:
        words = list(packet["words"]) + list(packet["tail"])
    correct = packet.get("correct", False) if final else None
    survivor_words, best_states, estimate = survivors(words, gram, table, eq_taps, correct)
    read = equalizer_words(words, estimate["frequency"])
    result["equalizer"] = read[:max(0, count - eq.FIRST_WORD)] if result["cut"] else read
    if not result["cut"] or count >= NOISE_WORDS:
        result["noise"] = estimate["noise"]
        result["frequency"] = estimate["frequency"]
    if result["cut"]:
        decisions = cut_decisions(survivor_words, best_states, count)
        if decisions:
            result["bytes"] = [(value, sop, 0) for value, sop, _ in trb.pack(decisions)]
    else:
        result["bytes"] = trb.pack(trb.traceback(survivor_words, best_states))
    return result


def run(events, eq_taps=16, enabled=True, final=False, gram=None):
    """Expected outcome of a timed input stream, see framing.frame().

    Returns dict(packets=[packet_result() of every packet that started],
    pkt_count, cut_count, discard_count).  A complete packet lists its 768
    bytes as (data, sop, eop).  A cut packet lists the bytes it may release
    before the cut, and the block shows a prefix of them and then a closing
    byte, or nothing.  final: the outcome of the final revision, which
    follows the "correct" events; the base has no such register.  gram: the
    512-word Gram image that firmware loaded, by default that of images().
    """
    default_gram, table = images(eq_taps)
    if gram is None:
        gram = default_gram
    framed = framing.frame(events, enabled)
    packets = [packet_result(p, gram, table, eq_taps, final) for p in framed["packets"]]
    return {
        "packets": packets,
        "pkt_count": sum(1 for p in packets if not p["cut"]),
        "cut_count": framed["cuts"],
        "discard_count": framed["discards"],
    }


def decide(words, eq_taps=16, gram=None, table=None, correct=None):
    """Data decisions of one complete packet, words 0..3183 with the tail.

    correct: None for the base, else CORRECT of the final revision.
    """
    if gram is None:
        gram, table = images(eq_taps)
    survivor_words, best_states, _ = survivors(words, gram, table, eq_taps, correct)
    return trb.traceback(survivor_words, best_states)


def study(es_n0_list=(8, 10, 12, 14, 16), packets=8, eq_taps=16, fixed=True):
    """Symbol error rates of the floating-point receiver and the chain.

    Each packet is followed by another one, so every tail is real.
    Returns rows (channel, Es/N0, float rate, chain rate or None).
    """
    channels = (("single path, delay 8", (0,) * 8 + (1,), 0.0),
                ("multipath", cpm.MULTIPATH_TAPS, 1e-5))
    gram, table = images(eq_taps)
    rows = []
    for number, (name, taps, frequency) in enumerate(channels):
        for es_n0 in es_n0_list:
            rng = np.random.default_rng(100 * number + int(es_n0))
            data = [rng.integers(0, 4, cpm.DATA_LENGTH) for _ in range(packets + 1)]
            words = cpm.burst(data, taps, es_n0, 1.0, frequency, rng)
            float_errors = 0
            chain_errors = 0
            for p in range(packets):
                packet = words[3168 * p:3168 * (p + 1) + 16]
                float_errors += int(np.sum(receiver_float.demodulate(packet, eq_taps) != data[p]))
                if fixed:
                    decided = np.asarray(decide(packet, eq_taps, gram, table))
                    chain_errors += int(np.sum(decided != data[p]))
            total = packets * cpm.DATA_LENGTH
            rows.append((name, es_n0, float_errors / total, chain_errors / total if fixed else None))
    return rows


if __name__ == "__main__":
    import sys

    for row in study(fixed="--float" not in sys.argv):
        chain = "-" if row[3] is None else f"{row[3]:.2e}"
        print(f"{row[0]:22s} {row[1]:5.1f} dB  float {row[2]:.2e}  chain {chain}", flush=True)
