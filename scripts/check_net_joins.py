"""Geometric connectivity of signal nets in a routed database.

Run as: openroad -no_init -python -exit scripts/check_net_joins.py
with DEMOD_ODB (the database) and DEMOD_NETS (net names, separated by spaces; a name may end in * to take every net
that starts with it). DEMOD_DROP_SEGMENT=N removes the N-th wire shape of each net before the check, for the
spoiled case.

Each net's wire shapes, via cut and metal boxes included, and the shapes of its pins are joined where they touch on
one layer. The check passes when every pin of each net lies in one piece; it prints a line for each net that fails,
and for every net when there are 20 or fewer. It does not depend on the extraction, which once read a routed SRAM
tie net as two pieces whose pins this check found joined.
"""
import os
import sys

import odb


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def find(parent, i):
    while parent[i] != i:
        parent[i] = parent[parent[i]]
        i = parent[i]
    return i


def boxes_of_wire(wire):
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            group = []
            if shape.isVia():
                # a via's boxes are drawn about its origin, which lies where its outline says
                via = shape.getTechVia() or shape.getVia()
                outline = via.getBBox()
                dx = shape.xMin() - outline.xMin()
                dy = shape.yMin() - outline.yMin()
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer is None:
                        raise RuntimeError("a via box without a layer")
                    group.append((layer.getName(), part.xMin() + dx, part.yMin() + dy, part.xMax() + dx,
                                  part.yMax() + dy))
            else:
                layer = shape.getTechLayer()
                if layer is None:
                    raise RuntimeError("a wire shape without a layer")
                group.append((layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            boxes.append(group)
    return boxes


def check(net, drop):
    wire = net.getWire()
    if wire is None:
        return False, "no wire"
    groups = boxes_of_wire(wire)
    if drop is not None:
        if drop >= len(groups):
            raise RuntimeError(f"{net.getName()} has only {len(groups)} wire shapes")
        del groups[drop]
    pins = []
    for iterm in net.getITerms():
        boxes = []
        # each entry is a layer and a rectangle in the block's coordinates
        for layer, box in iterm.getGeometries():
            if layer is not None and layer.getType() == "ROUTING":
                boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if not boxes:
            raise RuntimeError(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no pin shape")
        pins.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", boxes))
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if not boxes:
            raise RuntimeError(f"port {bterm.getName()} has no pin shape")
        pins.append((bterm.getName(), boxes))
    # a node is a wire shape (a via's boxes together) or a pin
    nodes = groups + [boxes for _, boxes in pins]
    parent = list(range(len(nodes)))
    flat = [(box, index) for index, node in enumerate(nodes) for box in node]
    flat.sort(key=lambda item: item[0][1])
    # sweep along x: only boxes whose x ranges overlap are compared
    active = []
    for box, index in flat:
        active = [(other, j) for other, j in active if other[3] >= box[1]]
        for other, j in active:
            if touch(box, other):
                parent[find(parent, index)] = find(parent, j)
        active.append((box, index))
    first = len(groups)
    roots = {}
    for k, (name, _) in enumerate(pins):
        roots.setdefault(find(parent, first + k), []).append(name)
    if len(roots) == 1:
        return True, f"{len(pins)} pins in one piece, {len(groups)} wire shapes"
    pieces = sorted(roots.values(), key=len)
    return False, f"{len(roots)} pieces; apart from the largest: " + ", ".join(
        name for piece in pieces[:-1] for name in piece)


def main():
    path = os.environ.get("DEMOD_ODB")
    names = os.environ.get("DEMOD_NETS", "").split()
    if not path or not names:
        print("JOINS FAIL DEMOD_ODB and DEMOD_NETS must be set")
        sys.exit(1)
    drop = os.environ.get("DEMOD_DROP_SEGMENT")
    drop = int(drop) if drop else None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    nets = []
    for name in names:
        if name.endswith("*"):
            # signal nets with two pins or more
            found = [net for net in block.getNets() if net.getName().startswith(name[:-1])
                     and not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")
                     and len(net.getITerms()) + len(net.getBTerms()) > 1]
        else:
            net = block.findNet(name)
            found = [net] if net is not None else []
        if not found:
            print(f"JOINS FAIL no net matches {name}")
            sys.exit(1)
        nets.extend(found)
    failed = 0
    for net in nets:
        ok, text = check(net, drop)
        if not ok or len(nets) <= 20:
            print(f"JOINS {'pass' if ok else 'FAIL'} {net.getName()}: {text}")
        failed += not ok
    print(f"JOINS {'FAIL' if failed else 'PASS'} {len(nets) - failed} of {len(nets)} nets in one piece")
    sys.exit(1 if failed else 0)


main()
