"""Clock nets routed to their rules, measured on the wires.

    openroad -python -exit scripts/check_clock_rules.py --db build/ric/6_final.odb
    openroad -python -exit scripts/check_clock_rules.py --def tests/cases/clock_rules/bad_rules.def

The plan (specification, Floorplan and clocking, "Clock routing plan") is
worked out again from the database: from each clock port the tree is walked
through buffers, inverters and clock gates, and every net that drives no
clock sink (a register's clock pin or an SRAM's clk) is ruled. The port net,
the root, the trunk and levels 1 to 4 of clk take CLK_5W2S (five times the
width on M6 and M7, double spacing on M4 to M7), the rest CLK_2S (double
spacing on M4 to M7).

For each planned net the check asks that
  * the net carries its planned rule, and the rule has the plan's width and
    spacing on M4 to M7;
  * every wire segment of the net on M4 to M7 is as wide as the rule asks
    there, which a rule set on the net after its route does not give;
  * every shape of another net on the same layer (signal wires and vias,
    and special wires such as the grid) that runs beside the net's shapes,
    with their projections overlapping, keeps at least the rule's spacing.
Spacing is measured edge to edge between parallel runs only: shapes that
meet end to end or corner to corner are left to the design rules, and
cell pins and macro obstructions are not read. Each planned net's length
by layer is printed.
"""

import argparse
import collections
import os
import re
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram7_256x32.lef",
]
RULED_LAYERS = ["M4", "M5", "M6", "M7"]
WIDE = "CLK_5W2S"
SPACED = "CLK_2S"
# Width and spacing of each rule on M4 to M7, as multiples of the layer's own
RULES = {
    WIDE: {"M4": (1, 2), "M5": (1, 2), "M6": (5, 2), "M7": (5, 2)},
    SPACED: {"M4": (1, 2), "M5": (1, 2), "M6": (1, 2), "M7": (1, 2)},
}
SINK = re.compile(r"^(SDF|DFF|DHL|DLL)")
NODE = re.compile(r"^(BUF|INV|CKINV|ICG)")
WIDE_NAME = re.compile(r"^clknet_clk_(root|trunk_[0-9]+|[1-4]_[0-9]+)$")
BUCKET = 2000  # dbu


def load(arguments):
    db = odb.dbDatabase.create()
    if arguments.db:
        odb.read_db(db, arguments.db)
    else:
        for lef in LEFS:
            odb.read_lef(db, os.path.join(PLATFORM, lef))
        odb.read_def(db.getTech(), arguments.def_file)
    return db, db.getChip().getBlock()


def plan(block, ports, failures):
    """Net name to planned rule, from a walk of each clock tree."""
    planned = {}
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            failures.append(f"FAIL clock port {port} has no net")
            continue
        todo = [bterm.getNet()]
        seen = set()
        while todo:
            net = todo.pop(0)
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            sink = False
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                name = master.getName()
                if master.isBlock() or SINK.match(name):
                    sink = True
                elif NODE.match(name):
                    out = inst.findITerm("GCLK" if name.startswith("ICG") else "Y")
                    if out is not None and out.getNet() is not None:
                        todo.append(out.getNet())
                else:
                    failures.append(f"FAIL {net.getName()} reaches {inst.getName()} ({name}), outside the tree")
            if not sink:
                wide = port == "clk" and (net.getName() == "clk" or WIDE_NAME.match(net.getName()))
                planned[net.getName()] = WIDE if wide else SPACED
    return planned


