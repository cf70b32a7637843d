"""Packet framing of the sample input, as the pbuf and seq units apply it."""

PACKET_WORDS = 3168
PREAMBLE_WORDS = 64
TAIL_WORDS = 16

# A tail word that arrives within NEAR_GAP cycles of its packet's last word is
# always used, and one that arrives more than FAR_GAP cycles after it is always
# taken as zero. Between the two the outcome depends on the equalizer's lag.
NEAR_GAP = 2000
FAR_GAP = 20000

# RUN follows a set ENABLE once the table cache is loaded, within LOAD_CYCLES.
# Around a cleared ENABLE, a word within CLEAR_MARGIN cycles may fall on
# either side of the cut.
LOAD_CYCLES = 512
CLEAR_MARGIN = 16


def _timed(events):
    """Events with an absolute "cycle", from "cycle" or "gap" entries."""
    cycle = 0
    timed = []
    for event in events:
        if "cycle" in event:
            if event["cycle"] < cycle:
                raise ValueError(f"event at cycle {event['cycle']} is out of order")
            cycle = event["cycle"]
        else:
            cycle += event["gap"]
        timed.append((cycle, event))
    return timed


def _check_enable_margins(timed):
    changes = [(cycle, event["enable"]) for cycle, event in timed if "enable" in event]
    for cycle, event in timed:
        if "word" not in event:
            continue
        for change, value in changes:
            if value and change <= cycle < change + LOAD_CYCLES:
                raise ValueError(f"word at cycle {cycle} is within the table load after "
                                 f"ENABLE was set at cycle {change}")
            if not value and abs(cycle - change) < CLEAR_MARGIN:
                raise ValueError(f"word at cycle {cycle} is too close to ENABLE "
                                 f"cleared at cycle {change}")


def frame(events, enabled=False, correct=False):
    """Packets framed from a timed input stream.

    events is a list of dicts in time order. Each gives its time as "cycle"
    (absolute core cycle) or "gap" (cycles after the previous event), and is
    one of:

        {"word": w, "sop": s}   word w (0 to 2**32 - 1) offered with smp_sop = s
        {"enable": e}           CTRL.ENABLE changes to e in the core clock domain
        {"correct": c}          CFO_CTRL.CORRECT of the final revision changes to c

    enabled is the state of ENABLE before the first event, with the table
    cache already loaded when it is True, and correct that of CORRECT.
    A packet takes the CORRECT value of the last change listed before its
    word 63, since its estimate starts a few cycles after that word and a
    register write completes before the next word is offered.

    Times are those at which the words are offered, so a long back-pressure
    stall of the sample port near a packet's end can move a tail word
    across the thresholds below.

    Returns a dict:

        "packets"   list, in arrival order, of every packet that started, each
                    a dict with
                      "words"  the words received, 3,168 unless cut
                      "cut"    True if the packet was cut
                      "count"  number of words received
                      "start"  cycle of word 0, "end" cycle of its last word
                      "preamble_end"  cycle of word 63, if it came
                      "cut_cycle"  cycle of the event that cut it, if cut
                      "correct"  CORRECT for its estimate
                      "tail"   for a complete packet, the 16 tail words: the
                               next framed words, or 0 where that word comes
                               more than 20,000 cycles after "end" or never;
                               None for a cut packet, or for one still open
                               after the last event
        "discards"  words discarded (DISCARD_COUNT)
        "cuts"      packets cut (CUT_COUNT)

    Raises ValueError when the outcome is not defined by the interface: a
    tail word arriving between 2,000 and 20,000 cycles after its packet's
    end, a word during the table load that follows a set ENABLE, or a word
    within 16 cycles of a cleared ENABLE.
    """
    timed = _timed(events)
    _check_enable_margins(timed)

    packets = []
    discards = 0
    cuts = 0
    running = enabled
    correcting = bool(correct)
    open_packet = None
    framed = []

    def cut_open(cycle):
        nonlocal open_packet, cuts
        open_packet["cut"] = True
        open_packet["cut_cycle"] = cycle
        cuts += 1
        open_packet = None

    for cycle, event in timed:
        if "correct" in event:
            correcting = bool(event["correct"])
            continue
        if "enable" in event:
            running = bool(event["enable"])
            if not running and open_packet is not None:
                cut_open(cycle)
            continue

        word = event["word"] & 0xFFFFFFFF
        if not running:
            discards += 1
            continue
        if event.get("sop", False):
            if open_packet is not None:
                cut_open(cycle)
            open_packet = {"words": [], "cut": False, "start": cycle, "correct": correcting}
            packets.append(open_packet)
        elif open_packet is None:
            discards += 1
            continue
        open_packet["words"].append(word)
        open_packet["end"] = cycle
        if len(open_packet["words"]) == PREAMBLE_WORDS:
            open_packet["correct"] = correcting
            open_packet["preamble_end"] = cycle
        framed.append((cycle, word, len(packets) - 1))
        if len(open_packet["words"]) == PACKET_WORDS:
            open_packet = None

    # tail words: the framed words that follow each complete packet
    position = {}
    for index, (_, _, packet) in enumerate(framed):
        position[packet] = index
    for number, packet in enumerate(packets):
        packet["count"] = len(packet["words"])
        if packet["count"] < PACKET_WORDS:
            packet["tail"] = None
            continue
        tail = []
        following = framed[position[number] + 1:position[number] + 1 + TAIL_WORDS]
        for cycle, word, _ in following:
            delay = cycle - packet["end"]
            if delay <= NEAR_GAP:
                tail.append(word)
            elif delay > FAR_GAP:
                tail.append(0)
            else:
                raise ValueError(f"tail word {len(tail)} of the packet ending at cycle "
                                 f"{packet['end']} arrives {delay} cycles later")
        tail.extend([0] * (TAIL_WORDS - len(tail)))
        packet["tail"] = tail

    return {"packets": packets, "discards": discards, "cuts": cuts}
