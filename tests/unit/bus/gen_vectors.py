#!/usr/bin/env python3
"""Write the access program and expected outcomes for the bus unit bench."""

import argparse
import random
from pathlib import Path

BLOCK_ID = {"base": 0x444D0001, "final": 0x444D0002}
CTRL = 0x000
STATUS = 0x004
IRQ_STATUS = 0x008
IRQ_MASK = 0x00C
PKT_COUNT = 0x010
CUT_COUNT = 0x014
DISCARD_COUNT = 0x018
NOISE = 0x01C
EST_CYCLES = 0x020
ID = 0x024
CFO_CTRL = 0x028
FREQUENCY = 0x02C
TABLE = 0x400
GRAM = 0x800
HCLK_PS = 20000


class BusModel:
    """Register map and windows as seen from the AHB port.

    The final revision adds CFO_CTRL and FREQUENCY, so its unmapped range
    starts at 0x030 instead of 0x028.
    """

    def __init__(self, revision="base"):
        self.final = revision == "final"
        self.block_id = BLOCK_ID[revision]
        self.map_end = 0x030 if self.final else 0x028
        self.frequency = 0
        self.table = {}
        self.gram = {}
        self.idle = 1
        self.run = 0
        self.est_busy = 0
        self.noise = 0
        self.est_cycles = 0
        self.core_reset()

    def core_reset(self):
        self.enable = 0
        self.irq_status = 0
        self.irq_mask = 0
        self.pkt_count = 0
        self.cut_count = 0
        self.discard_count = 0
        self.correct = 0

    def event(self, mask):
        self.irq_status |= mask
        self.pkt_count = (self.pkt_count + (mask & 1)) & 0xFFFFFFFF
        self.cut_count = (self.cut_count + (mask >> 1 & 1)) & 0xFFFFFFFF
        self.discard_count = (self.discard_count + (mask >> 2 & 1)) & 0xFFFFFFFF

    def irq(self):
        return int((self.irq_status & self.irq_mask) != 0)

    def window(self, addr):
        if addr >= GRAM:
            return self.gram, (addr - GRAM) >> 2
        return self.table, (addr - TABLE) >> 2

    def access(self, write, addr, wdata, size=2):
        """Return (error, read data) and apply the access."""
        if size != 2 or addr & 3 or (self.map_end <= addr < TABLE):
            return 1, 0
        if addr >= TABLE:
            if self.enable or not self.idle:
                return 1, 0
            memory, index = self.window(addr)
            if write:
                memory[index] = wdata
                return 0, 0
            return 0, memory[index]
        if write:
            if addr == CTRL:
                self.enable = wdata & 1
            elif addr == IRQ_STATUS:
                self.irq_status &= ~wdata & 7
            elif addr == IRQ_MASK:
                self.irq_mask = wdata & 7
            elif addr == CFO_CTRL:
                self.correct = wdata & 1
            return 0, 0
        values = {
            CTRL: self.enable,
            STATUS: self.idle | self.run << 1 | self.est_busy << 2,
            IRQ_STATUS: self.irq_status,
            IRQ_MASK: self.irq_mask,
            PKT_COUNT: self.pkt_count,
            CUT_COUNT: self.cut_count,
            DISCARD_COUNT: self.discard_count,
            NOISE: self.noise,
            EST_CYCLES: self.est_cycles,
            ID: self.block_id,
        }
        if self.final:
            values[CFO_CTRL] = self.correct
            values[FREQUENCY] = (self.frequency - ((self.frequency >> 15) << 16)) & 0xFFFFFFFF
        return 0, values[addr]


