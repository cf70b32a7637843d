#!/usr/bin/env python3
"""Writes the final revision's design JSON, whose RTL is the patched copy of the base sources.

    python3 eco/final_design.py build/final/src > build/final/design.json

The copy's own design.json lists its files relative to the copy, and sign-off reads paths from the
project's root, so the RTL and the flow's files are named inside the copy. The bench, its cases, the
specification and the model are the project's own. The bench's run list is the final revision's
(tb/README.rst), since a design description holds twelve runs at most, so cfo_window runs after
cfo_zero, reenable after registers and divisor after both_resets in the same simulation. No cfo_
run is followed by divisor, whose case has no equalizer words for tb/eq_input_check.sh.
"""

import json
import os
import sys

RUNS = [
    "+revision=final +test=cfo_workload",
    "+revision=final +test=cfo_range",
    "+revision=final +test=cfo_edge",
    "+revision=final +test=cfo_past",
    "+revision=final +test=cfo_drift",
    "+revision=final +test=cfo_back_to_back",
    "+revision=final +test=cfo_zero +then=cfo_window",
    "+revision=final +test=cfo_toggle",
    "+revision=final +test=cfo_cut",
    "+revision=final +test=registers +then=reenable",
    "+revision=final +test=stall",
    "+revision=final +test=both_resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +then=divisor",
]


def main(copy):
    design = json.load(open(os.path.join(copy, "design.json")))
    design["files"] = [os.path.join(copy, path) for path in design["files"]]
    design["inc"] = [os.path.join(copy, path) for path in design["inc"]]
    design["bench"]["plusargs"] = RUNS
    design["flow"]["config"] = os.path.join(copy, design["flow"]["config"])
    design["flow"]["sdc"] = [os.path.join(copy, path) for path in design["flow"]["sdc"]]
    for path in design["files"] + [design["flow"]["config"]] + design["flow"]["sdc"]:
        if not os.path.exists(path):
            sys.exit(f"final_design: {path} is missing")
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main(sys.argv[1])
