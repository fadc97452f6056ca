"""Netlist patch of the clip ECO: the changed registers' new logic, mapped onto spares.

Run under OpenROAD's Python:
    openroad -python -exit flow/eco_clip_patch.py --db BASE.odb --synth 1_synth.v --out eco_patch.txt
"""

import argparse
import gzip
import glob
import itertools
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


# Rewiring
# Where the old driver of a changed input computes the new function once one
# of its own inputs takes a net of the patched netlist, only that pin moves.
# The driver then stays where it is, with its other inputs, so the paths
# through them keep their wires. The net is looked for first among the
# inputs of the patched driver, so that its buffering is the patched one.
def forced(inst, master, pin, pin_value):
    inputs = library[master].inputs
    operands = [pin_value if name == pin else base.values.get(base.pins[inst].get(name), 0) for name in inputs]
    return functions[master, output_pin_of[inst]](operands, MASK) & MASK


output_pin_of = {}
rewires = {}
for inst, pin, net in changed:
    base_net = base.pins[inst][pin]
    driver = base.drivers.get(base_net)
    if driver is None:
        continue
    gate, out_pin = driver
    master = base.masters[gate]
    if is_sequential(master) or (master, out_pin) not in functions or len(output_pins(master)) != 1:
        continue
    loads = base.loads.get(base_net, [])
    if any((load, load_pin) not in {(i, p) for i, p, _ in changed} for load, load_pin in loads) \
            or base.port_of(base_net) is not None:
        continue
    if any(patched.values[n] != patched.values[net] for i, p, n in changed if base.pins[i][p] == base_net):
        continue
    output_pin_of[gate] = out_pin
    target = patched.values[net]
    patched_driver = patched.drivers.get(net)
    near = []
    if patched_driver is not None:
        near = [n for p, n in patched.pins[patched_driver[0]].items() if p != patched_driver[1]]
    # The inputs of the patched driver are tried on every pin before any
    # other net, and a net from elsewhere must match on a care set of at
    # least a sixteenth of the patterns, since a sparse one matches by chance.
    options = []
    for gate_pin in library[master].inputs:
        low = forced(gate, master, gate_pin, 0)
        high = forced(gate, master, gate_pin, MASK)
        care = low ^ high
        if (low ^ target) & (MASK ^ care):
            continue
        options.append((gate_pin, care, care & (MASK ^ (high ^ target))))
    choice = None
    for pool in (near, [n for n in patched.values if n not in near]):
        for gate_pin, care, wanted in options:
            if pool is not near and bin(care).count("1") < WIDTH // 16:
                continue
            matches = [n for n in pool if patched.values[n] & care == wanted]
            if matches:
                choice = (gate_pin, matches[0])
                break
        if choice is not None:
            break
    if choice is not None:
        gate_pin, net_choice = choice
        rewires[gate, gate_pin] = net_choice
    else:
        output_pin_of.pop(gate)
rewired_gates = {gate for gate, _ in rewires}
kept_changed = [(inst, pin, net) for inst, pin, net in changed
                if base.drivers.get(base.pins[inst][pin], (None,))[0] in rewired_gates]
print(f"eco_clip_patch: {len(rewires)} gates keep their place and move one input, "
      f"serving {len(kept_changed)} changed inputs")


# New logic: gates of the patched cones down to nets that the layout already has
new_gates = {}
new_nets = set()
boundary = {}
inverted = {}
stack = [net for inst, pin, net in changed if (inst, pin, net) not in kept_changed] + list(rewires.values())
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


# Kinds: a cell's function up to the order of its inputs
def permuted_table(table, count, order):
    """Table of g(y) = f(x) with x[order[i]] = y[i]."""
    result = 0
    for row in range(1 << count):
        original = 0
        for position, source in enumerate(order):
            if row >> position & 1:
                original |= 1 << source
        if table >> original & 1:
            result |= 1 << row
    return result


kinds = {}


def kind_of(master):
    if master not in kinds:
        if master not in truth_tables:
            kinds[master] = None
        else:
            inputs, _, table = truth_tables[master]
            count = len(inputs)
            kinds[master] = (count, min(permuted_table(table, count, order)
                                        for order in itertools.permutations(range(count))))
    return kinds[master]


def is_tie(inst):
    return base.masters.get(inst, "").startswith(("TIELO", "TIEHI"))


SPARE = re.compile(r"spare_(g\d+_[a-z0-9]+|[a-z]+_\d+)$")


