"""Nets that a routing on a routed database cut.

Usage: openroad -python -exit flow/cut_nets.py BEFORE.odb AFTER.odb

A net counts as cut where its wire in AFTER is shorter than the gaps between
its pins' boxes, less 2 um (the rule of flow/route_opens.py), or shorter
than half its wire in BEFORE. The script prints one line 'cut_nets: cut
NAME' for each and a last line 'cut_nets: N nets cut'.
"""
import sys

import odb


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def gaps(intervals):
    total = 0
    reach = None
    for low, high in sorted(intervals):
        if reach is not None and low > reach:
            total += low - reach
        reach = high if reach is None else max(reach, high)
    return total


def wire_length(net):
    wire = net.getWire()
    return 0 if wire is None else wire.getLength()


def main():
    before = read(sys.argv[1])
    after = read(sys.argv[2])
    slack = 2 * after.getDbUnitsPerMicron()
    cut = []
    for net in after.getNets():
        if net.isSpecial():
            continue
        length = wire_length(net)
        old = before.findNet(net.getName())
        if old is not None and length < 0.5 * wire_length(old):
            cut.append(net.getName())
            continue
        boxes = [term.getBBox() for term in net.getITerms()]
        boxes += [term.getBBox() for term in net.getBTerms()]
        if len(boxes) < 2:
            continue
        span = gaps([(b.xMin(), b.xMax()) for b in boxes])
        span += gaps([(b.yMin(), b.yMax()) for b in boxes])
        if length < span - slack or (net.getWire() is None and span > 0):
            cut.append(net.getName())
    for name in cut:
        print(f"cut_nets: cut {name}")
    print(f"cut_nets: {len(cut)} nets cut")


main()
