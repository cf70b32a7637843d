"""Cells and area by unit, from the hierarchical statistics of synthesis.

    python3 flow/unit_report.py build/flow/synth/stat.json > build/flow/synth/units.txt

Yosys names each elaborated module after its instance path (pbuf$demod.u_pbuf), so every
module is charged to the unit instance just below the top.
"""

import json
import sys


def counts(modules, name, memo):
    """Cells and flops of a module with everything below it."""
    if name not in memo:
        cells = flops = 0
        for cell, count in modules[name]["num_cells_by_type"].items():
            if cell.startswith("sky130_fd_sc_hd__"):
                cells += count
                flops += count * ("df" in cell.split("__")[1])
            elif "\\" + cell in modules:
                below = counts(modules, "\\" + cell, memo)
                cells += count * below[0]
                flops += count * below[1]
        memo[name] = (cells, flops)
    return memo[name]


def main(path):
    statistics = json.load(open(path))
    modules = statistics["modules"]
    memo = {}
    units = {}
    top = None
    for name in modules:
        parts = name.lstrip("\\").partition("$")[2].split(".")
        if len(parts) == 2:
            units[parts[1]] = name
        elif "$" not in name:
            top = name

    rows = []
    for unit, name in units.items():
        cells, flops = counts(modules, name, memo)
        rows.append((unit, cells, flops, modules[name]["area"]))
    cells, flops = counts(modules, top, memo)
    rows.append(("(top)", cells - sum(row[1] for row in rows), flops - sum(row[2] for row in rows),
                 modules[top]["area"] - sum(row[3] for row in rows)))
    rows.sort(key=lambda row: -row[1])

    print(f"{'unit':<10} {'cells':>8} {'flops':>7} {'area_um2':>11}")
    for unit, cells, flops, area in rows:
        print(f"{unit:<10} {cells:>8} {flops:>7} {area:>11.0f}")
    cells, flops = counts(modules, top, memo)
    print(f"{'total':<10} {cells:>8} {flops:>7} {modules[top]['area']:>11.0f}")


if __name__ == "__main__":
    main(sys.argv[1])