# Free cells: unused spare gates, whose every input a tie drives, and the
# gates that the change leaves without a load. Dead gates stay in place in a
# metal-only change, so they serve as spares too, and they already stand at
# their own old targets.
def tied(inst):
    master = base.masters[inst]
    return all(base.drivers.get(base.pins[inst].get(pin)) is not None
               and is_tie(base.drivers[base.pins[inst][pin]][0])
               for pin in library[master].inputs)


def dead_cells(lost, new_loads, keep):
    """Cells whose every output lost its last load, given the lost loads."""
    lost = {net: set(loads) for net, loads in lost.items()}
    dead = set()

    def live_loads(net):
        return [load for load in base.loads.get(net, []) if load not in lost.get(net, set())
                and load[0] not in dead]

    candidates = list(lost)
    while candidates:
        net = candidates.pop()
        if net in new_loads or live_loads(net) or base.port_of(net) is not None:
            continue
        driver = base.drivers.get(net)
        if driver is None or driver[0] in dead:
            continue
        inst = driver[0]
        master = base.masters[inst]
        if is_sequential(master) or inst in keep or SPARE.match(inst) or is_tie(inst):
            continue
        outputs = [n for p, n in base.pins[inst].items() if p in output_pins(master)]
        if any(n in new_loads or live_loads(n) for n in outputs):
            continue
        dead.add(inst)
        for pin, input_net in base.pins[inst].items():
            if pin not in output_pins(master):
                lost.setdefault(input_net, set()).add((inst, pin))
                candidates.append(input_net)
    return dead


changed_lost = {}
for inst, pin, net in changed:
    if (inst, pin, net) not in kept_changed:
        changed_lost.setdefault(base.pins[inst][pin], set()).add((inst, pin))
for gate, gate_pin in rewires:
    changed_lost.setdefault(base.pins[gate][gate_pin], set()).add((gate, gate_pin))
boundary_nets = set(boundary.values()) | set(inverted.values())
freed = dead_cells(changed_lost, boundary_nets, rewired_gates)
free = {}
for inst, master in base.masters.items():
    if is_sequential(master) or kind_of(master) is None or is_tie(inst):
        continue
    if (SPARE.match(inst) and tied(inst)) or inst in freed:
        free.setdefault(kind_of(master), []).append(inst)
print(f"eco_clip_patch: {len(freed)} gates left without a load by the change, free for reuse")
print("eco_clip_patch: free cells by kind " + ", ".join(
    f"{base.masters[names[0]]} {len(names)}" for names in sorted(free.values(), key=lambda n: -len(n))))


# Inverted nets take an inverter like any other new gate.
for net, source in inverted.items():
    name = f"inverter_for_{net}"
    boundary[f"layout:{source}"] = source
    new_gates[name] = ("INVx1_ASAP7_75t_L", "Y", net, {"A": f"layout:{source}"})
    new_nets.add(net)
inverted = {}


# Decomposition onto the kinds that the free cells hold
# A gate of a kind with no free cell becomes a tree of at most three gates of
# one and two inputs that have free cells, found by cost from the inputs up.
def table_apply(table, count, operands, full):
    result = 0
    for minterm in range(1 << count):
        if not table >> minterm & 1:
            continue
        term = full
        for index, operand in enumerate(operands):
            term &= operand if minterm >> index & 1 else full ^ operand
        result |= term
    return result


def decompose(master):
    inputs, _, target = truth_tables[master]
    count = len(inputs)
    full = (1 << (1 << count)) - 1
    parts = []
    for name, names in free.items():
        if names and name[0] <= 2:
            sample = base.masters[names[0]]
            parts.append((sample, len(truth_tables[sample][0]), truth_tables[sample][2]))
    variables = []
    for index in range(count):
        table = 0
        for row in range(1 << count):
            if row >> index & 1:
                table |= 1 << row
        variables.append(table)
    known = {table: ("input", index) for index, table in enumerate(variables)}
    by_cost = {0: list(known)}
    for cost in range(1, 4):
        by_cost[cost] = []
        for sample, width, table in parts:
            if width == 1:
                splits = [(cost - 1,)]
            else:
                splits = [(first, cost - 1 - first) for first in range(cost)]
            for split in splits:
                for operands in itertools.product(*[by_cost[part] for part in split]):
                    result = table_apply(table, width, operands, full)
                    # A buffer's function is one of its inputs, so its match
                    # is taken even though the table is known.
                    if result == target:
                        return known, ("gate", sample, operands), inputs
                    if result in known:
                        continue
                    known[result] = ("gate", sample, operands)
                    by_cost[cost].append(result)
    return None


