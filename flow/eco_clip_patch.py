"""Netlist patch of the clip ECO: the changed registers' new logic, mapped onto spares.

Run under OpenROAD's Python:
    openroad -python -exit flow/eco_clip_patch.py --db BASE.odb --synth 1_synth.v --out eco_patch.txt
"""

import argparse
import gzip
import glob
import os
import random
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="routed base layout")
parser.add_argument("--synth", required=True, help="netlist synthesized from the patched RTL")
parser.add_argument("--out", required=True, help="edit list for the layout stage")
parser.add_argument("--prefix", default="eco_clip")
parser.add_argument("--hold", action="append", default=["scan_en=0", "test_mode=0"],
                    help="input port held in functional mode, NAME=VALUE")
parser.add_argument("--skip-port", action="append", default=["scan_out*"],
                    help="output ports that the synthesized netlist leaves tied")
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")

# Pins of sequential cells that are not compared: clocks and the scan path
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SE", "SI"}

WORDS = 64
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"eco_clip_patch: ERROR {message}")
    sys.exit(1)


# Cell functions from the slow-corner Liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        direction = None
        with opener(path, "rt") as channel:
            for line in channel:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|ff_bank|latch|statetable|clock_gating_integrated_cell)\b", line):
                    cell.sequential = True
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                if pin is None:
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if match:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"\s*;", line)
                if match and direction == "output":
                    cell.outputs[pin] = match.group(1)
    return cells


