"""Floorplan and scan targets of ric, checked on a placed database.

Run under OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py --db build/ric/4_gplace.odb --utilization 52
A DEF is read with the platform LEFs instead (--def FILE).
"""

import argparse
import os
import re
import sys

import odb

# Targets from the specification
TARGET_UTILIZATION = 52.0
UTILIZATION_BELOW = 2.0
UTILIZATION_ABOVE = 12.0
ASPECT_RANGE = (3.5, 4.5)
HALO_UM = 1.0
CHANNEL_UM = 8.0
TOP_SIGNAL_LAYER = "M7"
MACRO_ORIENTATIONS = {"R0", "MY"}
SLVT_SHARE_LIMIT = 25.0
EAST_PORTS = re.compile(r"^(h.*|clk|rst_n|scan_.*|test_mode)$")

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram7_256x32.lef",
]


def load(arguments):
    db = odb.dbDatabase.create()
    if arguments.db:
        odb.read_db(db, arguments.db)
    else:
        for lef in LEFS:
            odb.read_lef(db, os.path.join(PLATFORM, lef))
        odb.read_def(db.getTech(), arguments.def_file)
    return db, db.getChip().getBlock()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--utilization", type=float, required=True,
                        help="the flow's starting utilization setting in percent")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet, so only rows are held to the keep-outs")
    arguments = parser.parse_args()

    db, block = load(arguments)
    dbu = block.getDbUnitsPerMicron()
    tech = db.getTech()
    failures = []

    def fail(message):
        failures.append(message)
        print("FAIL " + message)

    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    # Fill is left out: it takes the free area only after routing.
    insts = [inst for inst in insts if not inst.getMaster().getName().startswith("FILLER")]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # Utilization and outline
    if arguments.utilization != TARGET_UTILIZATION:
        fail(f"flow setting CORE_UTILIZATION is {arguments.utilization:g}%, the target is {TARGET_UTILIZATION:g}%")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu / dbu
    utilization = 100.0 * area / (core_width * core_height)
    low = TARGET_UTILIZATION - UTILIZATION_BELOW
    high = TARGET_UTILIZATION + UTILIZATION_ABOVE
    print(f"core {core_width:.2f} x {core_height:.2f} um, utilization {utilization:.1f}%")
    if not low <= utilization <= high:
        fail(f"utilization {utilization:.1f}% is outside {low:g} to {high:g}%")
    aspect = core_width / core_height
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        fail(f"core aspect {aspect:.2f} is outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")

    # Macros: orientation, inside the core, pins facing a channel
    boxes = {inst.getName(): box_um(inst.getBBox(), dbu) for inst in macros}
    for inst in macros:
        name = inst.getName()
        box = boxes[name]
        orientation = inst.getOrient()
        if orientation not in MACRO_ORIENTATIONS:
            fail(f"macro {name} stands in {orientation}, only R0 and MY face their pins sideways")
            continue
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fail(f"macro {name} lies outside the core")
        # The M4 pins are on the left edge in R0 and on the right edge in MY.
        if orientation == "R0":
            front = (box[0] - CHANNEL_UM, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + CHANNEL_UM, box[3])
        if front[0] < core[0] or front[2] > core[2]:
            fail(f"macro {name} faces its pins to the core edge")
        for other, other_box in boxes.items():
            if other != name and overlaps(front, other_box):
                fail(f"macro {name} faces its pins to {other} within {CHANNEL_UM:g} um")

    # Keep-outs: no row, and once legalized no cell, within the halo of a macro
    for inst in macros:
        box = boxes[inst.getName()]
        keep_out = (box[0] - HALO_UM + 0.01, box[1] - HALO_UM + 0.01, box[2] + HALO_UM - 0.01, box[3] + HALO_UM - 0.01)
        crowded = []
        if not arguments.global_placement:
            crowded = [cell.getName() for cell in cells
                       if cell.isPlaced() and overlaps(keep_out, box_um(cell.getBBox(), dbu))]
        if crowded:
            fail(f"{len(crowded)} cells within {HALO_UM:g} um of macro {inst.getName()}, for example {crowded[0]}")
        rows = [row.getName() for row in block.getRows() if overlaps(keep_out, box_um(row.getBBox(), dbu))]
        if rows:
            fail(f"{len(rows)} rows within {HALO_UM:g} um of macro {inst.getName()}")

    # Pin sides
    windows = [boxes[inst.getName()][0] for inst in macros if inst.getMaster().getName() == "fakeram_256x128"]
    engine_end = min(windows) if windows else core[0] + core_width * 130.0 / 440.0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not pins:
            fail(f"port {name} has no pin")
            continue
        x1, y1, x2, y2 = box_um(pins[0].getBBox(), dbu)
        side = ("west" if x1 <= die[0] else "east" if x2 >= die[2]
                else "south" if y1 <= die[1] else "north" if y2 >= die[3] else "inside")
        if name.startswith("in_"):
            wanted = "south"
        elif name.startswith("out_"):
            wanted = "north"
        elif EAST_PORTS.match(name):
            wanted = "east"
        else:
            fail(f"port {name} belongs to no interface")
            continue
        if side != wanted:
            fail(f"port {name} is on the {side} edge, not the {wanted}")
        elif wanted in ("south", "north") and x2 > engine_end:
            fail(f"port {name} at x = {x1:.1f} um lies east of the engine zone (x < {engine_end:.1f})")

    # Routing layers
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    if block.getMaxRoutingLayer() != top:
        fail(f"signal routing ends on routing layer {block.getMaxRoutingLayer()}, not {TOP_SIGNAL_LAYER} ({top})")
    if block.getMaxLayerForClock() > top:
        fail(f"clock routing reaches above {TOP_SIGNAL_LAYER}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    fail(f"port {bterm.getName()} has a pin above {TOP_SIGNAL_LAYER}")
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        levels = set()
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.layer is not None and shape.layer.getRoutingLevel():
                    levels.add(shape.layer.getRoutingLevel())
        if levels and max(levels) > top:
            fail(f"net {net.getName()} is routed above {TOP_SIGNAL_LAYER}")

    # Scan flops
    flops = [cell for cell in cells
             if cell.getMaster().isSequential() and not cell.getMaster().getName().startswith("ICG")]
    plain = [cell for cell in flops if not cell.getMaster().getName().startswith("SDFH")]
    print(f"flops {len(flops)}, scan flops {len(flops) - len(plain)}")
    if not flops:
        fail("the design has no flops")
    if plain:
        fail(f"{len(plain)} flops are not scan flops, for example {plain[0].getName()} ({plain[0].getMaster().getName()})")

    # Threshold-voltage mix: SLVT cells as a share of all standard cells
    slvt = [cell for cell in cells if cell.getMaster().getName().endswith("_SL")]
    share = 100.0 * len(slvt) / len(cells) if cells else 100.0
    print(f"SLVT cells {len(slvt)} of {len(cells)}, {share:.1f}%")
    if share > SLVT_SHARE_LIMIT:
        fail(f"SLVT share {share:.1f}% is over {SLVT_SHARE_LIMIT:g}% of cells")

    print(f"macros {len(macros)}, cells {len(cells)}")
    if failures:
        print(f"check_floorplan: FAIL ({len(failures)})")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