def expand(gate, recipe):
    """New gates of a decomposition, the last one driving the gate's net."""
    master, pin, out_net, connections = new_gates.pop(gate)
    known, root, inputs = recipe
    made = {}

    def build(entry, net):
        if entry[0] == "input":
            return connections[inputs[entry[1]]]
        _, sample, operands = entry
        if net is None:
            net = f"{out_net}.part{len(made)}"
            new_nets.add(net)
        sample_inputs, sample_pin, _ = truth_tables[sample]
        name = f"{gate}.part{len(made)}"
        made[name] = None
        pins = {sample_inputs[index]: build(known[operand], None) for index, operand in enumerate(operands)}
        new_gates[name] = (sample, sample_pin, net, pins)
        targets[name] = targets[gate]
        return net

    build(root, out_net)
    return list(made)


def gate_target(inst):
    points = []
    master, pin, out_net, inputs = new_gates[inst]
    for net in inputs.values():
        if net in boundary:
            points.append(net_location(base, boundary[net]))
    for load, load_pin in patched.loads.get(out_net, []):
        if load in base.locations and (load, load_pin, out_net) in changed_set:
            points.append(base.locations[load])
    for (gate, gate_pin), net in rewires.items():
        if net == out_net:
            points.append(base.locations[gate])
    if not points:
        return centre
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


changed_set = set(changed)
targets = {inst: gate_target(inst) for inst in new_gates}


def plan():
    """Decompositions for the kinds that run short; the gates decomposed, or None."""
    needed = {}
    for inst, (master, _, _, _) in new_gates.items():
        needed[kind_of(master)] = needed.get(kind_of(master), 0) + 1
    decomposed = 0
    for inst in sorted(new_gates, key=lambda name: distance(targets[name], centre)):
        master = new_gates[inst][0]
        kind = kind_of(master)
        if kind is not None and len(free.get(kind, [])) >= needed[kind]:
            continue
        recipe = decompose(master) if kind is not None else None
        if recipe is None:
            print(f"eco_clip_patch: {inst} ({master}) has no free cell of its kind and no decomposition")
            return None
        needed[kind] -= 1
        for part in expand(inst, recipe):
            part_kind = kind_of(new_gates[part][0])
            needed[part_kind] = needed.get(part_kind, 0) + 1
        decomposed += 1
    short = {kind: count - len(free.get(kind, [])) for kind, count in needed.items()
             if count > len(free.get(kind, []))}
    if short:
        print("eco_clip_patch: free cells run short: " + ", ".join(
            f"{count} of kind {kind}" for kind, count in short.items()))
        return None
    return decomposed


# The clip field and the gates that the change frees come first, so that the
# groups stay free for a change that nobody planned. The groups serve only
# where those cannot.
GROUP = re.compile(r"spare_g\d+_")
pools = [("the clip field and the freed gates",
          {kind: [cell for cell in names if not GROUP.match(cell)] for kind, names in free.items()}),
         ("every free cell", free)]
saved = (dict(new_gates), dict(targets), set(new_nets))
for pool_name, pool in pools:
    free = {kind: list(names) for kind, names in pool.items() if names}
    new_gates, targets, new_nets = dict(saved[0]), dict(saved[1]), set(saved[2])
    decomposed = plan()
    if decomposed is not None:
        break
else:
    fail("the free cells cannot build the change")
print(f"eco_clip_patch: {len(new_gates)} gates to map onto {pool_name}, {decomposed} of them decomposed")


def relation(net):
    if net in boundary:
        return "layout", boundary[net]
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


def connect(inst, pin, net):
    name = layout_net(net)
    if base.pins.get(inst, {}).get(pin) != name:
        edits.append(("connect", inst, pin, name))


# Mapping onto free cells
# Each gate takes the free cell of its kind that keeps the most of its
# connections, then the nearest, with the pin order that its function allows.
def assignments(gate, cell):
    master, pin, out_net, inputs = new_gates[gate]
    gate_inputs, _, gate_table = truth_tables[master]
    cell_master = base.masters[cell]
    cell_inputs, cell_pin, cell_table = truth_tables[cell_master]
    count = len(cell_inputs)
    for order in itertools.permutations(range(count)):
        if permuted_table(cell_table, count, order) != gate_table:
            continue
        pins = {cell_inputs[order[index]]: inputs[gate_inputs[index]] for index in range(count)}
        yield cell_pin, pins


