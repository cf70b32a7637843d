# Small layout picture of a checkpoint: openroad -python -exit scripts/layout_png.py, with ODB and PNG set.
# Standard-cell density is grey, SRAM macros blue, the keep-out red; registers of each unit are tinted.
# Fill and decap cells are left out. With VIOLATIONS set to sign-off's routing/violations.txt, each
# pixel that holds a violation is drawn black; with CONGESTION set to a global-routing congestion
# report, each gcell over capacity is drawn black. With WIRE=1 the grey shows the estimated signal-wire
# density instead of the cell density: each net's half perimeter spread evenly over its pins' bounding
# box, from white at none to black at WIRE_FULL um of wire per um2 (default 10).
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
wire = os.environ.get("WIRE") == "1"
if wire:
    full = float(os.environ.get("WIRE_FULL", "10"))
    micron = block.getDbUnitsPerMicron()
    density = [[0.0] * WIDTH for _ in range(height)]
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        points = [iterm.getBBox() for iterm in net.getITerms()]
        for bterm in net.getBTerms():
            points += [pin.getBBox() for pin in bterm.getBPins()]
        if len(points) < 2:
            continue
        x0 = min(box.xMin() for box in points)
        x1 = max(box.xMax() for box in points)
        y0 = min(box.yMin() for box in points)
        y1 = max(box.yMax() for box in points)
        half_perimeter = (x1 - x0 + y1 - y0) / micron
        px0, px1 = int(x0 * scale), min(WIDTH - 1, int(x1 * scale))
        py0, py1 = int(y0 * scale), min(height - 1, int(y1 * scale))
        share = half_perimeter / ((px1 - px0 + 1) * (py1 - py0 + 1) * pixel_area / micron ** 2)
        for y in range(py0, py1 + 1):
            line = density[y]
            for x in range(px0, px1 + 1):
                line[x] += share
    values = sorted(value for line in density for value in line if value > 0)
    print(f"wire density: median {values[len(values) // 2]:.2f}, 99th percentile {values[int(len(values) * 0.99)]:.2f}, "
          f"highest {values[-1]:.2f} um per um2")
rows = []
for y in range(height - 1, -1, -1):
    row = bytearray([0])
    for x in range(WIDTH):
        if wire:
            grey = int(15 * (1 - min(1.0, density[y][x] / full))) * 17
            colour = (grey, grey, grey)
        else:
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

if os.environ.get("CONGESTION"):
    with open(os.environ["CONGESTION"]) as handle:
        text = handle.read()
    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if len(boxes) != text.count("violation type"):
        raise SystemExit("unparsed entries in the congestion report")
    micron = block.getDbUnitsPerMicron()
    for found in boxes:
        x0, y0, x1, y1 = (int(float(value) * micron) for value in found)
        paint(odb.Rect(x0, y0, x1, y1), (0, 0, 0), True)
    print(f"{len(boxes)} gcells over capacity drawn")

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b"")
with open(os.environ["PNG"], "wb") as handle:
    handle.write(png)
