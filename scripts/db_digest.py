"""Digest of a routed database: what a rebuilt start must repeat.

Run as: openroad -python -exit scripts/db_digest.py DB.odb OUT.txt

Writes one line a part, each a count and an MD5 over the part's sorted lines:
- cells: name, master, location, orientation and placement status of every
  instance, fillers included;
- connections: every instance pin's net, and every port's net;
- wires: every signal net's wire shapes (layer or via, and box), in the
  order the wire stores them;
- supplies: every supply net's special wire shapes;
- outline: die and core boxes, and every port's pin shapes.
A database that a run repeats exactly gives the same digest, whatever the
folder it was made in; the .odb file itself need not be byte-equal.
"""

import hashlib
import sys

import odb


def digest(lines):
    text = "\n".join(sorted(lines)).encode()
    return len(lines), hashlib.md5(text).hexdigest()


def box_text(box):
    return f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"


def main():
    if len(sys.argv) != 3:
        print("usage: db_digest.py DB.odb OUT.txt")
        sys.exit(1)
    database, out = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()

    cells = []
    connections = []
    for inst in block.getInsts():
        x, y = inst.getLocation()
        cells.append(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()} "
                     f"{inst.getPlacementStatus()}")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            connections.append(f"{inst.getName()}/{iterm.getMTerm().getName()} {net.getName() if net else '-'}")
    for bterm in block.getBTerms():
        net = bterm.getNet()
        connections.append(f"port {bterm.getName()} {net.getName() if net else '-'}")

    wires = []
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    supplies = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    layer = sbox.getTechLayer()
                    name = layer.getName() if layer else sbox.getTechVia().getName() if sbox.getTechVia() else "via"
                    supplies.append(f"{net.getName()} {name} {box_text(sbox)}")
            continue
        wire = net.getWire()
        if wire is None:
            continue
        shapes = []
        itr.begin(wire)
        while itr.getNextPath(path):
            while itr.getNextShape(shape):
                box = shape.shape
                name = box.getTechVia().getName() if box.isVia() else shape.layer.getName()
                shapes.append(f"{name} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
        wires.append(f"{net.getName()} " + ";".join(shapes))

    outline = [f"die {box_text(block.getDieArea())}", f"core {box_text(block.getCoreArea())}"]
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                outline.append(f"pin {bterm.getName()} {box.getTechLayer().getName()} {box_text(box)}")

    parts = [("cells", cells), ("connections", connections), ("wires", wires), ("supplies", supplies),
             ("outline", outline)]
    with open(out, "w") as handle:
        for name, lines in parts:
            count, md5 = digest(lines)
            handle.write(f"{name} {count} {md5}\n")
    print(open(out).read(), end="")


main()
