import collections
import csv
import os
import sys

import odb

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 10000
VIA_MARGIN_UM = 0.5

failures = 0


def fail(item, message):
    global failures
    failures += 1
    print(f"FAIL {item}: {message}")


def stop(message):
    print(f"FAIL run: {message}")
    print("check_current_density: could not run")
    sys.exit(1)


def read_limits(path):
    """DC average limits by layer: mA per um of width, or mA per cut."""
    limits = {}
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[0] == "DCCURRENTDENSITY":
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    stop(f"{path}:{number}: cannot read '{line.strip()}'")
                limits[layer] = float(words[2])
    if not limits:
        stop(f"{path} has no DCCURRENTDENSITY")
    return limits


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def add(index, layer, rect):
    for gx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
        for gy in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
            index[layer, gx, gy].append(rect)


def near(index, layer, x0, y0, x1, y1):
    found = set()
    for gx in range(min(x0, x1) // BUCKET, max(x0, x1) // BUCKET + 1):
        for gy in range(min(y0, y1) // BUCKET, max(y0, y1) // BUCKET + 1):
            found.update(index.get((layer, gx, gy), ()))
    return found


def node_pitch(tech, layer):
    """The solver merges nodes closer than this, and treats a via smaller than it as one."""
    dbu = tech.getDbUnitsPerMicron()
    return min(10 * dbu, 10 * max(1, layer.getPitch()))


def net_geometry(tech, net):
    """Wire rectangles by layer, and each via's cuts with its total count and kind."""
    wires = collections.defaultdict(list)
    cuts = collections.defaultdict(list)
    vias = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                add(wires, box.getTechLayer().getName(), box_tuple(box))
                continue
            via = box.getBlockVia() or box.getTechVia()
            x, y = box.getViaXY()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            pitch = min(node_pitch(tech, bottom), node_pitch(tech, top))
            single = max(box.getDX(), box.getDY()) < pitch
            centres = []
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                rect = (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y)
                if layer.getType() == "CUT":
                    centres.append(((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2, layer.getName()))
                else:
                    add(wires, layer.getName(), rect)
            vias.append((single, len(centres), pitch // 2))
            for cx, cy, layer in centres:
                add(cuts, layer, (cx, cy, cx, cy, len(vias) - 1))
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer is not None and layer.getRoutingLevel() > 0:
                add(wires, layer.getName(), box_tuple(rect))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if not box.isVia():
                    add(wires, box.getTechLayer().getName(), box_tuple(box))
    return wires, cuts, vias


def wire_width(wires, layer, x0, y0, x1, y1):
    """Width of the metal that carries the segment, or None where no metal covers it.

    The widest shape that holds the whole segment is taken, else the narrowest
    of the pieces that cover it one after another.
    """
    candidates = near(wires, layer, x0, y0, x1, y1)
    lo_x, hi_x, lo_y, hi_y = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
    holding = [min(r[2] - r[0], r[3] - r[1]) for r in candidates
               if r[0] <= lo_x and hi_x <= r[2] and r[1] <= lo_y and hi_y <= r[3]]
    if holding:
        return max(holding)
    if lo_x != hi_x and lo_y != hi_y:
        return None
    horizontal = lo_y == hi_y
    start, end = (lo_x, hi_x) if horizontal else (lo_y, hi_y)
    pieces = []
    for r in candidates:
        across = (r[1] <= lo_y <= r[3]) if horizontal else (r[0] <= lo_x <= r[2])
        low, high = (r[0], r[2]) if horizontal else (r[1], r[3])
        if across and high > start and low < end:
            pieces.append((max(low, start), min(high, end), min(r[2] - r[0], r[3] - r[1])))
    edges = sorted({start, end} | {p[0] for p in pieces} | {p[1] for p in pieces})
    width = None
    for low, high in zip(edges, edges[1:]):
        covering = [p[2] for p in pieces if p[0] <= low and high <= p[1]]
        if not covering:
            return None
        width = max(covering) if width is None else min(width, max(covering))
    return width


def via_cuts(cuts, vias, layer, x0, y0, x1, y1, margin):
    """Cuts that carry the connection. Of several vias near it the smallest count is taken.

    The solver gives a small via one connection with all its cuts. A long via
    array gets a connection at each cut, and those within its node pitch are
    merged, so about the cuts within half that pitch share one row.
    """
    def within(grow):
        lo_x, hi_x = min(x0, x1) - grow, max(x0, x1) + grow
        lo_y, hi_y = min(y0, y1) - grow, max(y0, y1) + grow
        return collections.Counter(c[4] for c in near(cuts, layer, lo_x, lo_y, hi_x, hi_y)
                                   if lo_x <= c[0] <= hi_x and lo_y <= c[1] <= hi_y)

    found = within(margin)
    if not found:
        return None
    counts = []
    for via in found:
        single, total, spread = vias[via]
        counts.append(total if single else within(max(margin, spread))[via])
    return min(counts)


def main():
    if len(sys.argv) < 4:
        stop("usage: openroad -python -exit check_current_density.py DATABASE TECH_LEF NET.current.csv...")
    database, tech_lef, tables = sys.argv[1], sys.argv[2], sys.argv[3:]
    for path in [database, tech_lef, *tables]:
        if not os.path.isfile(path):
            stop(f"no file {path}")
    limits = read_limits(tech_lef)

    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None or db.getChip() is None:
        stop(f"cannot read {database}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    cut_between = {}
    for layer in tech.getLayers():
        upper = layer.getUpperLayer()
        if layer.getType() == "ROUTING" and upper and upper.getType() == "CUT" and upper.getUpperLayer():
            cut_between[layer.getName(), upper.getUpperLayer().getName()] = upper.getName()

    for table in tables:
        name = os.path.basename(table).removesuffix(".current.csv")
        net = block.findNet(name)
        if net is None or not net.getSigType() in ("POWER", "GROUND"):
            stop(f"{table}: {name} is no supply net of {database}")
        wires, cuts, vias = net_geometry(tech, net)

        worst = {}
        over = collections.Counter()
        unmatched = []
        # segments on a layer that the technology gives no limit, which
        # cannot be judged: each such layer fails, and the others are judged
        unlimited = collections.Counter()
        unlimited_worst = {}
        rows = 0
        with open(table, newline="") as stream:
            reader = csv.reader(stream)
            if next(reader, None) != HEADER:
                stop(f"{table}: the header is not {','.join(HEADER)}")
            for row in reader:
                try:
                    layer0, layer1 = row[0], row[3]
                    x0, y0, x1, y1 = (round(float(row[i]) * dbu) for i in (1, 2, 4, 5))
                    amperes = abs(float(row[6]))
                except (IndexError, ValueError):
                    stop(f"{table}:{reader.line_num}: cannot read {row}")
                if len(row) != 7:
                    stop(f"{table}:{reader.line_num}: cannot read {row}")
                rows += 1
                if layer0 == layer1:
                    layer = layer0
                    size = wire_width(wires, layer, x0, y0, x1, y1)
                    unit = "mA/um"
                    size = size and size / dbu
                else:
                    layer = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
                    if layer is None:
                        stop(f"{table}:{reader.line_num}: {layer0} and {layer1} are not adjacent")
                    size = via_cuts(cuts, vias, layer, x0, y0, x1, y1, round(VIA_MARGIN_UM * dbu))
                    unit = "mA/cut"
                if not size:
                    unmatched.append(f"{','.join(row)}")
                    continue
                if layer not in limits:
                    unlimited[layer] += 1
                    unlimited_worst[layer] = max(unlimited_worst.get(layer, 0.0), amperes)
                    continue
                density = 1e3 * amperes / size
                limit = limits[layer]
                if density > limit:
                    over[layer] += 1
                if layer not in worst or density > worst[layer][0]:
                    worst[layer] = (density, unit, size, x0 / dbu, y0 / dbu, amperes)
        if rows == 0:
            stop(f"{table} has no segments")

        if unmatched:
            fail(f"{name} geometry", f"{len(unmatched)} of {rows} rows match no wire or via of the database, "
                 f"first {unmatched[0]}")
        for layer in sorted(unlimited):
            fail(f"{name} {layer}", f"{unlimited[layer]} segments on a layer with no DC limit in {tech_lef}, "
                 f"up to {1e3 * unlimited_worst[layer]:.4g} mA, not judged")
        for layer in sorted(worst, key=lambda layer: tech.findLayer(layer).getNumber()):
            density, unit, size, x, y, amperes = worst[layer]
            limit = limits[layer]
            measure = f"{size:.2f} um" if unit == "mA/um" else f"{size:.0f} cuts"
            text = (f"worst {density:.4g} {unit} of {limit:.4g} ({100 * density / limit:.0f}%), "
                    f"{1e3 * amperes:.4g} mA through {measure} at ({x:.2f} {y:.2f})")
            if over[layer]:
                fail(f"{name} {layer}", f"{over[layer]} segments over the limit, {text}")
            else:
                print(f"pass {name} {layer}: {text}")

    if failures:
        print(f"check_current_density: {failures} failures")
        sys.exit(1)
    print("check_current_density: all passed")


try:
    main()
except Exception as error:
    stop(f"{type(error).__name__}: {error}")
