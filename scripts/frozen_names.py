#!/usr/bin/env python3
"""Name map from the flops of the synthesized netlist of 69b3a9b to those of flow/synth.tcl now.

The frozen flow flattened every unpacked array into one vector with element 0 in the top bits and
named each flop after its bit of that vector (u_trl.c_one[k]). flow/synth.tcl now maps register
arrays word by word and names a flop after its element and bit (u_trl.c_one[15][11], or
u_bmp.entry_low_carry[3] for one-bit words). Since 990ba86 five u_trl arrays are also declared per
write clock, in lower_nu and upper_nu and in the generate blocks of their clock gates.

    python3 scripts/frozen_names.py build/frozen-69b3a9b/build/flow/synth/demod.v \\
        > tests/cases/equiv_frozen/names.txt

Only flops that the frozen netlist holds are listed, since the cut rejects a name that matches none.
"""
import re
import sys

# register arrays that both revisions map word by word: elements and word width
ARRAYS = {
    "u_bmp.digit_negative": (6, 6),
    "u_bmp.digit_one": (6, 6),
    "u_bmp.digit_two": (6, 6),
    "u_bmp.dot_carry": (4, 26),
    "u_bmp.dot_sum": (4, 26),
    "u_bmp.entry_carry": (4, 16),
    "u_bmp.entry_low_carry": (4, 1),
    "u_bmp.entry_sum": (4, 16),
    "u_bmp.staged_direct": (7, 24),
    "u_bmp.staged_mirror": (7, 24),
    "u_eq.active_im": (12, 12),
    "u_eq.active_re": (12, 12),
    "u_eq.line_im": (14, 8),
    "u_eq.line_re": (14, 8),
    "u_eq.staged": (4, 17),
    "u_est.bank_a_im": (16, 24),
    "u_est.bank_a_re": (16, 24),
    "u_est.bank_b_im": (16, 16),
    "u_est.bank_b_re": (16, 16),
    "u_est.fifo_word": (2, 32),
    "u_mf.pseudo_entry": (48, 24),
    "u_mf.taps": (48, 10),
    "u_trb.block_best": (6, 4),
    "u_trb.u_reversal.entry": (128, 2),
    "u_trl.c_negative": (16, 12),
    "u_trl.c_one": (16, 12),
    "u_trl.c_two": (16, 12),
    "u_trl.decision": (16, 2),
    "u_trl.first_stored": (7, 24),
    "u_trl.left_metric": (16, 16),
    "u_trl.left_over_third": (16, 1),
    "u_trl.left_second": (16, 1),
    "u_trl.metric": (16, 16),
    "u_trl.symbol_select": (16, 2),
    "u_trl.table_operand": (16, 24),
    "u_trl.theta": (16, 16),
    "u_trl.theta_step": (16, 16),
}

FLOP = re.compile(r"^  sky130_fd_sc_hd__e?df\w+ \\?([^$ ]+)")


def word(array, element, offset):
    if ARRAYS.get(array, (0, 0))[1] == 1:
        return f"{array}[{element}]"
    return f"{array}[{element}][{offset}]"


def element_of(array, bit):
    elements, width = ARRAYS[array]
    return word(array, elements - 1 - bit // width, bit % width)


def nu(bit):
    element, offset = 15 - bit // 16, bit % 16
    if element < 8:
        return f"u_trl.lower_nu[{element}][{offset}]"
    return f"u_trl.upper_nu[{element - 8}][{offset}]"


def product(part, bit):
    state, offset = 15 - bit // 18, bit % 18
    return f"u_trl.g_multiply[{state}].stored_{part}[{offset}]"


def table_value(bit):
    # table_value [4][1:3]
    entry, offset = 11 - bit // 24, bit % 24
    return f"u_trl.g_lookup[{entry // 3}].g_store[{entry % 3 + 1}].stored_value[{offset}]"


def path(bit):
    # path [16][2]
    entry, offset = 31 - bit // 16, bit % 16
    return f"u_trl.g_path[{entry // 2}].g_store[{entry % 2}].stored_path[{offset}]"


# Duplicate registers are merged into one flop, which the two netlists keep under different names.
MERGED = {
    "u_trl.g_select[8].first_even": "u_trl.g_select[5].first_even",
    "u_trl.g_select[8].first_odd": "u_trl.g_select[5].first_odd",
    "u_trl.left_index[2]": "u_trl.right_index[2]",
    "u_trl.symbol_select[8][0]": "u_trl.symbol_select[2][0]",
}

SPLIT = {
    "u_trl.nu": nu,
    "u_trl.product_real": lambda bit: product("real", bit),
    "u_trl.product_imag": lambda bit: product("imag", bit),
    "u_trl.table_value": table_value,
    "u_trl.path": path,
}


def rename(flop):
    new = flop
    match = re.fullmatch(r"(.+)\[(\d+)\]", flop)
    if match and match.group(1) in SPLIT:
        new = SPLIT[match.group(1)](int(match.group(2)))
    elif match and match.group(1) in ARRAYS:
        new = element_of(match.group(1), int(match.group(2)))
    return MERGED.get(new, new)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scripts/frozen_names.py FROZEN_NETLIST")
    flops = []
    for line in open(sys.argv[1]):
        match = FLOP.match(line)
        if match:
            flops.append(match.group(1))
    out = sys.stdout
    out.write("# Written by scripts/frozen_names.py: flops of the synthesized netlist of 69b3a9b (left) "
              "and their names from flow/synth.tcl now (right)\n")
    for flop in sorted(flops, key=lambda name: [int(part) if part.isdigit() else part
                                                for part in re.split(r"(\d+)", name)]):
        new = rename(flop)
        if new != flop:
            out.write(f"{flop} {new}\n")


if __name__ == "__main__":
    main()
