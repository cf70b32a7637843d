#!/usr/bin/env python3
"""Name map from the flops of five u_trl arrays of 69b3a9b to their registers since 990ba86.

Synthesis flattens an unpacked array into one vector with element 0 in the top bits and the last
dimension fastest, and names each flop after its bit of that vector (u_trl.nu[k]). Since 990ba86 the
same registers are declared per write clock, in lower_nu and upper_nu and in the generate blocks of
their clock gates.

    python3 scripts/trl_array_names.py > tests/cases/equiv_frozen/names.txt
"""
import sys


def nu(bit):
    element, offset = 15 - bit // 16, bit % 16
    if element < 8:
        return f"lower_nu[{(7 - element) * 16 + offset}]"
    return f"upper_nu[{(15 - element) * 16 + offset}]"


def product(part, bit):
    state, offset = 15 - bit // 18, bit % 18
    return f"g_multiply[{state}].stored_{part}[{offset}]"


def table_value(bit):
    # table_value [4][1:3]
    entry, offset = 11 - bit // 24, bit % 24
    return f"g_lookup[{entry // 3}].g_store[{entry % 3 + 1}].stored_value[{offset}]"


def path(bit):
    # path [16][2]
    entry, offset = 31 - bit // 16, bit % 16
    return f"g_path[{entry // 2}].g_store[{entry % 2}].stored_path[{offset}]"


ARRAYS = [
    ("nu", 16 * 16, nu),
    ("product_real", 16 * 18, lambda bit: product("real", bit)),
    ("product_imag", 16 * 18, lambda bit: product("imag", bit)),
    ("table_value", 12 * 24, table_value),
    ("path", 32 * 16, path),
]


def main():
    out = sys.stdout
    out.write("# Written by scripts/trl_array_names.py: flops of the u_trl arrays of 69b3a9b (left) "
              "and their names since 990ba86 (right)\n")
    for array, bits, rename in ARRAYS:
        for bit in range(bits):
            out.write(f"u_trl.{array}[{bit}] u_trl.{rename(bit)}\n")


if __name__ == "__main__":
    main()
