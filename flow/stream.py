# DEF to GDS with the layouts of the cells and the SRAMs.
#   klayout -zz -r flow/stream.py -rd design=NAME -rd in_def=DEF -rd lyt=LYT -rd lefs="..." -rd gds="..." -rd out=GDS
import sys

import pya

# The platform's technology file names its LEF relative to the DEF's folder, and a LEF that is not found
# costs every via with only a warning, so the LEF files are given here by full path instead.
technology = pya.Technology()
technology.load(lyt)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821

# Cells from the LEF are placeholders, so their shapes are dropped and the real layouts read over them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in gds.split():  # noqa: F821
    layout.read(name)

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)  # noqa: F821
output_top.copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:  # noqa: F821
        print(f"[ERROR] cell {cell.name} is not placed")
        errors += 1

# Every via layer must carry shapes outside the SRAMs, or the stream has lost the routing's vias.
for name, number in (("via", 68), ("via2", 69), ("via3", 70), ("via4", 71)):
    index = output.find_layer(number, 44)
    found = False
    if index is not None:
        shapes = output_top.begin_shapes_rec(index)
        shapes.unselect_cells("sky130_sram_*")
        found = not shapes.at_end()
    if not found:
        print(f"[ERROR] no {name} shapes in the stream")
        errors += 1

output.write(out)  # noqa: F821
sys.exit(1 if errors else 0)