def compile_function(text, inputs):
    """Liberty function to a Python expression over bit-parallel integers."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(M ^ {primary()})"
        elif token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(text)
        elif token == "1":
            value = "M"
        elif token == "0":
            value = "0"
        elif token in inputs:
            value = f"v[{inputs.index(token)}]"
        else:
            raise ValueError(f"{text}: {token}")
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def term():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = f"({value} ^ {term()})"
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor_term()})"
        return value

    code = expression()
    if position != len(tokens):
        raise ValueError(text)
    return eval(f"lambda v, M: {code}")


library = read_liberty([path for flavour in ("LVT", "SLVT") for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
                        for path in glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))])
functions = {}
truth_tables = {}
for cell in library.values():
    if cell.sequential:
        continue
    for pin, text in cell.outputs.items():
        if text is None:
            continue
        function = compile_function(text, cell.inputs)
        functions[cell.name, pin] = function
        if len(cell.outputs) == 1 and len(cell.inputs) <= 6:
            count = len(cell.inputs)
            table = 0
            for row in range(1 << count):
                values = [MASK if row >> i & 1 else 0 for i in range(count)]
                if function(values, MASK) & 1:
                    table |= 1 << row
            truth_tables[cell.name] = (tuple(cell.inputs), pin, table)


def is_sequential(master):
    cell = library.get(master)
    return cell is None or cell.sequential


# Pin directions from the LEF views in the database
for path in (arguments.db, arguments.synth):
    if not os.path.isfile(path):
        fail(f"no file {path}")
db = odb.dbDatabase.create()
odb.read_db(db, arguments.db)
block = db.getChip().getBlock()
directions = {}


def output_pins(master):
    if master not in directions:
        lef = db.findMaster(master)
        if lef is None:
            fail(f"no LEF view of {master}")
        directions[master] = {mterm.getName() for mterm in lef.getMTerms() if mterm.getIoType() == "OUTPUT"}
    return directions[master]


# A netlist: instances with masters and pin connections, port directions
class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        self.port_nets = {}

    def port_of(self, net):
        if not hasattr(self, "net_ports"):
            self.net_ports = {net: port for port, net in self.port_nets.items()}
        return self.net_ports.get(net)

    def add(self, name, master, connections):
        self.masters[name] = master
        self.pins[name] = connections
        outputs = output_pins(master)
        for pin, net in connections.items():
            if pin in outputs:
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))


def read_verilog(path):
    netlist = Netlist()
    with open(path) as channel:
        text = re.sub(r"/\*.*?\*/", "", channel.read(), flags=re.S)
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f"{name}[{bit}]"] = direction
                    netlist.port_nets[f"{name}[{bit}]"] = f"{name}[{bit}]"
            else:
                netlist.ports[name] = direction
                netlist.port_nets[name] = name
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{path} has assign statements, which this reader does not take")
    cell_pattern = re.compile(rf"^\s*({identifier})\s+({identifier})\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
    for master, name, body in cell_pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        connections = {}
        for pin, net in pin_pattern.findall(body):
            # A bus pin takes a concatenation, most significant bit first.
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{} ").split(",")]
                bus = {f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)}
            else:
                bus = {pin: net.strip().lstrip("\\")}
            for bus_pin, bit in bus.items():
                if bit.startswith(("1'b", "1'h")):
                    fail(f"{path}: constant on {name}/{bus_pin}")
                if bit:
                    connections[bus_pin] = bit
        netlist.add(name.strip().lstrip("\\"), master, connections)
    return netlist


# The database escapes the brackets of instance names, and of some net names.
def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_layout(db):
    netlist = Netlist()
    netlist.locations = {}
    netlist.names = {}
    block = db.getChip().getBlock()
    for bterm in block.getBTerms():
        netlist.ports[bterm.getName()] = "input" if bterm.getIoType() == "INPUT" else "output"
        if bterm.getNet() is not None:
            netlist.port_nets[bterm.getName()] = plain(bterm.getNet().getName())
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        connections = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            connections[iterm.getMTerm().getName()] = plain(net.getName())
            netlist.names[plain(net.getName())] = net.getName()
        name = plain(inst.getName())
        netlist.names[name] = inst.getName()
        netlist.add(name, master, connections)
        box = inst.getBBox()
        netlist.locations[name] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and bterm.getIoType() == "OUTPUT":
            netlist.loads.setdefault(plain(net.getName()), []).append(("PORT", bterm.getName()))
    return netlist


base = read_layout(db)
patched = read_verilog(arguments.synth)


# Registers without a name of their own (a few flops that synthesis merged)
# are paired in the order of their numbers. A wrong pair shows up as a
# changed register below, and stops the patch.
def anonymous(netlist):
    names = [inst for inst, master in netlist.masters.items()
             if is_sequential(master) and re.fullmatch(r"_\d+_", inst)]
    return sorted(names, key=lambda name: int(name.strip("_")))


pairs = dict(zip(anonymous(patched), anonymous(base)))
if len(anonymous(patched)) != len(anonymous(base)):
    fail(f"{len(anonymous(patched))} unnamed registers in the patched netlist, {len(anonymous(base))} in the layout")
if pairs:
    renamed = Netlist()
    renamed.ports = patched.ports
    renamed.port_nets = patched.port_nets
    for inst, master in patched.masters.items():
        name = pairs.get(inst, inst if inst not in pairs.values() else inst + "_patched")
        renamed.add(name, master, patched.pins[inst])
    patched = renamed
print(f"eco_clip_patch: base {len(base.masters)} cells, patched netlist {len(patched.masters)} cells")


# Random values at the cut points: registers, macros, clock gates and input
# ports. Each word group has its own bias, so that wide comparisons and
# near-constant nets are told apart too.
generator = random.Random(arguments.seed)
held = {}
for entry in arguments.hold:
    name, value = entry.split("=")
    held[name] = MASK if value == "1" else 0


def random_value():
    value = 0
    for word in range(WORDS):
        bias = (0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 1 / 16, 15 / 16)[word % 8]
        bits = 0
        for bit in range(64):
            if generator.random() < bias:
                bits |= 1 << bit
        value |= bits << (64 * word)
    return value


cut_values = {}


def cut_value(key):
    if key not in cut_values:
        cut_values[key] = random_value()
    return cut_values[key]


def simulate(netlist, nets):
    """Values of the given nets and everything in their fan-in."""
    values = netlist.__dict__.setdefault("values", {})
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            driver = netlist.drivers.get(net)
            if driver is None:
                port = netlist.port_of(net)
                if port is not None and netlist.ports[port] == "input":
                    values[net] = held[port] if port in held else cut_value(("port", port))
                else:
                    values[net] = 0
                stack.pop()
                continue
            inst, pin = driver
            master = netlist.masters[inst]
            if (master, pin) not in functions and not is_sequential(master):
                fail(f"no function for {master}/{pin}")
            if is_sequential(master):
                values[net] = cut_value(("cell", inst, pin))
                stack.pop()
                continue
            inputs = [netlist.pins[inst].get(name) for name in library[master].inputs]
            missing = [n for n in inputs if n is not None and n not in values]
            if missing:
                stack.extend(missing)
                continue
            operands = [values[n] if n is not None else 0 for n in inputs]
            values[net] = functions[master, pin](operands, MASK) & MASK
            stack.pop()
    return values


# Registers and macros whose inputs changed
def compared_pins(netlist):
    pins = []
    for inst, master in netlist.masters.items():
        if not is_sequential(master):
            continue
        for pin, net in netlist.pins[inst].items():
            if pin in CLOCK_PINS or pin in SCAN_PINS or pin in output_pins(master):
                continue
            pins.append((inst, pin, net))
    return pins


def skipped(port):
    return any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), port)
               for pattern in arguments.skip_port)


patched_pins = compared_pins(patched)
missing = [inst for inst, _, _ in patched_pins if inst not in base.masters]
if missing:
    fail(f"{len(set(missing))} registers of the patched netlist are not in the layout, "
         f"first {sorted(set(missing))[:5]}; new registers are not handled")
simulate(patched, [net for _, _, net in patched_pins])
simulate(base, [base.pins[inst][pin] for inst, pin, _ in patched_pins if pin in base.pins[inst]])
changed = []
for inst, pin, net in patched_pins:
    base_net = base.pins[inst].get(pin)
    if base_net is None:
        fail(f"{inst}/{pin} is not connected in the layout")
    if patched.values[net] != base.values[base_net]:
        changed.append((inst, pin, net))
outputs = [port for port, direction in patched.ports.items() if direction == "output" and not skipped(port)]
missing = [port for port in outputs if port not in base.port_nets]
if missing:
    fail(f"output ports {missing[:8]} are not in the layout")
simulate(patched, outputs)
simulate(base, [base.port_nets[port] for port in outputs])
changed_ports = [port for port in outputs if patched.values[port] != base.values[base.port_nets[port]]]
if changed_ports:
    fail(f"output ports change: {changed_ports[:8]}; the patch handles register inputs only")
print(f"eco_clip_patch: {len(patched_pins)} register and macro inputs compared, {len(changed)} changed")
for inst, pin, _ in changed:
    print(f"eco_clip_patch: changed {inst}/{pin}")
if not changed:
    fail("no register input changed")
unnamed = [inst for inst, _, _ in changed if inst in pairs.values()]
if unnamed:
    fail(f"unnamed registers {unnamed} differ, so they were paired wrongly or changed")


# Every net of the layout by value; the nearest driver to the changed
# registers wins among equal ones.
simulate(base, list(base.drivers) + [base.port_nets[port] for port, direction in base.ports.items()
                                     if direction == "input" and port in base.port_nets])
targets = [base.locations[inst] for inst, _, _ in changed]
centre = (sum(x for x, _ in targets) // len(targets), sum(y for _, y in targets) // len(targets))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def net_location(netlist, net):
    driver = netlist.drivers.get(net)
    if driver is not None and driver[0] in netlist.locations:
        return netlist.locations[driver[0]]
    return centre


clock_nets = set()
for inst, master in base.masters.items():
    for pin, net in base.pins[inst].items():
        if pin in CLOCK_PINS:
            clock_nets.add(net)
by_value = {}
for net, value in base.values.items():
    if net in clock_nets or net.startswith("spare_"):
        continue
    if net not in base.drivers and base.port_of(net) is None:
        continue
    best = by_value.get(value)
    if best is None or distance(net_location(base, net), centre) < distance(net_location(base, best), centre):
        by_value[value] = net


# New logic: gates of the patched cones down to nets that the layout already has
new_gates = {}
new_nets = set()
boundary = {}
inverted = {}
stack = [net for _, _, net in changed]
while stack:
    net = stack.pop()
    if net in boundary or net in inverted or net in new_nets:
        continue
    value = patched.values[net]
    if value in by_value:
        boundary[net] = by_value[value]
        continue
    driver = patched.drivers.get(net)
    if driver is None or is_sequential(patched.masters[driver[0]]):
        fail(f"cut point {net} of the patched netlist has no match in the layout")
    if (MASK ^ value) in by_value and patched.masters[driver[0]].startswith("INV"):
        inverted[net] = by_value[MASK ^ value]
        continue
    inst, pin = driver
    master = patched.masters[inst]
    new_gates[inst] = (master, pin, net, {p: patched.pins[inst][p] for p in library[master].inputs
                                          if p in patched.pins[inst]})
    new_nets.add(net)
    stack.extend(new_gates[inst][3].values())
print(f"eco_clip_patch: {len(new_gates)} new gates, {len(boundary)} nets taken from the layout")


# Spare cells: kind by truth table, as the layout has them
spares = {}
for inst, master in base.masters.items():
    if not re.match(r"spare_[a-z]+_\d+$", inst) or is_sequential(master):
        continue
    if any(base.drivers.get(net) is not None and not base.drivers[net][0].endswith("_tie")
           for pin, net in base.pins[inst].items() if pin in library[master].inputs):
        continue
    spares.setdefault(truth_tables[master], []).append(inst)
print("eco_clip_patch: free spares " + ", ".join(
    f"{base.masters[names[0]]} {len(names)}" for names in spares.values()))


# Place of each new gate: the mean of its nets' layout drivers and loads
def gate_target(inst):
    points = []
    master, pin, out_net, inputs = new_gates[inst]
    for net in inputs.values():
        if net in boundary:
            points.append(net_location(base, boundary[net]))
    for load, load_pin in patched.loads.get(out_net, []):
        if load in base.locations and (load, load_pin, out_net) in [(i, p, n) for i, p, n in changed]:
            points.append(base.locations[load])
    if not points:
        return centre
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


def relation(net):
    if net in boundary:
        return "layout", boundary[net]
    if net in inverted:
        return "inverted", inverted[net]
    return "new", net


edits = []
net_names = {}
counter = 0


def new_name(kind):
    global counter
    while True:
        name = f"{arguments.prefix}_{kind}{counter}"
        counter += 1
        if block.findNet(name) is None and block.findInst(name) is None:
            return name


def layout_net(net):
    kind, name = relation(net)
    if kind == "layout":
        return name
    if net not in net_names:
        net_names[net] = new_name("net")
        edits.append(("net", net_names[net]))
    return net_names[net]


used = []
added = []
order = sorted(new_gates, key=lambda inst: distance(gate_target(inst), centre))
for inst in order:
    master, pin, out_net, inputs = new_gates[inst]
    target = gate_target(inst)
    table = truth_tables.get(master)
    free = spares.get(table, [])
    if free:
        spare = min(free, key=lambda name: distance(base.locations[name], target))
        free.remove(spare)
        used.append(spare)
        for input_pin, net in inputs.items():
            edits.append(("connect", spare, input_pin, layout_net(net)))
        edits.append(("connect", spare, pin, layout_net(out_net)))
    else:
        name = new_name("cell")
        added.append(name)
        edits.append(("cell", name, master, target[0], target[1]))
        for input_pin, net in inputs.items():
            edits.append(("connect", name, input_pin, layout_net(net)))
        edits.append(("connect", name, pin, layout_net(out_net)))
for net, source in inverted.items():
    name = new_name("cell")
    added.append(name)
    target = net_location(base, source)
    edits.append(("cell", name, "INVx1_ASAP7_75t_L", target[0], target[1]))
    edits.append(("connect", name, "A", source))
    edits.append(("connect", name, "Y", layout_net(net)))
for inst, pin, net in changed:
    edits.append(("connect", inst, pin, layout_net(net)))


# Dead gates: cells whose every output lost its last load, from the rewired
# pins and the used spares' ties back
rewired = {}
for edit in edits:
    if edit[0] == "connect" and edit[1] in base.pins and edit[2] in base.pins[edit[1]]:
        rewired[edit[1], edit[2]] = base.pins[edit[1]][edit[2]]
lost = {}
for (inst, pin), net in rewired.items():
    lost.setdefault(net, set()).add((inst, pin))
new_loads = set()
for edit in edits:
    if edit[0] == "connect":
        new_loads.add(edit[3])


def live_loads(net):
    return [load for load in base.loads.get(net, []) if load not in lost.get(net, set())
            and load[0] not in removed]


removed = set()
candidates = list(lost)
while candidates:
    net = candidates.pop()
    if net in new_loads or live_loads(net) or base.port_of(net) is not None:
        continue
    driver = base.drivers.get(net)
    if driver is None or driver[0] in removed:
        continue
    inst = driver[0]
    master = base.masters[inst]
    if is_sequential(master) or inst in used or (re.match(r"spare_", inst) and not inst.endswith("_tie")):
        continue
    outputs = [n for p, n in base.pins[inst].items() if p in output_pins(master)]
    if any(n in new_loads or live_loads(n) for n in outputs):
        continue
    removed.add(inst)
    for pin, input_net in base.pins[inst].items():
        if pin not in output_pins(master):
            lost.setdefault(input_net, set()).add((inst, pin))
            candidates.append(input_net)
for inst in sorted(removed):
    edits.append(("remove", inst))
dead_nets = set()
for inst in removed:
    for net in base.pins[inst].values():
        if not live_loads(net) and net not in new_loads and base.port_of(net) is None:
            dead_nets.add(net)
for net in sorted(dead_nets):
    edits.append(("destroy", net))


# Check of the patched layout netlist by simulation: every changed input must
# now follow the patched netlist. Sign-off's equivalence check is the proof.
edited = Netlist()
edited.ports = base.ports
edited.port_nets = base.port_nets
edited_pins = {inst: dict(pins) for inst, pins in base.pins.items()}
edited_masters = dict(base.masters)
for edit in edits:
    if edit[0] == "cell":
        edited_masters[edit[1]] = edit[2]
        edited_pins[edit[1]] = {}
    elif edit[0] == "connect":
        edited_pins[edit[1]][edit[2]] = edit[3]
    elif edit[0] == "remove":
        del edited_masters[edit[1]]
        del edited_pins[edit[1]]
for inst, master in edited_masters.items():
    edited.add(inst, master, edited_pins[inst])
cut_values.clear()
generator.seed(arguments.seed + 1)
patched.values = {}
simulate(patched, [net for _, _, net in changed])
simulate(edited, [edited_pins[inst][pin] for inst, pin, _ in changed])
mismatches = [f"{inst}/{pin}" for inst, pin, net in changed
              if patched.values[net] != edited.values[edited_pins[inst][pin]]]
if mismatches:
    fail(f"patched layout differs from the patched netlist at {mismatches[:8]}")


with open(arguments.out, "w") as channel:
    channel.write(f"# eco_clip_patch.py from {arguments.synth}\n")
    for edit in edits:
        kind, name = edit[0], base.names.get(edit[1], edit[1])
        if kind == "connect":
            edit = (kind, name, edit[2], base.names.get(edit[3], edit[3]))
        else:
            edit = (kind, name) + tuple(edit[2:])
        channel.write(" ".join(str(field) for field in edit) + "\n")
print(f"eco_clip_patch: {len(used)} spares used, {len(added)} cells added, {len(removed)} cells removed, "
      f"{len(net_names)} nets added, {len(dead_nets)} nets removed")
print(f"eco_clip_patch: simulation of {WIDTH} patterns matches at all {len(changed)} changed inputs")