def net_shapes(net, layers):
    """(layer, rect, is_via, path rule) of a net's wire on the given layers."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                boxes = via.getBoxes() if via is not None else []
                x, y = shape.getViaXY()
                for box in boxes:
                    layer = box.getTechLayer()
                    if layer is None or layer.getName() not in layers:
                        continue
                    shapes.append((layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y),
                                   True, None))
            else:
                layer = shape.getTechLayer()
                if layer.getName() in layers:
                    shapes.append((layer.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), False,
                                   path.rule))
    return shapes


def special_shapes(net, layers):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in layers:
                shapes.append((layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def buckets(rect, halo):
    x0 = (rect[0] - halo) // BUCKET
    x1 = (rect[2] + halo) // BUCKET
    y0 = (rect[1] - halo) // BUCKET
    y1 = (rect[3] + halo) // BUCKET
    for i in range(x0, x1 + 1):
        for j in range(y0, y1 + 1):
            yield i, j


def parallel_gap(a, b):
    """Edge-to-edge distance of two rectangles that overlap in projection, else None."""
    x_overlap = min(a[2], b[2]) - max(a[0], b[0])
    y_overlap = min(a[3], b[3]) - max(a[1], b[1])
    if x_overlap > 0 and y_overlap > 0:
        return 0
    if x_overlap > 0:
        return max(b[1] - a[3], a[1] - b[3])
    if y_overlap > 0:
        return max(b[0] - a[2], a[0] - b[2])
    return None


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--ports", default="clk,hclk")
    arguments = parser.parse_args(sys.argv[1:])
    db, block = load(arguments)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    failures = []

    planned = plan(block, arguments.ports.split(","), failures)
    own = {}
    for layer_name in RULED_LAYERS:
        layer = tech.findLayer(layer_name)
        own[layer_name] = (layer.getWidth(), layer.getSpacing())

    # Rules in the database
    for rule_name, by_layer in RULES.items():
        rule = block.findNonDefaultRule(rule_name)
        if rule is None:
            if rule_name in planned.values():
                failures.append(f"FAIL no rule {rule_name} in the database")
            continue
        for layer_name in RULED_LAYERS:
            layer_rule = rule.getLayerRule(tech.findLayer(layer_name))
            width, spacing = own[layer_name]
            width_times, spacing_times = by_layer[layer_name]
            if layer_rule is None:
                failures.append(f"FAIL rule {rule_name} has no {layer_name} entry")
                continue
            if layer_rule.getWidth() != width_times * width or layer_rule.getSpacing() != spacing_times * spacing:
                failures.append(f"FAIL rule {rule_name} on {layer_name} is {layer_rule.getWidth()} wide at "
                                f"{layer_rule.getSpacing()} spacing, the plan asks {width_times * width} and "
                                f"{spacing_times * spacing} dbu")

    # Rule names and widths of the planned nets
    ruled = {}
    lengths = collections.defaultdict(lambda: collections.Counter())
    for name, rule_name in sorted(planned.items()):
        net = block.findNet(name)
        carried = net.getNonDefaultRule()
        carried = carried.getName() if carried is not None else "the default rule"
        if carried != rule_name:
            failures.append(f"FAIL {name} is planned on {rule_name} and carries {carried}")
        shapes = net_shapes(net, RULED_LAYERS + ["M1", "M2", "M3"])
        if not shapes:
            failures.append(f"FAIL {name} has no wire")
        narrow = 0
        for layer_name, rect, is_via, path_rule in shapes:
            if is_via:
                continue
            length = max(rect[2] - rect[0], rect[3] - rect[1])
            lengths[rule_name][layer_name] += length
            if layer_name not in RULED_LAYERS:
                continue
            width = min(rect[2] - rect[0], rect[3] - rect[1])
            if width < RULES[rule_name][layer_name][0] * own[layer_name][0]:
                narrow += 1
        if narrow:
            failures.append(f"FAIL {name} has {narrow} segments on M4 to M7 narrower than {rule_name} asks "
                            f"(its rule was set after its route, or the route did not follow it)")
        ruled[name] = [(layer_name, rect) for layer_name, rect, _, _ in shapes if layer_name in RULED_LAYERS]

    # Spacing to every other net beside the planned nets' shapes
    index = collections.defaultdict(list)
    for name, shapes in ruled.items():
        for layer_name, rect in shapes:
            need = RULES[planned[name]][layer_name][1] * own[layer_name][1]
            for key in buckets(rect, need):
                index[(layer_name,) + key].append((name, rect, need))
    close = []
    checked = 0
    for net in block.getNets():
        name = net.getName()
        if net.getSigType() in ("POWER", "GROUND"):
            others = special_shapes(net, RULED_LAYERS)
        else:
            others = [(layer_name, rect) for layer_name, rect, _, _ in net_shapes(net, RULED_LAYERS)]
            others += special_shapes(net, RULED_LAYERS)
        for layer_name, rect in others:
            seen = set()
            for key in buckets(rect, 0):
                for ruled_name, ruled_rect, need in index.get((layer_name,) + key, []):
                    if ruled_name == name or (ruled_name, ruled_rect) in seen:
                        continue
                    seen.add((ruled_name, ruled_rect))
                    checked += 1
                    gap = parallel_gap(ruled_rect, rect)
                    if gap is not None and gap < need:
                        close.append((ruled_name, name, layer_name, gap, need, ruled_rect))
    close = sorted(set(close), key=lambda entry: (entry[0], entry[1], entry[2], entry[5]))
    for ruled_name, name, layer_name, gap, need, rect in close[:20]:
        failures.append(f"FAIL {ruled_name} runs {gap / dbu:.3f} um from {name} on {layer_name} at "
                        f"({rect[0] / dbu:.3f}, {rect[1] / dbu:.3f}), its rule asks {need / dbu:.3f} um")
    if len(close) > 20:
        failures.append(f"FAIL {len(close) - 20} more places closer than the rule's spacing")

    counts = collections.Counter(planned.values())
    print(f"check_clock_rules: {len(planned)} planned nets, " +
          ", ".join(f"{counts[rule]} on {rule}" for rule in RULES))
    for rule_name in RULES:
        by_layer = lengths[rule_name]
        total = sum(by_layer.values())
        row = ", ".join(f"{layer} {by_layer[layer] / dbu:.1f}" for layer in ["M1", "M2", "M3"] + RULED_LAYERS)
        print(f"check_clock_rules: {rule_name} wire length {total / dbu:.1f} um: {row}")
    print(f"check_clock_rules: {checked} neighbour shapes measured, {len(close)} closer than the rule")
    for line in failures:
        print(line)
    if failures:
        print(f"check_clock_rules: FAIL ({len(failures)})")
        return 1
    print("check_clock_rules: PASS")
    return 0


sys.exit(main())
