"""Per-layer wire resistance and capacitance that reproduce the extracted parasitics of a routed layout.

    python3 scripts/rc_fit.py LENGTHS.txt SLOW.spef FAST.spef > fit.tcl

LENGTHS.txt is written by scripts/wire_lengths.py from the routed database, and the SPEF files by
flow/extract.tcl from the same database at the slow (max) and fast (min) extraction rules. For every
signal net with at least MIN_LENGTH um of wire, a least-squares fit takes the net's total capacitance
(coupling counted to ground, as the SPEF's *D_NET total) as the sum of a capacitance per um of each
layer, and its total resistance (the sum of its *RES entries) as the sum of a resistance per um of each
layer and one per via of each cut layer. The output is Tcl for flow/settings/layers.tcl, in kohm/um,
pF/um and kohm, with the fit's median error. It also gives each layer's share of the signal wire length,
from which the estimates before routing weight the layers' figures into one wire model for signal nets.
It stops if a file is empty or the fit is undetermined.
"""
import re
import sys

import numpy as np

MIN_LENGTH = 20.0
LAYERS = ["met1", "met2", "met3", "met4"]
CUTS = [("via_li1", "mcon"), ("via_met1", "via"), ("via_met2", "via2"), ("via_met3", "via3")]


def read_lengths(path):
    nets = {}
    for line in open(path):
        fields = line.split()
        figures = {k: float(v) for k, v in (f.split("=") for f in fields[2:])}
        nets[fields[0].replace("\\", "")] = (fields[1], figures)
    if not nets:
        sys.exit("rc_fit: no net in " + path)
    return nets


def read_spef(path):
    names, nets = {}, {}
    scale_c = scale_r = None
    net = mode = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]  # to fF
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]  # to ohm
            elif line.startswith("*NAME_MAP"):
                mode = "map"
            elif line.startswith("*D_NET"):
                _, name, cap = line.split()[:3]
                net = names.get(name, name).replace("\\", "")
                nets[net] = [float(cap) * scale_c, 0.0]
                mode = "net"
            elif line.startswith("*RES"):
                mode = "res"
            elif line.startswith("*END"):
                mode = None
            elif mode == "map" and re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif mode == "res":
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3]) * scale_r
    if not nets or scale_c is None or scale_r is None:
        sys.exit("rc_fit: no nets or units in " + path)
    return nets


def fit(rows, values, names):
    rows, values = np.array(rows), np.array(values)
    if len(values) < 10 * len(names) or np.linalg.matrix_rank(rows) < len(names):
        sys.exit("rc_fit: the fit of %s is undetermined (%d nets)" % (" ".join(names), len(values)))
    coeffs, *_ = np.linalg.lstsq(rows, values, rcond=None)
    error = np.median(np.abs(rows @ coeffs - values) / values)
    return coeffs, error, len(values)


def main():
    lengths = read_lengths(sys.argv[1])
    print("# written by scripts/rc_fit.py from %s, %s and %s" % tuple(p.split("/")[-1] for p in sys.argv[1:4]))
    totals = {layer: 0.0 for layer in LAYERS}
    for kind, figures in lengths.values():
        if kind == "SIGNAL":
            for layer in LAYERS:
                totals[layer] += figures.get(layer, 0.0)
    total = sum(totals.values())
    if total <= 0:
        sys.exit("rc_fit: no signal wire in " + sys.argv[1])
    print("# share of the routed signal wire length by layer (%.0f um in all)" % total)
    print("set signal_wire_share {%s}" % " ".join("%s %.3f" % (layer, totals[layer] / total) for layer in LAYERS))
    for corner, path in (("slow", sys.argv[2]), ("fast", sys.argv[3])):
        spef = read_spef(path)
        c_rows, c_values, r_rows, r_values = [], [], [], []
        for name, (kind, figures) in lengths.items():
            if kind != "SIGNAL" or name not in spef:
                continue
            wire = [figures.get(layer, 0.0) for layer in LAYERS]
            if sum(wire) < MIN_LENGTH:
                continue
            cap, res = spef[name]
            c_rows.append(wire)
            c_values.append(cap)
            if res > 0:
                r_rows.append(wire + [figures.get(key, 0.0) for key, _ in CUTS])
                r_values.append(res)
        caps, c_error, c_nets = fit(c_rows, c_values, LAYERS)
        ress, r_error, r_nets = fit(r_rows, r_values, LAYERS + [cut for _, cut in CUTS])
        print("# %s: capacitance from %d nets, median error %.1f%%; resistance from %d nets, median error %.1f%%"
              % (corner, c_nets, 100 * c_error, r_nets, 100 * r_error))
        print("set layer_rc(%s) {" % corner)
        for layer, cap, res in zip(LAYERS, caps, ress):
            print("    %s {%.4e %.4e}" % (layer, max(res, 0.0) / 1e3, cap / 1e3))
        for (_, cut), res in zip(CUTS, ress[len(LAYERS):]):
            print("    %s {%.4e {}}" % (cut, max(res, 0.0) / 1e3))
        print("}")


if __name__ == "__main__":
    main()
