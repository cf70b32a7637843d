#!/usr/bin/env python3
"""Check that two AIGER files from equiv_netlists.sh pair their inputs and outputs by name.

    python3 scripts/equiv_ports.py OLD.aig OLD.map NEW.aig NEW.map

ABC's cec pairs inputs and outputs by position, so both files must list the same names in the same
order, and neither may keep a latch.
"""
import sys


def header(path):
    with open(path, "rb") as handle:
        fields = handle.readline().split()
    if len(fields) < 6 or fields[0] != b"aig":
        sys.exit(f"equiv_ports: {path} is not a binary AIGER file")
    maximum, inputs, latches, outputs, ands = (int(field) for field in fields[1:6])
    return inputs, latches, outputs


def ports(path):
    """Named bits of each direction as (position, bit, name)."""
    found = {"input": [], "output": []}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] in found:
            found[fields[0]].append((int(fields[1]), int(fields[2]), fields[3]))
    return found


def main():
    old_aig, old_map, new_aig, new_map = sys.argv[1:5]
    failed = False
    old_inputs, old_latches, old_outputs = header(old_aig)
    new_inputs, new_latches, new_outputs = header(new_aig)
    if old_latches or new_latches:
        print(f"equiv_ports: latches left after the cut ({old_latches} old, {new_latches} new)")
        failed = True
    if (old_inputs, old_outputs) != (new_inputs, new_outputs):
        print(f"equiv_ports: {old_inputs} inputs and {old_outputs} outputs against "
              f"{new_inputs} and {new_outputs}")
        failed = True

    old_ports = ports(old_map)
    new_ports = ports(new_map)
    for direction in ("input", "output"):
        old_list, new_list = old_ports[direction], new_ports[direction]
        if old_list == new_list:
            continue
        failed = True
        old_bits = {(name, bit) for position, bit, name in old_list}
        new_bits = {(name, bit) for position, bit, name in new_list}
        only_old = sorted(old_bits - new_bits)
        only_new = sorted(new_bits - old_bits)
        if not only_old and not only_new:
            print(f"equiv_ports: the same {direction}s in another order")
            continue
        print(f"equiv_ports: {len(only_old)} {direction} bits only in the old netlist "
              f"and {len(only_new)} only in the new one")
        for name, bit in only_old[:10]:
            print(f"  old only: {name}[{bit}]")
        for name, bit in only_new[:10]:
            print(f"  new only: {name}[{bit}]")
    if failed:
        sys.exit(1)
    print(f"equiv_ports: {new_inputs} inputs and {new_outputs} outputs paired by name, "
          f"{len(new_ports['output'])} of the outputs named")


if __name__ == "__main__":
    main()
