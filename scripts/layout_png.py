# Small layout picture of a checkpoint: openroad -python -exit scripts/layout_png.py, with ODB and PNG set.
# Standard-cell density is grey, SRAM macros blue, the keep-out red; registers of each unit are tinted.
# Fill and decap cells are left out. With VIOLATIONS set to sign-off's routing/violations.txt, each
# pixel that holds a violation is drawn black.
import os
import re
import struct
import zlib

import odb

WIDTH = 640
UNIT_COLOURS = {
    "u_pbuf": (230, 160, 40), "u_est": (200, 60, 60), "u_eq": (60, 160, 60),
    "u_mf": (40, 170, 170), "u_bmp": (150, 90, 200), "u_trl": (220, 90, 170),
    "u_trb": (120, 120, 30), "u_dout": (30, 90, 200), "u_regs": (90, 90, 90),
    "u_ahb": (90, 90, 90),
}

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ODB"])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
area = [[0.0] * WIDTH for _ in range(height)]
tint = [[None] * WIDTH for _ in range(height)]
macros = []

for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().isBlock():
        macros.append(box)
        continue
    if re.match(r"sky130_fd_sc_hd__(fill|decap)", inst.getMaster().getName()):
        continue
    x = min(WIDTH - 1, int((box.xMin() + box.xMax()) / 2 * scale))
    y = min(height - 1, int((box.yMin() + box.yMax()) / 2 * scale))
    area[y][x] += box.getDX() * box.getDY()
    unit = inst.getName().split(".")[0]
    if unit in UNIT_COLOURS:
        tint[y][x] = UNIT_COLOURS[unit]

pixel_area = (1 / scale) ** 2
rows = []
for y in range(height - 1, -1, -1):
    row = bytearray([0])
    for x in range(WIDTH):
        fill = min(1.0, area[y][x] / pixel_area)
        grey = int(255 - 150 * fill)
        colour = tint[y][x] or (grey, grey, grey)
        row += bytes(colour)
    rows.append(row)

def paint(box, colour, solid):
    x0, x1 = int(box.xMin() * scale), min(WIDTH - 1, int(box.xMax() * scale))
    y0, y1 = int(box.yMin() * scale), min(height - 1, int(box.yMax() * scale))
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            if solid or x in (x0, x1) or y in (y0, y1):
                rows[height - 1 - y][1 + 3 * x:4 + 3 * x] = bytes(colour)

for box in macros:
    paint(box, (40, 60, 140), True)
for blockage in block.getBlockages():
    paint(blockage.getBBox(), (200, 30, 30), False)

if os.environ.get("VIOLATIONS"):
    micron = block.getDbUnitsPerMicron()
    marked = 0
    with open(os.environ["VIOLATIONS"]) as handle:
        for line in handle:
            found = re.search(r" at ([\d.]+) ([\d.]+) um", line)
            if not found:
                raise SystemExit(f"unparsed violation line: {line.strip()}")
            x = min(WIDTH - 1, int(float(found.group(1)) * micron * scale))
            y = min(height - 1, int(float(found.group(2)) * micron * scale))
            rows[height - 1 - y][1 + 3 * x:4 + 3 * x] = bytes((0, 0, 0))
            marked += 1
    print(f"{marked} violations drawn")

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b"")
with open(os.environ["PNG"], "wb") as handle:
    handle.write(png)
