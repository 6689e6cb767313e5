"""Open routes after a routing on a routed database.

Usage: openroad -python -exit flow/route_opens.py AFTER.odb [BEFORE.odb REROUTED.txt]

A routed net's wires must cover, in x and in y, the gaps that its pins'
boxes leave between them, since a pin's own shape carries the connection
across its box: a net with more than one pin whose wire is shorter than the
sum of those gaps, less 2 um for the wire ends, or that has no wire while
its pins lie apart, is open. Given the database before the routing and the list of nets whose wires
were taken out ahead of it, the script also counts the other nets that lost
more than half of their wire. It prints both counts and the first 20 names of
each, and exits with status 1 where either count is not zero.
"""
import sys

import odb


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def gaps(intervals):
    """Length of the part between the lowest and highest interval that no
    interval covers."""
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
    after = read(sys.argv[1])
    slack = 2 * after.getDbUnitsPerMicron()
    opens = []
    for net in after.getNets():
        if net.isSpecial():
            continue
        boxes = [term.getBBox() for term in net.getITerms()]
        boxes += [term.getBBox() for term in net.getBTerms()]
        if len(boxes) < 2:
            continue
        span = gaps([(b.xMin(), b.xMax()) for b in boxes])
        span += gaps([(b.yMin(), b.yMax()) for b in boxes])
        length = wire_length(net)
        if length < span - slack or (net.getWire() is None and span > 0):
            opens.append(net.getName())
    shrunk = []
    if len(sys.argv) > 3:
        before = read(sys.argv[2])
        with open(sys.argv[3]) as names:
            rerouted = set(line.strip() for line in names)
        for net in before.getNets():
            name = net.getName()
            if net.isSpecial() or name in rerouted:
                continue
            other = after.findNet(name)
            if other is not None and wire_length(other) < 0.5 * wire_length(net):
                shrunk.append(name)
    print(f"route_opens: {len(opens)} nets with less wire than their pins' span")
    for name in opens[:20]:
        print(f"route_opens: open {name}")
    if len(sys.argv) > 3:
        print(f"route_opens: {len(shrunk)} nets not routed again that lost more than half of their wire")
        for name in shrunk[:20]:
            print(f"route_opens: shortened {name}")
    sys.exit(1 if opens or shrunk else 0)


main()
