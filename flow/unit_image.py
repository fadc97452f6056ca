"""Picture of the routed layout with the cells shaded by unit, or of its clock tree.

    openroad -threads 2 -no_init -no_splash -python flow/unit_image.py build/ric/6_final.odb runs/layout_units.png
    openroad -threads 2 -no_splash -python flow/unit_image.py --clock build/ric/6_final.odb runs/clock_tree.png
"""

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as kdb
import klayout.lay as klay
import odb

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/ric/6_final.odb")
parser.add_argument("image", nargs="?", default="runs/layout_units.png")
parser.add_argument("--clock", action="store_true", help="draw the clock tree over faint cells")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args(sys.argv[1:])
start = time.time()

# Units
# The first level of a flop's name is the RTL instance under ric.
UNITS = ["engine", "capture", "correlator", "store", "tracker", "control"]
UNIT_OF_INSTANCE = {
    "u_nlms": "engine",
    "u_capture": "capture",
    "u_correlator": "correlator",
    "u_store": "store",
    "u_tracker": "tracker",
    "u_registers": "control",
    "u_bridge": "control",
    "u_time_base": "control",
    "u_reset_sync": "control",
}
UNIT_TITLE = {
    "engine": "NLMS engine",
    "capture": "capture",
    "correlator": "correlator",
    "store": "replica store",
    "tracker": "peak tracker",
    "control": "registers, bridge, time base",
}
COLOUR = {
    "engine": 0x2060c8,
    "capture": 0x10a0a8,
    "correlator": 0xe88410,
    "store": 0x30a040,
    "tracker": 0x9040b8,
    "control": 0xd02828,
    "clock": 0xa8b4c8,
    "hold": 0xd4d4d4,
    "spare": 0x202020,
    "unassigned": 0xff40c0,
}


