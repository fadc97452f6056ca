"""Spare-cell groups of ric and how far every standard cell is from a free one.

Run under OpenROAD's Python:
    openroad -python -exit scripts/check_spares.py --db build/ric/6_final.odb
A DEF is read with the platform LEFs instead (--def FILE).
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import odb

LIMIT_UM = 30.0
BIN_UM = 10.0
PLACES_SHOWN = 40

# Kinds of a group and the function family that each must keep
KINDS = {
    "nand2": "NAND2",
    "nor2": "NOR2",
    "and2": "AND2",
    "or2": "OR2",
    "inv0": "INV",
    "inv1": "INV",
    "ao22": "AO22",
    "xor2": "XOR2",
    "buf": "BUF",
    "flop": "SDFH",
}
GROUP_CELL = re.compile(r"^spare_g(\d+)_([a-z0-9]+)(_\w+)?$")
FIELD_CELL = re.compile(r"^spare_[a-z]+_\d+(_tie)?$")
FAMILY = re.compile(r"^([A-Z0-9]+?)x(?=p?\d)")
TIE_TYPES = ("CORE_TIELOW", "CORE_TIEHIGH")

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram7_256x32.lef",
]


def load(arguments):
    db = odb.dbDatabase.create()
    if arguments.db:
        if not os.path.isfile(arguments.db):
            raise RuntimeError(f"no database {arguments.db}")
        odb.read_db(db, arguments.db)
    else:
        if not os.path.isfile(arguments.def_file):
            raise RuntimeError(f"no DEF {arguments.def_file}")
        for lef in LEFS:
            path = os.path.join(PLATFORM, lef)
            if not os.path.isfile(path):
                raise RuntimeError(f"no LEF {path}")
            odb.read_lef(db, path)
        odb.read_def(db.getTech(), arguments.def_file)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError("the input holds no block")
    return db, chip.getBlock()


def family(master):
    match = FAMILY.match(master.getName().split("_")[0])
    return match.group(1) if match else master.getName()


def is_physical(master):
    name = master.getName()
    return (master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP")
            or name.startswith(("FILLER", "DECAP", "TAPCELL")))


def is_tie(master):
    return master.getType() in TIE_TYPES or master.getName().startswith(("TIELO", "TIEHI"))


def signal_pins(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == direction]


# Source of an input pin: floating, tie or logic
def source(iterm):
    net = iterm.getNet()
    if net is None:
        return "floating", "no net"
    drivers = [other.getInst().getMaster() for other in net.getITerms()
               if other.getIoType() in ("OUTPUT", "INOUT")]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    if not drivers and not ports:
        return "floating", f"net {net.getName()} has no driver"
    if not ports and all(is_tie(master) for master in drivers):
        return "tie", net.getName()
    return "logic", net.getName()


def drives_load(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    loads = [other for other in net.getITerms() if other.getIoType() in ("INPUT", "INOUT")]
    return bool(loads) or any(bterm.getIoType() in ("OUTPUT", "INOUT") for bterm in net.getBTerms())


def centre(inst, dbu):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def main():
    parser = argparse.ArgumentParser()
    source_file = parser.add_mutually_exclusive_group(required=True)
    source_file.add_argument("--db")
    source_file.add_argument("--def", dest="def_file")
    parser.add_argument("--limit", type=float, default=LIMIT_UM,
                        help="largest distance in um from a cell to the farthest member of a free group")
    parser.add_argument("--bin", type=float, default=BIN_UM, help="bin size in um for grouping uncovered cells")
    arguments = parser.parse_args()
    limit = arguments.limit

    db, block = load(arguments)
    dbu = block.getDbUnitsPerMicron()
    failures = []

    def fail(message):
        failures.append(message)
        print("FAIL " + message)

    # Sort the instances
    macros = []
    cells = []
    field = []
    members = defaultdict(lambda: defaultdict(list))
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock():
            macros.append(inst)
        elif is_physical(master):
            continue
        elif not name.startswith("spare_"):
            cells.append(inst)
        elif GROUP_CELL.match(name):
            number, kind, _ = GROUP_CELL.match(name).groups()
            members[int(number)][kind].append(inst)
        elif FIELD_CELL.match(name):
            field.append(inst)
        else:
            unknown.append(name)
    for name in sorted(unknown):
        fail(f"spare cell {name} fits neither spare_g<N>_<kind> nor the clip field's spare_<kind>_<index>")

    # Groups
    # A spare counts as used once an input leaves its tie or its output gets
    # a load, since an ECO that took only the output has taken the cell too.
    complete = 0
    free = []
    for number in sorted(members):
        group = f"spare_g{number}"
        kinds = members[number]
        whole = True
        used = []
        for kind in sorted(set(kinds) - set(KINDS) - {"tie"}):
            names = ", ".join(inst.getName() for inst in kinds[kind])
            fail(f"{group} has cells of no known kind: {names}")
        for kind, wanted in KINDS.items():
            found = kinds.get(kind, [])
            if not found:
                fail(f"{group} has no {kind} cell")
                whole = False
                continue
            if len(found) > 1:
                fail(f"{group} has {len(found)} {kind} cells: " + ", ".join(inst.getName() for inst in found))
                whole = False
            for inst in found:
                master = inst.getMaster()
                if family(master) != wanted:
                    fail(f"{inst.getName()} is {master.getName()}, outside the {wanted} family")
                    whole = False
                if not inst.isPlaced():
                    fail(f"{inst.getName()} is not placed")
                    whole = False
                pins = [iterm for iterm in signal_pins(inst, "INPUT")
                        if kind != "flop" or iterm.getMTerm().getName() == "D"]
                if kind == "flop" and not pins:
                    fail(f"{inst.getName()} ({master.getName()}) has no D pin")
                    whole = False
                for iterm in pins:
                    state, detail = source(iterm)
                    pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                    if state == "floating":
                        fail(f"{inst.getName()} input {iterm.getMTerm().getName()} is floating, {detail}")
                        used.append(f"{pin} floating")
                    elif state == "logic":
                        used.append(f"{pin} on net {detail}")
                if kind != "flop":
                    for iterm in signal_pins(inst, "OUTPUT"):
                        if drives_load(iterm):
                            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                            used.append(f"{pin} drives net {iterm.getNet().getName()}")
        ties = kinds.get("tie", [])
        if not ties:
            fail(f"{group} has no tie {group}_tie")
        elif len(ties) > 1:
            fail(f"{group} has {len(ties)} ties: " + ", ".join(inst.getName() for inst in ties))
        elif not ties[0].getMaster().getName().startswith("TIELO"):
            fail(f"{ties[0].getName()} is {ties[0].getMaster().getName()}, not a TIELO cell")
        if not whole:
            continue
        complete += 1
        if used:
            more = len(used) - 1
            others = f" and {more} more pin{'s' if more > 1 else ''}" if more else ""
            print(f"{group} is not free, {used[0]}{others}")
            continue
        points = [centre(kinds[kind][0], dbu) for kind in KINDS]
        sums = [x + y for x, y in points]
        differences = [x - y for x, y in points]
        free.append((group, min(sums), max(sums), min(differences), max(differences)))

    print(f"spare groups: {len(members)} found, {complete} complete, {len(free)} free")
    print("kinds are judged by function family (" + ", ".join(f"{kind} {KINDS[kind]}" for kind in KINDS)
          + "), so any drive strength and threshold flavour counts")
    print(f"clip field: {len(field)} spare_<kind>_<index> cells and ties, not counted as groups")
    if not members:
        fail("no spare groups: no cell is named spare_g<N>_<kind>")
    elif not free:
        fail("no spare group is both complete and free")

    # Standard cells of the base
    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    if unplaced:
        fail(f"{len(unplaced)} standard cells are not placed, for example {unplaced[0]}")
    placed = [inst for inst in cells if inst.isPlaced()]
    print(f"cells checked: {len(placed)} (macros, fill, taps, decaps and spares left out)")
    if not placed:
        fail("no placed standard cells to check")

    # Distance from every standard cell to its nearest free group
    # The farthest member of a group, in Manhattan distance, is the largest of
    # four extents in the rotated coordinates x + y and x - y.
    nearest = []
    for inst in placed:
        x, y = centre(inst, dbu)
        best = None
        for group, sum_low, sum_high, difference_low, difference_high in free:
            distance = max(x + y - sum_low, sum_high - x - y, x - y - difference_low, difference_high - x + y)
            if best is None or distance < best[1]:
                best = (group, distance)
        nearest.append((inst, x, y, best))

    # Zones from the macro rows: engine west of the first macro, control east
    # of the last, the detection channel between the south and north rows
    middle = (block.getDieArea().yMin() + block.getDieArea().yMax()) / 2 / dbu
    boxes = {inst.getName(): box_um(inst.getBBox(), dbu) for inst in macros}
    if boxes:
        engine_end = min(box[0] for box in boxes.values())
        control_start = max(box[2] for box in boxes.values())
        south = [box[3] for box in boxes.values() if box[3] < middle]
        north = [box[1] for box in boxes.values() if box[1] > middle]
        channel = (max(south), min(north)) if south and north else None
    zones = ["engine", "detection channel", "macro channels", "control"]

    def zone(x, y):
        if not boxes or x < engine_end:
            return "engine"
        if x > control_start:
            return "control"
        if channel and channel[0] < y < channel[1]:
            return "detection channel"
        return "macro channels"

    over = [entry for entry in nearest if entry[3] is None or entry[3][1] > limit]
    if free and nearest:
        worst = max(nearest, key=lambda entry: entry[3][1])
        print(f"largest distance to the nearest free group: {worst[3][1]:.1f} um, "
              f"{worst[0].getName()} at ({worst[1]:.1f}, {worst[2]:.1f}) um to {worst[3][0]}")
    print(f"cells over {limit:g} um: {len(over)}")
    if boxes:
        checked_by_zone = Counter(zone(x, y) for _, x, y, _ in nearest)
        over_by_zone = Counter(zone(x, y) for _, x, y, _ in over)
        limits = f"x < {engine_end:.1f}, x > {control_start:.1f}"
        if channel:
            limits += f", {channel[0]:.1f} < y < {channel[1]:.1f}"
        print(f"zones ({limits} um):")
        for name in zones:
            print(f"  {name}: {checked_by_zone[name]} cells, {over_by_zone[name]} over {limit:g} um")
    if over and free:
        verb = "cells are" if len(over) > 1 else "cell is"
        fail(f"{len(over)} {verb} farther than {limit:g} um from every free complete group")
    elif over:
        fail(f"no free complete group covers any of the {len(over)} cells")

    # Places of the uncovered cells: bins merged with their eight neighbours
    if over and free:
        bins = defaultdict(list)
        for entry in over:
            bins[(int(entry[1] // arguments.bin), int(entry[2] // arguments.bin))].append(entry)
        places = []
        seen = set()
        for start in bins:
            if start in seen:
                continue
            seen.add(start)
            stack = [start]
            place = []
            while stack:
                column, row = stack.pop()
                place.extend(bins[(column, row)])
                for step_x in (-1, 0, 1):
                    for step_y in (-1, 0, 1):
                        neighbour = (column + step_x, row + step_y)
                        if neighbour in bins and neighbour not in seen:
                            seen.add(neighbour)
                            stack.append(neighbour)
            places.append(place)
        places.sort(key=len, reverse=True)
        print(f"uncovered places: {len(places)}")
        for place in places[:PLACES_SHOWN]:
            x_low = min(entry[1] for entry in place)
            y_low = min(entry[2] for entry in place)
            x_high = max(entry[1] for entry in place)
            y_high = max(entry[2] for entry in place)
            farthest = max(place, key=lambda entry: entry[3][1])
            where = Counter(zone(entry[1], entry[2]) for entry in place).most_common(1)[0][0]
            near = sorted(name for name, box in boxes.items()
                          if box[0] < x_high + limit and box[2] > x_low - limit
                          and box[1] < y_high + limit and box[3] > y_low - limit)
            if near:
                macro_text = f"macro within {limit:g} um: {near[0]}"
                if len(near) > 1:
                    macro_text += f" and {len(near) - 1} more"
            else:
                macro_text = f"no macro within {limit:g} um"
            count = f"{len(place)} cell{'s' if len(place) > 1 else ''}"
            print(f"  ({x_low:.1f}, {y_low:.1f}) to ({x_high:.1f}, {y_high:.1f}) um, {count}, {where}, "
                  f"nearest free group {farthest[3][0]} at {farthest[3][1]:.1f} um from {farthest[0].getName()}, "
                  f"{macro_text}")
        if len(places) > PLACES_SHOWN:
            print(f"  and {len(places) - PLACES_SHOWN} more places")

    if failures:
        print(f"check_spares: FAIL ({len(failures)})")
        sys.exit(1)
    print("check_spares: PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"check_spares: FAIL ({error})")
        sys.exit(1)
