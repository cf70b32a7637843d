#!/usr/bin/env python3
"""Cut every flop of a flat gate netlist into a state input and a next-state output.

    python3 scripts/equiv_cut.py NETLIST OUTPUT [--names MAP]

Flop NAME (its instance name without the $_DFF suffix) becomes the input ffq.NAME and the output
ffd.NAME, so that two netlists whose registers carry the same names can be compared as combinational
logic. MAP renames flops first, one "old new" pair a line. Each clock root gets an input tick_ROOT, and
a flop loads in the cycles where its root ticks and, behind a clock gate, where GATE or SCE of the gate
is high. Asynchronous reset and set act on the flop's output and on its next state.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+)\s*\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp_"
FLOP_PINS = {"CLK", "D", "DE", "Q", "RESET_B", "SET_B"}


def parse(path):
    """Header lines, instances as (type, name, [(pin, net)]), and trailer lines."""
    lines = open(path).read().split("\n")
    head, instances, tail = [], [], []
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if match:
            pins = []
            index += 1
            while lines[index].strip() != ");":
                pin = PIN.match(lines[index])
                if not pin:
                    sys.exit(f"equiv_cut: unreadable pin line {index + 1} of {path}: {lines[index]}")
                pins.append((pin.group(1), pin.group(2).strip()))
                index += 1
            instances.append((match.group(1), match.group(2).strip(), pins))
        elif instances:
            tail.append(lines[index])
        else:
            head.append(lines[index])
        index += 1
    return head, instances, tail


def read_names(path):
    names = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] in names:
            sys.exit(f"equiv_cut: {path} line {number}: expected one new name for each old name")
        names[fields[0]] = fields[1]
    return names


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--names")
    args = parser.parse_args()
    renames = read_names(args.names) if args.names else {}

    head, instances, tail = parse(args.netlist)
    gates = {dict(pins)["GCLK"]: dict(pins) for kind, name, pins in instances if kind.startswith(CLOCK_GATE)}
    cells, wires, inputs, outputs = [], [], [], []

    # latches and scan flops have no model here
    for kind, name, pins in instances:
        cell = kind.split("__")[-1]
        if re.match(r"(dlx|dlr|dlclkp|sdf|sedf)", cell) and not kind.startswith(CLOCK_GATE):
            sys.exit(f"equiv_cut: {name} is a {kind}, which this cut does not model")

    # clock roots and their ticks
    roots = set()
    for kind, name, pins in instances:
        pin = dict(pins)
        if kind.startswith(CLOCK_GATE):
            roots.add(pin["CLK"])
        elif "__df" in kind or "__edf" in kind:
            roots.add(gates[pin["CLK"]]["CLK"] if pin["CLK"] in gates else pin["CLK"])
    if roots & set(gates):
        sys.exit("equiv_cut: a clock gate is driven by another clock gate")
    tick = {root: f"tick_{root}" for root in sorted(roots)}

    # A gated flop loads when its root ticks and the gate is open.
    enable = {}
    for number, (clock, pin) in enumerate(sorted(gates.items())):
        wires += [f"cut_gate_{number}", f"cut_enable_{number}"]
        cells.append(("sky130_fd_sc_hd__or2_1", f"cut_gate_cell_{number}",
                      [("A", pin["GATE"]), ("B", pin["SCE"]), ("X", f"cut_gate_{number}")]))
        cells.append(("sky130_fd_sc_hd__and2_1", f"cut_enable_cell_{number}",
                      [("A", f"cut_gate_{number}"), ("B", tick[pin["CLK"]]), ("X", f"cut_enable_{number}")]))
        enable[clock] = f"cut_enable_{number}"

    # flops
    names = set()
    renamed = 0
    for kind, name, pins in instances:
        if kind.startswith(CLOCK_GATE):
            continue
        if not ("__df" in kind or "__edf" in kind):
            cells.append((kind, name, pins))
            continue
        pin = dict(pins)
        if not set(pin) <= FLOP_PINS:
            sys.exit(f"equiv_cut: {name} ({kind}) has pins {sorted(pin)}, which this cut does not model")
        base = name.lstrip("\\").split("$")[0]
        if base in renames:
            base = renames[base]
            renamed += 1
        if base in names:
            sys.exit(f"equiv_cut: two flops are named {base}")
        names.add(base)
        state, next_state = escaped("ffq." + base), escaped("ffd." + base)
        inputs.append(state)
        outputs.append(next_state)
        load = enable.get(pin["CLK"]) or tick[pin["CLK"]]
        number = len(names)
        data = pin["D"]
        if "__edf" in kind:
            wires.append(f"cut_data_{number}")
            cells.append(("sky130_fd_sc_hd__mux2_1", f"cut_data_cell_{number}",
                          [("A0", state), ("A1", data), ("S", pin["DE"]), ("X", f"cut_data_{number}")]))
            data = f"cut_data_{number}"
        wires.append(f"cut_load_{number}")
        cells.append(("sky130_fd_sc_hd__mux2_1", f"cut_load_cell_{number}",
                      [("A0", state), ("A1", data), ("S", load), ("X", f"cut_load_{number}")]))
        output = pin.get("Q")
        if "RESET_B" in pin:
            if output:
                cells.append(("sky130_fd_sc_hd__and2_1", f"cut_output_cell_{number}",
                              [("A", state), ("B", pin["RESET_B"]), ("X", output)]))
            cells.append(("sky130_fd_sc_hd__and2_1", f"cut_next_cell_{number}",
                          [("A", f"cut_load_{number}"), ("B", pin["RESET_B"]), ("X", next_state)]))
        elif "SET_B" in pin:
            if output:
                cells.append(("sky130_fd_sc_hd__or2b_1", f"cut_output_cell_{number}",
                              [("A", state), ("B_N", pin["SET_B"]), ("X", output)]))
            cells.append(("sky130_fd_sc_hd__or2b_1", f"cut_next_cell_{number}",
                          [("A", f"cut_load_{number}"), ("B_N", pin["SET_B"]), ("X", next_state)]))
        else:
            if output:
                cells.append(("sky130_fd_sc_hd__buf_1", f"cut_output_cell_{number}",
                              [("A", state), ("X", output)]))
            cells.append(("sky130_fd_sc_hd__buf_1", f"cut_next_cell_{number}",
                          [("A", f"cut_load_{number}"), ("X", next_state)]))

    # A stale map would leave flops unpaired, so every entry must match a flop.
    if renamed != len(renames):
        sys.exit(f"equiv_cut: {len(renames) - renamed} of {len(renames)} names in {args.names} match no flop")

    # module with the new ports
    text = "\n".join(head)
    header = re.search(r"^module (\S+)\(", text, re.M)
    if not header:
        sys.exit(f"equiv_cut: no module header in {args.netlist}")
    ports = list(tick.values()) + sorted(inputs) + sorted(outputs)
    text = text[:header.end()] + ", ".join(ports) + ", " + text[header.end():]
    lines = [text]
    lines += [f"  input {port};" for port in tick.values()]
    lines += [f"  input {port};" for port in sorted(inputs)]
    lines += [f"  output {port};" for port in sorted(outputs)]
    lines += [f"  wire {wire};" for wire in wires]
    for kind, name, pins in cells:
        lines.append(f"  {kind} {name} (")
        lines.append(",\n".join(f"    .{pin}({net} )" for pin, net in pins))
        lines.append("  );")
    lines += tail
    open(args.output, "w").write("\n".join(lines))
    print(f"{args.netlist}: {len(names)} flops cut, {renamed} renamed, {len(gates)} clock gates removed, "
          f"clock roots {' '.join(sorted(roots))}")


if __name__ == "__main__":
    main()