def tint(colour, share):
    """Mix a colour with white, keeping the given share of the colour."""
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(255 - (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def unit_of_name(name):
    return UNIT_OF_INSTANCE.get(name.split(".", 1)[0])


if not os.path.isfile(arguments.database):
    sys.exit(f"unit_image: no database {arguments.database}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Netlist graph
# Clock, supply and scan pins are left out, so that the cones follow data.
SCAN_PINS = {"SE", "SI"}
cells = []
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if master.isBlock():
        macros.append(inst)
    elif kind.startswith("CORE") and kind not in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
        cells.append(inst)

count = len(cells) + len(macros)
names = [inst.getName() for inst in cells + macros]
boxes = []
sequential = [False] * count
clock_driver = [False] * count
clock_input = [None] * count
data_inputs = [[] for _ in range(count)]
scan_inputs = [[] for _ in range(count)]
outputs = [[] for _ in range(count)]
drivers = collections.defaultdict(list)
sinks = collections.defaultdict(list)
scan_sinks = collections.defaultdict(list)
clock_nets = {}
for number, inst in enumerate(cells + macros):
    box = inst.getBBox()
    boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    master = inst.getMaster()
    sequential[number] = master.isSequential() or master.isBlock()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None:
            continue
        signal = net.getSigType()
        if signal in ("POWER", "GROUND"):
            continue
        name = net.getName()
        if signal == "CLOCK":
            clock_nets[name] = net
            if iterm.isOutputSignal():
                clock_driver[number] = True
            else:
                clock_input[number] = name
            continue
        if iterm.isOutputSignal():
            outputs[number].append(name)
            drivers[name].append(number)
        elif iterm.getMTerm().getName() in SCAN_PINS and sequential[number]:
            scan_inputs[number].append(name)
            scan_sinks[name].append(number)
        else:
            data_inputs[number].append(name)
            sinks[name].append(number)

# Kinds of cells
# Clock buffers drive a clock net, hold buffers and spares go by the names
# that the flow gives them. Clock gates belong to their unit.
category = [None] * count
unit = [None] * count
for number, name in enumerate(names):
    if number < len(cells) and clock_driver[number] and not sequential[number]:
        category[number] = "clock"
    elif name.startswith("spare_"):
        category[number] = "spare"
    elif re.match(r"hold\d+$", name):
        category[number] = "hold"
    elif sequential[number]:
        unit[number] = unit_of_name(name)


def spread(seeds, neighbours, passable):
    """Breadth-first search from labelled cells, level by level.

    A cell reached in a level takes the unit that most of its labelled
    neighbours of the level before carry, so a cell between two units goes
    to the nearer one, and on a tie to the one with more connections.
    """
    label = {number: unit[number] for number in seeds}
    frontier = list(seeds)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for number in frontier:
            for other in neighbours(number):
                if other not in label and passable(other):
                    votes[other][label[number]] += 1
        frontier = []
        for other, counter in votes.items():
            best = max(counter.items(), key=lambda item: (item[1], -UNITS.index(item[0])))
            label[other] = best[0]
            frontier.append(other)
    return label


def fanout(number):
    for net in outputs[number]:
        yield from sinks[net]


def fanin(number):
    for net in data_inputs[number]:
        yield from drivers[net]


def combinational(number):
    """Logic and hold buffers pass a search, registers and macros stop it."""
    return not sequential[number] and category[number] in (None, "hold")


# Unnamed registers
# Flat synthesis names a register that drives a module output after the net
# at the top level, so it takes the unit of the logic that feeds it, or,
# when that logic starts at a port, of the logic that it feeds.
for number, inst in enumerate(macros, len(cells)):
    unit[number] = unit_of_name(inst.getName())
unnamed = [number for number in range(count) if sequential[number] and unit[number] is None and category[number] is None]
changed = True
while changed:
    changed = False
    for neighbours, direction in ((fanout, fanin), (fanin, fanout)):
        label = spread([number for number in range(count) if unit[number] is not None], neighbours, combinational)
        for number in unnamed:
            if unit[number] is not None:
                continue
            votes = collections.Counter(label[other] for other in direction(number) if other in label)
            if votes:
                unit[number] = votes.most_common(1)[0][0]
                changed = True
        if changed:
            break
registers_by_cone = sum(1 for number in unnamed if unit[number] is not None)

# Logic
# Logic takes the unit of the registers and macros that its output cone
# reaches first. Logic that reaches none (output ports, scan enable trees)
# takes the unit of the registers that feed it, and what is left that of
# any connected cell.
seeds = [number for number in range(count) if unit[number] is not None]
backward = spread(seeds, fanin, combinational)
forward = spread(seeds, fanout, combinational)
method = collections.Counter()
for number in range(count):
    if unit[number] is not None:
        method["macro" if number >= len(cells) else "register"] += 1
    elif category[number] is None and number in backward:
        unit[number] = backward[number]
        method["output cone"] += 1
    elif category[number] is None and number in forward:
        unit[number] = forward[number]
        method["input cone"] += 1


def any_neighbour(number):
    for net in outputs[number]:
        yield from sinks[net]
        yield from scan_sinks[net]
    for net in data_inputs[number] + scan_inputs[number]:
        yield from drivers[net]
        yield from sinks[net]


rest = spread([number for number in range(count) if unit[number] is not None], any_neighbour, combinational)
for number in range(count):
    if unit[number] is None and category[number] is None and number in rest:
        unit[number] = rest[number]
        method["any net"] += 1
unassigned = [number for number in range(count) if unit[number] is None and category[number] is None]
for number in unassigned:
    category[number] = "unassigned"

print(f"unit_image: {len(cells)} cells, {len(macros)} macros read in {time.time() - start:.1f} s")
print("unit_image: assigned by " + ", ".join(f"{key} {value}" for key, value in method.items())
      + f" ({registers_by_cone} of them registers without a unit name, by their cones)")
kinds = collections.Counter(category[number] for number in range(len(cells)) if category[number])
print("unit_image: " + ", ".join(f"{key} {value}" for key, value in sorted(kinds.items()))
      + f", unassigned {len(unassigned)}")
units = collections.Counter(unit[number] for number in range(len(cells)) if unit[number])
print("unit_image: cells by unit " + ", ".join(f"{name} {units[name]}" for name in UNITS))
for number in unassigned[:10]:
    print(f"unit_image: unassigned {names[number]}")

# Clock domains
# Each clock net is traced from its port through buffers and clock gates.
domain = {}
if arguments.clock:
    for port in ("clk", "hclk"):
        bterm = block.findBTerm(port)
        queue = [bterm.getNet()] if bterm is not None and bterm.getNet() is not None else []
        while queue:
            net = queue.pop()
            if net.getName() in domain:
                continue
            domain[net.getName()] = port
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                for other in iterm.getInst().getITerms():
                    other_net = other.getNet()
                    if other.isOutputSignal() and other_net is not None and other_net.getSigType() == "CLOCK":
                        queue.append(other_net)

# Drawing
layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("ric")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def add_box(name, x1, y1, x2, y2):
    top.shapes(layer(name)).insert(kdb.Box(round(x1), round(y1), round(x2), round(y2)))


die = block.getDieArea()
core = block.getCoreArea()
micron = dbu
generator = kdb.TextGenerator.default_generator()


def add_text(name, text, x, y, height, centre=False, rotate=False):
    """Text in the stick font of KLayout, height in database units."""
    region = generator.text(text, layout.dbu, height * layout.dbu / generator.dheight())
    if rotate:
        region.transform(kdb.Trans(kdb.Trans.R90, 0, 0))
    box = region.bbox()
    if centre:
        x -= box.width() / 2
        y -= box.height() / 2
    top.shapes(layer(name)).insert(region.moved(round(x - box.left), round(y - box.bottom)))
    return box.width()


# Standard cells
for number in range(len(cells)):
    x1, y1, x2, y2 = boxes[number]
    if not arguments.clock:
        add_box(category[number] or unit[number], x1, y1, x2, y2)
    elif sequential[number] and not clock_driver[number] and clock_input[number] in domain:
        add_box("sink " + domain[clock_input[number]], x1, y1, x2, y2)
    elif not clock_driver[number]:
        add_box("cells", x1, y1, x2, y2)

# Macros and their labels
MACRO_NAME = [
    (r"u_store\.g_half\\?\[(\d)\\?\]\.u_(even|odd)", "store\nhalf {0}\n{1}"),
    (r"u_store\.g_slice\\?\[(\d)\\?\]\.u_(even|odd)", "store\nslice {0}\n{1}"),
    (r"u_capture\.u_window_(\d)", "capture\nwindow\n{0}"),
    (r"u_tracker\.u_history", "tracker\nhistory"),
]
for number, inst in enumerate(macros, len(cells)):
    x1, y1, x2, y2 = boxes[number]
    name = unit[number] or "unassigned"
    add_box("macro " + name, x1, y1, x2, y2)
    label = inst.getName()
    for pattern, text in MACRO_NAME:
        match = re.match(pattern, inst.getName())
        if match:
            label = text.format(*match.groups())
            break
    lines = label.split("\n")
    along, across = (y2 - y1, x2 - x1) if x2 - x1 < 12 * micron else (x2 - x1, y2 - y1)
    if along == y2 - y1:
        lines = [label.replace("\n", " ")]
    height = min(3.0 * micron, 0.9 * along / max(len(line) for line in lines) / 0.86,
                 0.8 * across / len(lines) / 1.45)
    pitch = 1.45 * height
    for row, line in enumerate(lines):
        offset = (len(lines) / 2 - row - 0.5) * pitch
        if along == y2 - y1:
            add_text("label", line, (x1 + x2) / 2 - offset, (y1 + y2) / 2, height, centre=True, rotate=True)
        else:
            add_text("label", line, (x1 + x2) / 2, (y1 + y2) / 2 + offset, height, centre=True)

# Clock tree
if arguments.clock:
    decoder = odb.dbWireDecoder()
    path_codes = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
    width = round(0.2 * micron)
    for name, net in clock_nets.items():
        wire = net.getWire()
        if wire is None:
            continue
        shapes = top.shapes(layer("wire " + domain.get(name, "clk")))
        decoder.begin(wire)
        previous = None
        code = decoder.next()
        while code != odb.dbWireDecoder.END_DECODE:
            if code in path_codes:
                previous = None
            elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if code == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if previous is not None and tuple(point) != previous:
                    shapes.insert(kdb.Path([kdb.Point(*previous), kdb.Point(*point)], width, width // 2, width // 2))
                previous = tuple(point)
            code = decoder.next()

    # Buffers are drawn at least 1.2 um wide, so that each shows in the picture.
    size = 1.2 * micron
    for number in range(len(cells)):
        if not clock_driver[number]:
            continue
        x1, y1, x2, y2 = boxes[number]
        net_domain = "clk"
        for iterm in cells[number].getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None and net.getName() in domain:
                net_domain = domain[net.getName()]
        kind = "gate" if sequential[number] else "buffer"
        x_centre, y_centre = (x1 + x2) / 2, (y1 + y2) / 2
        half_width, half_height = max(size, x2 - x1) / 2, max(size, y2 - y1) / 2
        add_box(f"{kind} {net_domain}", x_centre - half_width, y_centre - half_height,
                x_centre + half_width, y_centre + half_height)

# Outlines
add_box("die", die.xMin(), die.yMin(), die.xMax(), die.yMax())
add_box("core", core.xMin(), core.yMin(), core.xMax(), core.yMax())

# Legend
# Two rows below the die, sized from the die width.
text_height = 0.0105 * die.dx()
swatch = 1.1 * text_height
if arguments.clock:
    rows = [
        [("wire clk", "clk wires"), ("buffer clk", "clk buffers"), ("sink clk", "clk registers"),
         ("gate clk", "clock gates")],
        [("wire hclk", "hclk wires"), ("buffer hclk", "hclk buffers"), ("sink hclk", "hclk registers"),
         ("cells", "other cells")],
    ]
else:
    rows = [
        [(name, UNIT_TITLE[name]) for name in UNITS],
        [("clock", "clock tree buffers"), ("hold", "hold buffers"), ("spare", "spare cells")],
    ]
    if unassigned:
        rows[1].append(("unassigned", f"no unit found ({len(unassigned)})"))
for row, entries in enumerate(rows):
    x = die.xMin()
    y = die.yMin() - (2.4 + 2.0 * row) * text_height
    for name, text in entries:
        add_box(name + " swatch", x, y, x + swatch, y + swatch)
        x += swatch + 0.6 * text_height
        x += add_text("label", text, x, y + (swatch - text_height) / 2, text_height) + 2.0 * text_height
caption = "clock tree" if arguments.clock else "standard cells by unit"
caption = f"ric, {os.path.basename(arguments.database)}, {caption}"
add_text("label", caption, die.xMin(), die.yMax() + 0.9 * text_height, text_height)

# Colours
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", "2")
view.show_layout(layout, False)
view.clear_layers()

styles = {}


def style(name, fill, frame=None, hollow=False, width=1, order=0):
    styles[name] = (order, fill, frame if frame is not None else fill, hollow, width)


for name in UNITS + ["unassigned"]:
    colour = COLOUR[name]
    if arguments.clock:
        style("macro " + name, tint(colour, 0.1), tint(colour, 0.4), order=1)
    else:
        style(name, colour)
        style("macro " + name, tint(colour, 0.28), colour, width=2, order=1)
for name in ("clock", "hold", "spare"):
    style(name, COLOUR[name])
style("cells", tint(COLOUR["hold"], 0.6))
CLOCK_COLOUR = {"clk": 0x1838a0, "hclk": 0xc02020}
SINK_COLOUR = {"clk": 0x787878, "hclk": 0xe07070}
for port, colour in CLOCK_COLOUR.items():
    style("wire " + port, tint(colour, 0.7), order=2)
    style("buffer " + port, colour, 0x000000, order=3)
    style("sink " + port, SINK_COLOUR[port], order=1)
    style("gate " + port, 0xf0a000, 0x000000, order=3)
style("core", 0x808080, hollow=True, order=4)
style("die", 0x000000, hollow=True, width=2, order=4)
style("label", 0x000000, order=5)
for name in list(styles):
    style(name + " swatch", styles[name][1])

# Later entries of the layer list are painted on top.
for name in sorted(layers, key=lambda name: styles[name][0]):
    order, fill, frame, hollow, width = styles[name]
    properties = klay.LayerProperties()
    properties.source = f"{layout.get_info(layers[name]).layer}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = 0.02 * die.dx()
span = kdb.DBox(
    (die.xMin() - margin) / dbu, (die.yMin() - 5.0 * text_height) / dbu,
    (die.xMax() + margin) / dbu, (die.yMax() + 2.6 * text_height) / dbu)
height = round(arguments.width * span.height() / span.width())
view.save_image_with_options(arguments.image, arguments.width, height, 0, 3, 0, span, False)
print(f"unit_image: wrote {arguments.image} ({arguments.width} x {height}) in {time.time() - start:.1f} s")