class Program:
    def __init__(self, seed, revision="base"):
        self.rng = random.Random(seed)
        self.model = BusModel(revision)
        self.final = self.model.final
        self.lines = []
        self.crossings = 0

    def emit(self, *fields):
        self.lines.append(" ".join(str(f) for f in fields))

    def access(self, write, addr, wdata=0, size=2, mode=0, chain=0, resp=None, alt=None):
        error, rdata = self.model.access(write, addr, wdata, size)
        if not error:
            self.crossings += 1
        if resp is None:
            resp = "E" if error else "O"
        if alt is None:
            alt = rdata
        self.emit("A", "W" if write else "R", f"{addr:03x}", f"{wdata:08x}", size, mode, resp,
                  f"{rdata:08x}", f"{alt:08x}", chain)

    def read(self, addr, **kw):
        self.access(0, addr, **kw)

    def write(self, addr, wdata, **kw):
        self.access(1, addr, wdata, **kw)

    def status(self, idle, run, est_busy, noise, est_cycles, frequency=None):
        m = self.model
        m.idle, m.run, m.est_busy, m.noise, m.est_cycles = idle, run, est_busy, noise, est_cycles
        if not self.final:
            self.emit("S", idle, run, est_busy, f"{noise:08x}", f"{est_cycles:04x}")
            return
        if frequency is not None:
            m.frequency = frequency
        self.emit("S", idle, run, est_busy, f"{noise:08x}", f"{est_cycles:04x}",
                  f"{m.frequency:04x}")

    def event(self, mask):
        self.model.event(mask)
        self.emit("E", mask)

    def check_irq(self):
        self.emit("K", self.model.irq())

    def delay(self, cycles):
        self.emit("D", cycles)

    def read_all_registers(self):
        for addr in range(0, self.model.map_end, 4):
            self.read(addr)

    def random_window_address(self):
        if self.rng.random() < 0.5:
            return TABLE + 4 * self.rng.randrange(256)
        return GRAM + 4 * self.rng.randrange(512)

    # sections

    def reset_values(self):
        self.read_all_registers()

    def register_accesses(self):
        for value in (1, 0, 0xFFFFFFFF, 0xFFFFFFFE):
            self.write(CTRL, value)
            self.read(CTRL)
        for value in (7, 0, 5, 2, 0xFFFFFFF8, 3):
            self.write(IRQ_MASK, value)
            self.read(IRQ_MASK)
        for addr in (STATUS, PKT_COUNT, CUT_COUNT, DISCARD_COUNT, NOISE, EST_CYCLES, ID):
            self.write(addr, self.rng.getrandbits(32))
            self.read(addr)
        if self.final:
            for value in (1, 0, 0xFFFFFFFF, 0xFFFFFFFE, 3):
                self.write(CFO_CTRL, value)
                self.read(CFO_CTRL)
            self.write(FREQUENCY, self.rng.getrandbits(32))
            self.read(FREQUENCY)
            self.write(CFO_CTRL, 0)
        self.write(IRQ_MASK, 0)

    def status_inputs(self):
        for number in range(8):
            frequency = None
            if self.final:
                frequency = (0x7FFF, 0x8000, 0xFFFF, 0x0001)[number] if number < 4 \
                    else self.rng.getrandbits(16)
            self.status(self.rng.getrandbits(1), self.rng.getrandbits(1), self.rng.getrandbits(1),
                        self.rng.getrandbits(32), self.rng.getrandbits(16), frequency)
            for addr in (STATUS, NOISE, EST_CYCLES) + ((FREQUENCY,) if self.final else ()):
                self.read(addr)
        self.status(1, 0, 0, 0x12345678, 0x0BCD, 0xFF4D if self.final else None)

    def error_cases(self):
        for size in (0, 1, 3, 4, 5, 6, 7):
            for addr in (CTRL, IRQ_MASK, ID, TABLE + 8, GRAM + 0x100):
                self.access(self.rng.getrandbits(1), addr, self.rng.getrandbits(32), size=size)
        for base in (CTRL, IRQ_MASK, ID, TABLE, 0x7FC, GRAM, 0xFFC):
            for offset in (1, 2, 3):
                self.access(self.rng.getrandbits(1), base + offset, self.rng.getrandbits(32))
        unmapped = (0x028, 0x02C, 0x040, 0x100, 0x200, 0x3F0, 0x3FC)
        if self.final:
            unmapped = (0x030, 0x034, 0x040, 0x100, 0x200, 0x3F0, 0x3FC)
            for size in (0, 1, 3):
                self.access(self.rng.getrandbits(1), CFO_CTRL, 1, size=size)
            for offset in (1, 2, 3):
                self.access(1, CFO_CTRL + offset, 1)
            self.read(CFO_CTRL)
        for addr in unmapped:
            self.write(addr, self.rng.getrandbits(32))
            self.read(addr)
        self.read(ID)

    def windows(self, count):
        for addr in (TABLE, 0x7FC, GRAM, 0xFFC):
            self.write(addr, self.rng.getrandbits(32))
            self.read(addr)
        written = []
        for _ in range(count):
            addr = self.random_window_address()
            self.write(addr, self.rng.getrandbits(32))
            written.append(addr)
        self.rng.shuffle(written)
        for addr in written:
            self.read(addr)

    def window_blocking(self):
        addr = TABLE + 0x40
        self.write(addr, 0x0000ABCD)
        self.write(GRAM + 0x40, 0x0000DCBA)
        for enable, idle in ((1, 1), (0, 0), (1, 0)):
            self.write(CTRL, enable)
            self.status(idle, 0, 0, self.model.noise, self.model.est_cycles)
            for target in (addr, GRAM + 0x40):
                self.write(target, self.rng.getrandbits(32))
                self.read(target)
            self.read(CTRL)
        self.write(CTRL, 0)
        self.status(1, 0, 0, self.model.noise, self.model.est_cycles)
        self.read(addr)
        self.read(GRAM + 0x40)

    def idle_transfers(self):
        for htrans in (0, 1, 0, 1):
            self.emit("I", htrans, 1)
        for htrans in (2, 3, 0):
            self.emit("I", htrans, 0)
        self.read(ID)

    def chains(self, count):
        for _ in range(count):
            length = self.rng.randrange(2, 7)
            for i in range(length):
                choice = self.rng.random()
                chain = int(i > 0)
                if choice < 0.3:
                    self.write(self.random_window_address(), self.rng.getrandbits(32), chain=chain)
                elif choice < 0.5:
                    self.write(IRQ_MASK, self.rng.getrandbits(3), chain=chain)
                elif choice < 0.6:
                    self.write(0x100 + 4 * self.rng.randrange(16), 0, chain=chain)
                elif choice < 0.7:
                    self.access(0, ID, size=self.rng.choice((0, 1)), chain=chain)
                else:
                    self.read(self.rng.choice((ID, IRQ_MASK, STATUS, TABLE + 0x40)), chain=chain)
        self.write(IRQ_MASK, 0)

    def interrupts(self):
        self.write(IRQ_MASK, 7)
        self.check_irq()
        for mask in (1, 2, 4, 3, 7, 0):
            if mask:
                self.event(mask)
            self.check_irq()
            self.read(IRQ_STATUS)
            for bit in (1, 2, 4):
                self.write(IRQ_STATUS, bit)
                self.check_irq()
                self.read(IRQ_STATUS)
        for mask in (1, 2, 4, 0, 6, 3):
            self.event(7)
            self.write(IRQ_MASK, mask)
            self.check_irq()
            self.write(IRQ_STATUS, 7)
            self.check_irq()
        for _ in range(12):
            self.event(self.rng.randrange(1, 8))
        for addr in (PKT_COUNT, CUT_COUNT, DISCARD_COUNT, IRQ_STATUS):
            self.read(addr)
        self.write(IRQ_STATUS, 0)
        self.read(IRQ_STATUS)
        self.write(IRQ_STATUS, 7)
        self.write(IRQ_MASK, 0)
        self.check_irq()

    def collisions(self):
        for k in range(1, 9):
            for bit in (1, 2, 4):
                before = self.rng.choice((0, 7, bit))
                if before:
                    self.event(before)
                mask = bit | self.rng.choice((0, 7 & ~bit))
                evt = bit
                self.model.event(evt)
                self.emit("C", mask, evt, before, k)
                self.model.irq_status = 0
                self.write(IRQ_STATUS, 7)
                self.crossings += 1
        for addr in (PKT_COUNT, CUT_COUNT, DISCARD_COUNT):
            self.read(addr)

    def resolve(self, target, old, new):
        """Read back a word written by the access that a reset met, then set it.

        The write must have happened if it was answered OKAY, and either value
        is right otherwise (mode 4).
        """
        kind, addr = target
        if kind == "window":
            memory, index = self.model.window(addr)
            memory[index] = new
            self.read(addr, mode=4, alt=old)
            value = self.rng.getrandbits(32)
            self.write(addr, value)
            self.read(addr)
        else:
            if addr == CTRL:
                self.model.enable = new
            elif addr == CFO_CTRL:
                self.model.correct = new
            else:
                self.model.irq_mask = new
            self.read(addr, mode=4, alt=old)
            self.write(addr, 0)

    def reset_trial(self, kind, offset_ps, target, parity, phantom):
        """One reset of the given kind, timed against an access in flight."""
        m = self.model
        if phantom:
            # The clear is the last request before the fabric reset, so a
            # replay of it would clear the bit that the second event set.
            if (self.crossings & 1) == parity:
                self.read(ID)
            self.event(1)
            self.write(IRQ_STATUS, 1)
            self.event(1)
        elif (self.crossings & 1) != parity:
            self.read(ID)
        op, addr = target
        old = new = 0
        if op == "N":
            self.emit("T", kind, offset_ps, "N", "000", "00000000", "00000000")
        elif op == "R":
            _, rdata = m.access(0, addr, 0)
            self.emit("T", kind, offset_ps, "R", f"{addr:03x}", "00000000", f"{rdata:08x}")
        else:
            if addr >= TABLE:
                memory, index = m.window(addr)
                old = memory.get(index, 0)
                new = self.rng.getrandbits(32)
            elif addr == CTRL:
                old, new = m.enable, 1
            elif addr == CFO_CTRL:
                old, new = m.correct, 1 - m.correct
            else:
                old, new = m.irq_mask, self.rng.randrange(1, 8) | 4
            m.access(1, addr, new)
            self.emit("T", kind, offset_ps, "W", f"{addr:03x}", f"{new:08x}", "00000000")
        if kind in ("C", "B"):
            m.core_reset()
        self.crossings = 0

        # access in the first cycle that the port allows after the reset
        if kind == "F":
            choice = self.rng.random()
            if addr != IRQ_MASK and choice < 0.4:
                # offered while the fabric is still in reset, so not taken
                value = m.irq_mask ^ self.rng.randrange(1, 8)
                self.emit("A", "W", f"{IRQ_MASK:03x}", f"{value:08x}", 2, 2, "O",
                          "00000000", "00000000", 0)
                self.read(IRQ_MASK, mode=1)
            elif addr != IRQ_MASK and choice < 0.7:
                self.write(IRQ_MASK, m.irq_mask ^ self.rng.randrange(1, 8), mode=1)
            else:
                self.read(ID, mode=1)
        else:
            choice = self.rng.random()
            if choice < 0.4:
                self.emit("P")
            elif choice < 0.7:
                self.read(IRQ_MASK, mode=1, resp="X")
            else:
                # answered ERROR while the core is seen in reset, so it must
                # never be carried out later
                value = self.rng.randrange(1, 8)
                self.emit("A", "W", f"{IRQ_MASK:03x}", f"{value:08x}", 2, 1, "X",
                          "00000000", "00000000", 0)
                self.delay(10)
                self.emit("A", "R", f"{IRQ_MASK:03x}", "00000000", 2, 3, "O",
                          f"{value:08x}", "00000000", 0)
                self.write(IRQ_MASK, 0)
        self.delay(10)

        if op == "W":
            if kind in ("C", "B") and addr < TABLE:
                self.read(addr)
            elif addr < TABLE:
                self.resolve(("register", addr), old, new)
            else:
                self.resolve(("window", addr), old, new)
        if phantom:
            self.read(IRQ_STATUS)
            self.write(IRQ_STATUS, 7)
        self.read(ID)
        self.read(IRQ_MASK)
        self.read(PKT_COUNT)

    def resets(self, step_ps, span_ps):
        targets = [("R", ID), ("W", IRQ_MASK), ("W", TABLE + 0x80), ("R", GRAM + 0x80),
                   ("W", CTRL), ("W", GRAM + 0x84), ("R", IRQ_MASK)]
        if self.final:
            targets += [("W", CFO_CTRL), ("R", FREQUENCY)]
        self.write(TABLE + 0x80, 0x11111111)
        self.write(GRAM + 0x80, 0x22222222)
        self.write(GRAM + 0x84, 0x33333333)
        self.write(TABLE + 0x84, 0x44444444)
        trial = 0
        for kind in ("C", "F", "B"):
            for offset_ps in range(0, span_ps, step_ps):
                target = targets[trial % len(targets)]
                self.event(2)
                self.write(IRQ_MASK, self.rng.randrange(8))
                self.reset_trial(kind, offset_ps, target, parity=trial & 1, phantom=False)
                trial += 1
            for parity in (0, 1, 1, 0, 1):
                self.reset_trial(kind, 0, ("N", 0), parity=parity, phantom=(kind == "F"))
        # A core reset while a write waits for the core, in fine steps, so that
        # rst_n falls at every phase of hclk near the acknowledge crossing.
        for offset_ps in range(20000, 100000, 700):
            self.reset_trial("C", offset_ps, ("W", TABLE + 0x84), parity=1, phantom=False)
        # Likewise hresetn against the request crossing, after a clear that a
        # replay would repeat.
        for offset_ps in range(0, 48000, 1100):
            self.reset_trial("F", offset_ps, ("N", 0), parity=1, phantom=True)

    def build(self):
        self.reset_values()
        self.register_accesses()
        self.status_inputs()
        self.error_cases()
        self.windows(64)
        self.window_blocking()
        self.idle_transfers()
        self.chains(24)
        self.interrupts()
        self.collisions()
        self.resets(step_ps=7000, span_ps=250000)
        self.windows(16)
        self.read_all_registers()
        self.check_irq()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", nargs="?", type=Path)
    parser.add_argument("--revision", choices=("base", "final"), default="base")
    args = parser.parse_args()
    final = args.revision == "final"
    out = args.out or Path(__file__).with_name("vectors_final.txt" if final else "vectors.txt")
    program = Program(seed=20250, revision=args.revision)
    program.build()
    header = [
        "# generated by tests/unit/bus/gen_vectors.py, do not edit",
        "# A op addr wdata size mode resp rdata alt chain",
        "#   mode 0 normal, 1 first access after a reset, 2 offered inside the fabric reset,",
        "#   3 rdata if the last rule-checked write was OKAY, else alt; 4 rdata if the write in the",
        "#   last reset trial was OKAY, else either",
        "# I htrans sel | S idle run busy noise cycles",
        "# E mask | C mask evt before k | K irq | D cycles | T kind offset_ps op addr wdata rdata | P",
    ]
    if final:
        header[0] = "# generated by tests/unit/bus/gen_vectors.py --revision final, do not edit"
        header[5] = "# I htrans sel | S idle run busy noise cycles frequency"
    out.write_text("\n".join(header + program.lines) + "\n")
    print(f"{out}: {len(program.lines)} operations")


if __name__ == "__main__":
    main()
