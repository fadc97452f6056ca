"""Wiring of a metal-only ECO route against its input, net by net.

Run under OpenROAD's Python:
    openroad -python -exit scripts/compare_wires.py --reference build/ric_eco/6_edit.odb --routed ROUTED.odb
"""

import argparse
import collections
import os
import sys

import odb

RECT_OPCODE = 14
OPCODE_MASK = 0x1F


class Layout:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise RuntimeError(f"no database {path}")
        self.path = path
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise RuntimeError(f"{path} holds no block")
        self.block = chip.getBlock()
        self.nets = {net.getName(): net for net in self.block.getNets()}
        if not self.nets:
            raise RuntimeError(f"{path} holds no nets")


def patches(wire):
    """Patches as (layer, x0, y0, x1, y1), placed from the point before each one."""
    offsets = []
    index = 0
    length = wire.length()
    while index < length:
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            offsets.append(tuple(wire.getData(index + step) for step in range(4)))
            index += 4
        else:
            index += 1
    if not offsets:
        return []
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    x = y = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
        elif opcode == odb.dbWireDecoder.RECT:
            if len(found) >= len(offsets) or x is None:
                raise RuntimeError(f"{wire.getNet().getName()}: patch without its raw entries or point")
            x0, y0, x1, y1 = offsets[len(found)]
            found.append((layer.getName(), x + x0, y + y0, x + x1, y + y1))
    if len(found) != len(offsets):
        raise RuntimeError(f"{wire.getNet().getName()}: {len(offsets)} raw patches, {len(found)} decoded")
    return found


def wiring(net):
    """Every shape of a net's wire and special wires, as a sorted tuple, and the wire's raw entries."""
    shapes = []
    raw = ()
    wire = net.getWire()
    if wire is not None:
        path_itr = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        path_itr.begin(wire)
        while path_itr.getNextPath(path):
            while path_itr.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    shapes.append(("via", via.getName(), *shape.getViaXY()))
                else:
                    shapes.append(("segment", shape.getTechLayer().getName(),
                                   shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        shapes.extend(("patch",) + patch for patch in patches(wire))
        raw = tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes.append(("special via", swire.getWireType(), via.getName(), *box.getViaXY()))
            else:
                shapes.append(("special", swire.getWireType(), box.getTechLayer().getName(),
                               box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getWireShapeType()))
    return tuple(sorted(shapes)), raw, wire is not None


def pin_count(net):
    return len(net.getITerms()) + len(net.getBTerms())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="database before the route")
    parser.add_argument("--routed", required=True, help="database after the route")
    parser.add_argument("--released", action="append", default=[],
                        help="held net that the route released after DRT-1231 (repeatable)")
    parser.add_argument("--list", type=int, default=20, help="differing nets listed of each kind")
    arguments = parser.parse_args()

    reference = Layout(arguments.reference)
    routed = Layout(arguments.routed)
    print(f"compare_wires: reference {reference.path}, {len(reference.nets)} nets")
    print(f"compare_wires: routed {routed.path}, {len(routed.nets)} nets")

    failures = []

    def fail(message):
        failures.append(message)
        print("FAIL " + message)

    only_reference = sorted(set(reference.nets) - set(routed.nets))
    only_routed = sorted(set(routed.nets) - set(reference.nets))
    for name in only_reference[:arguments.list]:
        fail(f"net {name} is missing from the routed database")
    for name in only_routed[:arguments.list]:
        fail(f"net {name} is new in the routed database")
    if len(only_reference) + len(only_routed) > 2 * arguments.list:
        fail(f"{len(only_reference)} nets missing and {len(only_routed)} new in the routed database")

    # The changed set: signal nets of two or more pins without a wire before the route
    changed = set()
    for name, net in reference.nets.items():
        if net.getSigType() in ("POWER", "GROUND") or pin_count(net) < 2:
            continue
        if net.getWire() is None:
            changed.add(name)
    for name in arguments.released:
        if name not in reference.nets:
            fail(f"released net {name} is not in the reference")
    released = set(arguments.released)
    print(f"compare_wires: {len(changed)} changed nets (no wire in the reference), {len(released)} released")
    if not changed:
        fail("the reference has no net to route")

    differing = []
    shape_differing = 0
    raw_differing = 0
    unrouted = []
    counts = collections.Counter()
    for name in sorted(set(reference.nets) & set(routed.nets)):
        before_shapes, before_raw, _ = wiring(reference.nets[name])
        after_shapes, after_raw, after_wire = wiring(routed.nets[name])
        counts["shapes"] += len(before_shapes)
        counts["entries"] += len(before_raw)
        if name in changed or name in released:
            if not after_wire:
                unrouted.append(name)
        shapes_differ = before_shapes != after_shapes
        raw_differs = before_raw != after_raw
        if shapes_differ or raw_differs:
            differing.append(name)
            shape_differing += shapes_differ
            raw_differing += raw_differs
    print(f"compare_wires: {counts['shapes']} shapes and {counts['entries']} wire entries read in the reference")
    print(f"compare_wires: {len(differing)} nets whose wiring differs "
          f"({shape_differing} in shapes, {raw_differing} in wire entries)")

    allowed = changed | released
    held_differing = [name for name in differing if name not in allowed]
    unchanged = sorted(changed - set(differing) - set(unrouted))
    print(f"compare_wires: {len(held_differing)} held nets differ, {len(unrouted)} changed nets have no wire")
    for name in held_differing[:arguments.list]:
        fail(f"held net {name} differs")
    if len(held_differing) > arguments.list:
        fail(f"{len(held_differing) - arguments.list} more held nets differ")
    for name in unrouted[:arguments.list]:
        fail(f"changed net {name} has no wire after the route")
    for name in unchanged[:arguments.list]:
        fail(f"changed net {name} has the same wiring as before the route")

    if failures:
        print(f"compare_wires: FAIL ({len(failures)})")
        return 1
    print("compare_wires: PASS, the nets whose wiring differs are exactly the changed nets")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"compare_wires: FAIL, {error}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
