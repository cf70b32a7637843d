# Nets whose global-route guides run much longer than their pins' half perimeter, where their guides lie,
# and a picture of them: openroad -python -exit scripts/detours.py, with ODB set to a database with guides
# (build/flow/9_groute.odb) and PNG to the picture to write. It prints the guide length against the half
# perimeter of all signal nets, the 25 nets with the most excess, and the vertical guide length by 25 um
# column for all nets and for the detoured ones (guides over twice the half perimeter and 200 um longer),
# which the picture draws in red over the SRAM macros (blue). runs/base-22-detours.png was drawn by it
# from base-22's global route.
import os, struct, zlib, collections
import odb
db = odb.dbDatabase.create(); odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
u = block.getDbUnitsPerMicron()
die = block.getDieArea()
rows = []
colv_all = collections.Counter(); colv_det = collections.Counter()
rowh_all = collections.Counter(); rowh_det = collections.Counter()
segs_det = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    pts = []
    for it in net.getITerms():
        ok, x, y = it.getAvgXY()
        if ok: pts.append((x, y))
    for bt in net.getBTerms():
        for bp in bt.getBPins():
            b = bp.getBBox(); pts.append(((b.xMin()+b.xMax())//2, (b.yMin()+b.yMax())//2))
    if len(pts) < 2: continue
    xs = [p[0] for p in pts]; ys = [p[1] for p in pts]
    hpwl = (max(xs)-min(xs)+max(ys)-min(ys))/u
    glen = 0.0; gs = []
    for g in net.getGuides():
        b = g.getBox(); dx = b.dx()/u; dy = b.dy()/u
        l = max(dx, dy) - min(dx, dy)
        glen += l
        gs.append((b.xMin()/u, b.yMin()/u, b.xMax()/u, b.yMax()/u, dx < dy))
    rows.append((glen - hpwl, glen, hpwl, net.getName(), len(pts)-1, gs))
rows.sort(key=lambda r: -r[0])
tot_g = sum(r[1] for r in rows); tot_h = sum(r[2] for r in rows)
det = [r for r in rows if r[0] > 200 and r[1] > 2*r[2]]
print("signal nets %d: guide length %.3f m, pins' half perimeter %.3f m" % (len(rows), tot_g/1e6, tot_h/1e6))
print("nets with guides over twice their half perimeter and 200 um longer: %d, their excess %.3f m of %.3f m" % (
    len(det), sum(r[0] for r in det)/1e6, sum(max(0,r[0]) for r in rows)/1e6))
for r in rows[:25]:
    print("  %-50s fanout %3d hpwl %7.0f guides %7.0f" % (r[3], r[4], r[2], r[1]))
# vertical guide length by 25 um column, for detoured nets and all nets
for r in rows:
    for (x0,y0,x1,y1,vert) in r[5]:
        if vert and (y1-y0) > (x1-x0):
            c = int((x0+x1)/2/25)
            colv_all[c] += (y1-y0)
for r in det:
    for (x0,y0,x1,y1,vert) in r[5]:
        if (y1-y0) > (x1-x0): colv_det[int((x0+x1)/2/25)] += (y1-y0)
print("vertical guide length by 25 um column (um): column_x all detoured")
for c in sorted(colv_all):
    print("  %5d %9.0f %9.0f" % (c*25, colv_all[c], colv_det[c]))
# picture
W = 640; sc = W / (die.dx()/u); H = int(die.dy()/u*sc)+1
img = [[(255,255,255)]*W for _ in range(H)]
def fill(x0,y0,x1,y1,col):
    for yy in range(max(0,int(y0*sc)), min(H,int(y1*sc)+1)):
        r = img[H-1-yy]
        for xx in range(max(0,int(x0*sc)), min(W,int(x1*sc)+1)): r[xx] = col
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        b = inst.getBBox(); fill(b.xMin()/u,b.yMin()/u,b.xMax()/u,b.yMax()/u,(70,90,170))
dens = [[0.0]*W for _ in range(H)]
for r in det:
    for (x0,y0,x1,y1,vert) in r[5]:
        for yy in range(max(0,int(y0*sc)), min(H,int(y1*sc)+1)):
            for xx in range(max(0,int(x0*sc)), min(W,int(x1*sc)+1)): dens[H-1-yy][xx] += 1
mx = max(max(rw) for rw in dens) or 1
for yy in range(H):
    for xx in range(W):
        d = dens[yy][xx]
        if d > 0:
            v = int(255*(1-min(1.0, d/(0.3*mx)))); img[yy][xx] = (255, v, v) if img[yy][xx]==(255,255,255) else (200, v//2, v//2)
raw = b"".join(b"\x00" + bytes([c for px in rw for c in px]) for rw in img)
def chunk(t, d): return struct.pack(">I", len(d)) + t + d + struct.pack(">I", zlib.crc32(t+d) & 0xffffffff)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", W, H, 8, 2, 0, 0, 0)) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(os.environ["PNG"], "wb").write(png)
print("picture", os.environ["PNG"], "max overlap", mx)