def kept(cell, cell_pin, pins, out_net):
    count = sum(1 for pin, net in pins.items() if relation(net)[0] == "layout"
                and base.pins[cell].get(pin) == relation(net)[1])
    if relation(out_net)[0] == "layout" and base.pins[cell].get(cell_pin) == relation(out_net)[1]:
        count += 1
    return count


used = []
reused = []
for gate in sorted(new_gates, key=lambda name: distance(targets[name], centre)):
    master, pin, out_net, inputs = new_gates[gate]
    best = None
    for cell in free.get(kind_of(master), []):
        for cell_pin, pins in assignments(gate, cell):
            score = (-kept(cell, cell_pin, pins, out_net), distance(base.locations[cell], targets[gate]))
            if best is None or score < best[0]:
                best = (score, cell, cell_pin, pins)
    if best is None:
        fail(f"no free cell for {gate} ({master})")
    _, cell, cell_pin, pins = best
    free[kind_of(master)].remove(cell)
    used.append(cell)
    if cell in freed:
        reused.append(cell)
        # A reused gate keeps its old output net when the new net has no
        # layout name yet, so the wire to its loads can stay.
        old_net = base.pins[cell].get(cell_pin)
        if relation(out_net)[0] == "new" and out_net not in net_names and old_net is not None \
                and old_net not in net_names.values() and old_net not in boundary.values():
            net_names[out_net] = old_net
    for input_pin, net in pins.items():
        connect(cell, input_pin, net)
    connect(cell, cell_pin, out_net)
for (gate, gate_pin), net in rewires.items():
    connect(gate, gate_pin, net)
for inst, pin, net in changed:
    if (inst, pin, net) not in kept_changed:
        connect(inst, pin, net)


# The patched layout netlist
edited = Netlist()
edited.ports = base.ports
edited.port_nets = base.port_nets
edited_pins = {inst: dict(pins) for inst, pins in base.pins.items()}
for edit in edits:
    if edit[0] == "connect":
        edited_pins[edit[1]][edit[2]] = edit[3]
for inst, master in base.masters.items():
    edited.add(inst, master, edited_pins[inst])

# No input may be left open, and every net that lost its driver must be
# unloaded now.
for inst, pins in base.pins.items():
    for pin in pins:
        if pin not in edited_pins[inst]:
            fail(f"{inst}/{pin} left open")
for net, loads in edited.loads.items():
    if net not in edited.drivers and edited.port_of(net) is None and base.drivers.get(net) is not None:
        fail(f"net {net} has {len(loads)} loads and lost its driver")

# Gates left dead by the change: every output without a load in the patched
# layout. They stay in place with their inputs on their old nets.
dead = []
for inst, master in base.masters.items():
    if is_sequential(master) or SPARE.match(inst) or is_tie(inst) or master.startswith(("FILLER", "TAPCELL")):
        continue
    outputs = [edited_pins[inst][pin] for pin in edited_pins[inst] if pin in output_pins(master)]
    if outputs and all(not edited.loads.get(net) and edited.port_of(net) is None for net in outputs) \
            and any(base.loads.get(base.pins[inst][pin]) for pin in base.pins[inst] if pin in output_pins(master)):
        dead.append(inst)


# Check of the patched layout netlist by simulation: every changed input must
# now follow the patched netlist. Sign-off's equivalence check is the proof.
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
    for inst in sorted(dead):
        channel.write(f"# dead {base.names.get(inst, inst)} {base.masters[inst]}\n")
by_master = {}
for cell in used:
    by_master[base.masters[cell]] = by_master.get(base.masters[cell], 0) + 1
spares_used = [cell for cell in used if cell not in freed]
print("eco_clip_patch: cells used " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
print(f"eco_clip_patch: {len(spares_used)} spares used ({sum(1 for c in spares_used if re.match(r'spare_g', c))} "
      f"from the groups), {len(reused)} dead gates reused, 0 cells added, 0 cells removed, "
      f"{len(net_names)} nets named, {sum(1 for e in edits if e[0] == 'net')} nets added, "
      f"{sum(1 for e in edits if e[0] == 'connect')} connections")
print(f"eco_clip_patch: {len(dead)} gates left dead in place")
print(f"eco_clip_patch: simulation of {WIDTH} patterns matches at all {len(changed)} changed inputs")
