# Wire length on each routing layer and via count by bottom layer, for every routed signal and clock net
# of a database; the input of scripts/rc_fit.py.
#   openroad -python -exit scripts/wire_lengths.py DATABASE.odb OUT.txt
# One line a net: name, SIGNAL or CLOCK, then layer=um and via_<bottom layer>=count entries. A wire's
# length is its centre line, the half-widths at its ends left out.
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
nets = 0
with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        figures = {}
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    key = "via_" + via.getBottomLayer().getName()
                    figures[key] = figures.get(key, 0) + 1
                else:
                    length = (max(shape.getDX(), shape.getDY()) - min(shape.getDX(), shape.getDY())) / dbu
                    key = shape.getTechLayer().getName()
                    figures[key] = figures.get(key, 0.0) + length
        out.write(" ".join([net.getName(), net.getSigType()] + ["%s=%g" % kv for kv in sorted(figures.items())]) + "\n")
        nets += 1
if nets == 0:
    sys.exit("wire_lengths: no routed net in " + sys.argv[1])
print("wire_lengths: %d nets" % nets)
