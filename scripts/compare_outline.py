#!/usr/bin/env python3
"""Compares the final revision's outline, keep-out, macros and pins with the base's.

    python3 scripts/compare_outline.py BASE.txt FINAL.txt [REPORT.rst]

Both files come from scripts/outline_dump.tcl. Every item of the base must stand unchanged in the final
revision and the final revision may add none: the die, the core and its rows, the placement blockages,
the routing obstructions (the keep-out on met1 to met4), the macros' places and orientations, the ports,
and each port's pins with their layer and shape. A pin counts as moved when any of its shapes differs.
The report lists each kind of item with its count and every difference; the exit status is 1 on any
difference, and 2 when a file is missing, empty or has a line of an unknown kind.
"""

import collections
import sys

KINDS = ("units", "die", "core", "rows", "row", "blockage", "obstruction", "macro", "port", "pin")
RULE = "=" * 37 + " " + "=" * 8 + " " + "=" * 8 + " " + "=" * 9
TITLES = {
    "units": "database units",
    "die": "die",
    "core": "core",
    "rows": "row count",
    "row": "rows",
    "blockage": "placement blockages",
    "obstruction": "routing obstructions",
    "macro": "macros (place, orientation, status)",
    "port": "ports (direction, type)",
    "pin": "pin shapes (layer, box, status)",
}


def read(path):
    items = collections.defaultdict(collections.Counter)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare_outline: {error}")
    for number, line in enumerate(lines, 1):
        kind = line.split(" ", 1)[0]
        if kind not in KINDS:
            print(f"compare_outline: {path}:{number}: unknown line {line!r}", file=sys.stderr)
            sys.exit(2)
        items[kind][line] += 1
    for kind in ("units", "die", "core", "rows", "port", "pin"):
        if not items[kind]:
            print(f"compare_outline: {path} has no {kind} line", file=sys.stderr)
            sys.exit(2)
    return items


def main(base_path, final_path, report_path=None):
    base = read(base_path)
    final = read(final_path)
    out = ["Final revision against the base: outline, keep-out, macros and pins",
           "=" * 68, "",
           f"Base: ``{base_path}``; final revision: ``{final_path}`` (scripts/outline_dump.tcl, "
           "compared by scripts/compare_outline.py).", "",
           RULE,
           f"{'Item':<37} {'Base':<8} {'Final':<8} Differing",
           RULE]
    differences = []
    for kind in KINDS:
        missing = base[kind] - final[kind]
        added = final[kind] - base[kind]
        count = sum(missing.values()) + sum(added.values())
        out.append(f"{TITLES[kind]:<37} {sum(base[kind].values()):<8} {sum(final[kind].values()):<8} {count}")
        differences += [f"only in the base:  {line}" for line in sorted(missing.elements())]
        differences += [f"only in the final: {line}" for line in sorted(added.elements())]
    out.append(RULE)
    moved = sorted({line.split()[1] for line in (base["pin"] - final["pin"]) + (final["pin"] - base["pin"])})
    ports = len({line.split()[1] for line in base["pin"]})
    out += ["", f"Moved pins: {len(moved)} of {ports} ports with pins.", ""]
    if moved:
        out += ["Moved: " + ", ".join(moved), ""]
    if differences:
        out += ["Differences::", ""] + ["    " + line for line in differences] + [""]
    out.append("Verdict: " + ("FAIL, the final revision differs from the base" if differences
                              else "pass, no difference"))
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if report_path:
        with open(report_path, "w") as report:
            report.write(text)
    return 1 if differences else 0


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
