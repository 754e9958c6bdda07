# Writes the content of an OpenROAD database as text, in the database's own
# order, so that two builds' databases can be compared by diff where their bytes
# differ: each net with its sign type, its connections in order, its wire length
# and its number of route guides; each instance with its master, location,
# orientation and pin access pattern index, and the preferred access points of
# its pins.
#   openroad -python -no_splash -exit scripts/repeat/dump_odb.py DATABASE OUTPUT
import sys
import odb

if len(sys.argv) != 3:
    sys.exit("usage: dump_odb.py DATABASE OUTPUT")
db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None:
    sys.exit(f"cannot read {sys.argv[1]}")
block = db.getChip().getBlock()
nets = insts = 0
with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        terms = [f"{it.getInst().getName()}/{it.getMTerm().getName()}" for it in net.getITerms()]
        wire = net.getWire()
        out.write(f"NET {net.getName()} {net.getSigType()} {len(terms)}\n {' '.join(terms)}\n")
        out.write(f" WIRE {wire.getLength() if wire else '-'} GUIDES {len(list(net.getGuides()))}\n")
        nets += 1
    for inst in block.getInsts():
        box = inst.getBBox()
        out.write(f"INST {inst.getName()} {inst.getMaster().getName()} {box.xMin()} {box.yMin()}"
                  f" {inst.getOrient()} {inst.getPinAccessIdx()}\n")
        for it in inst.getITerms():
            points = it.getPrefAccessPoints()
            if points:
                out.write(f"  {it.getMTerm().getName()} "
                          + " ".join(f"{p.getPoint()}{p.getLayer().getName()}" for p in points) + "\n")
        insts += 1
if nets == 0 or insts == 0:
    sys.exit(f"{sys.argv[1]}: {nets} nets and {insts} instances read")
print(f"{sys.argv[2]}: {nets} nets, {insts} instances")
