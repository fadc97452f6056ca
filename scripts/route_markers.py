"""Markers of the metal-only route's DRC check, sorted by what they lie on.

    openroad -python -exit scripts/route_markers.py --db build/ric_eco/route/routed.odb \
        --report build/ric_eco/route/check_drc.rpt

The route's check (flow/eco_route_metal_check.tcl) runs the router's checker
over the routed area and counts the markers that name a routed net. This
script reads every marker of that report and asks, for each:
  * a marker that names one net: whether the net's own shapes on the
    marker's layer (wire segments and via pads, merged) cover the whole
    marker box, so that the metal has no gap or line end there and the
    marker stands between two shapes of one piece of metal;
  * a marker that names two nets: the least distance between the two nets'
    shapes on that layer at the marker, edge to edge or corner to corner.
It prints a line for each marker and a count of each kind, and fails on a
marker that it cannot read or whose net has no shape at the marker.
"""

import argparse
import collections
import re
import sys

import odb

MARKER = re.compile(r"violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - "
                    r"\(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)")


def shapes_near(net, layer_name, box, reach):
    rects = []
    wire = net.getWire()
    if wire is None:
        return rects
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                found = [(b.getTechLayer(), (b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y))
                         for b in via.getBoxes()]
            else:
                found = [(shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))]
            for layer, rect in found:
                if layer is None or layer.getName() != layer_name:
                    continue
                if rect[2] < box[0] - reach or rect[0] > box[2] + reach or rect[3] < box[1] - reach or \
                        rect[1] > box[3] + reach:
                    continue
                rects.append(rect)
    return rects


def covered(box, rects):
    """Whether the union of rects covers box, by the grid of their edges."""
    xs = sorted({box[0], box[2]} | {r[0] for r in rects} | {r[2] for r in rects})
    ys = sorted({box[1], box[3]} | {r[1] for r in rects} | {r[3] for r in rects})
    xs = [x for x in xs if box[0] <= x <= box[2]]
    ys = [y for y in ys if box[1] <= y <= box[3]]
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                return False
    return True


def distance(a, b):
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args(sys.argv[1:])
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    text = open(arguments.report).read()
    markers = MARKER.findall(text)
    if len(markers) != text.count("violation type:"):
        print(f"route_markers: FAIL {text.count('violation type:') - len(markers)} markers not read")
        return 1
    kinds = collections.Counter()
    failures = 0
    for kind, sources, x0, y0, x1, y1, layer in markers:
        box = tuple(int(round(float(v) * dbu)) for v in (x0, y0, x1, y1))
        nets = [s[4:] for s in sources.split() if s.startswith("net:")]
        others = [s for s in sources.split() if not s.startswith("net:")]
        where = f"{kind} on {layer} at ({x0}, {y0}) - ({x1}, {y1})"
        if len(nets) == 1 and not others:
            net = block.findNet(nets[0].replace("\\", ""))
            if net is None:
                net = block.findNet(nets[0])
            rects = shapes_near(net, layer, box, 100) if net is not None else []
            if not rects:
                print(f"route_markers: FAIL {where}: {nets[0]} has no {layer} shape there")
                failures += 1
                continue
            inside = covered(box, rects)
            label = "one net, inside its merged metal" if inside else "one net, a gap or line end in its metal"
            kinds[(kind, label)] += 1
            print(f"{where}: {nets[0]}: {label}")
        elif len(nets) == 2 and not others:
            a = [block.findNet(name) for name in nets]
            if None in a:
                print(f"route_markers: FAIL {where}: no net {nets}")
                failures += 1
                continue
            # The two shapes that bound the marker box
            ra = shapes_near(a[0], layer, box, 1)
            rb = shapes_near(a[1], layer, box, 1)
            if not ra or not rb:
                print(f"route_markers: FAIL {where}: a net has no {layer} shape there")
                failures += 1
                continue
            gap = min(distance(p, q) for p in ra for q in rb)
            label = "two nets"
            kinds[(kind, label)] += 1
            print(f"{where}: {nets[0]} and {nets[1]}: two nets {gap / dbu * 1000:.1f} nm apart")
        else:
            label = "other sources"
            kinds[(kind, label)] += 1
            print(f"{where}: {sources}: {label}")
    print(f"route_markers: {len(markers)} markers")
    for (kind, label), count in sorted(kinds.items()):
        print(f"route_markers: {count:4d}  {kind}, {label}")
    if failures:
        print(f"route_markers: FAIL ({failures})")
        return 1
    return 0


sys.exit(main())
