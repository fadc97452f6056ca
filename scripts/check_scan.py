#!/usr/bin/env python3
"""Shift simulation through the scan chains of a flat netlist.

    scripts/check_scan.py --netlist build/ric/6_final.v --chains build/ric/6_1_cts.chains
"""

import argparse
import random
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
SPARE = re.compile(r"^spare_")
BALANCE = 0.10


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def parse(path):
    """Cells as {instance: (master, {pin: net})} and ports as {name: direction}."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    cells = {}
    ports = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        declaration = re.match(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            direction, high, low, port = declaration.groups()
            port = name(port)
            if high is None:
                ports[port] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{port}[{bit}]"] = direction
            continue
        assignment = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assignment:
            target, source = assignment.groups()
            cells[f"assign {name(target)}"] = ("BUF_assign", {"A": name(source), "Y": name(target)})
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise SystemExit(f"check_scan: cannot read statement '{statement[:80]}'")
        master, inst, body = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
            if net.strip():
                pins[pin] = name(net)
        cells[name(inst)] = (master, pins)
    return cells, ports


class Netlist:
    def __init__(self, cells, ports):
        self.cells = cells
        self.ports = ports
        self.driver = {}
        self.loads = defaultdict(list)
        for inst, (master, pins) in cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)

    @staticmethod
    def is_output(master, pin):
        return pin in ("Y", "QN", "Q", "GCLK", "H", "L") or (master.startswith("fakeram") and pin.startswith("rd_out"))

    def source(self, net, through_gates=False):
        """Follow a net back through buffers and inverters: (kind, name, inversions)."""
        inversions = 0
        for _ in range(256):
            if net not in self.driver:
                return ("undriven", net, inversions)
            inst, pin = self.driver[net]
            if inst == "port":
                return ("port", pin, inversions)
            master, pins = self.cells[inst]
            if SCAN_FLOP.match(master) and pin == "QN":
                return ("flop", inst, inversions)
            if BUFFER.match(master) and "A" in pins:
                net = pins["A"]
            elif INVERTER.match(master) and "A" in pins:
                inversions += 1
                net = pins["A"]
            elif through_gates and CLOCK_GATE.match(master) and "CLK" in pins:
                net = pins["CLK"]
            else:
                return ("cell", f"{inst} ({master})", inversions)
        return ("loop", net, inversions)


def read_chains(path):
    chains = defaultdict(list)
    clocks = {}
    for line in open(path):
        if not line.strip():
            continue
        chain, clock, inst = line.rstrip("\n").split("\t")
        chains[int(chain)].append(inst)
        clocks.setdefault(int(chain), set()).add(clock)
    return chains, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain, clock and instance per line, scan_in first")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    netlist = Netlist(*parse(arguments.netlist))
    recorded, recorded_clocks = read_chains(arguments.chains)
    failures = []

    # Chains traced back from each scan_out to its scan_in
    traced = {}
    feeds = {}
    outputs = sorted((p for p in netlist.ports if re.match(r"^scan_out\[\d+\]$", p)),
                     key=lambda p: int(p[9:-1]))
    for port in outputs:
        chain = int(port[9:-1])
        order = []
        kind, source, inversions = netlist.source(port)
        feeds[("out", chain)] = (kind, source, inversions)
        seen = set()
        while kind == "flop" and source not in seen:
            seen.add(source)
            order.append(source)
            master, pins = netlist.cells[source]
            kind, previous, inversions = netlist.source(pins.get("SI", ""))
            feeds[source] = (kind, previous, inversions)
            source = previous
        order.reverse()
        traced[chain] = order
        if kind != "port" or source != f"scan_in[{chain}]":
            failures.append(f"chain {chain}: {len(order)} flops traced back from {port}, then reached {kind} {source}")

    # Order, domain and ends against the recorded chains
    for chain in sorted(set(recorded) | set(traced)):
        order = traced.get(chain, [])
        expected = recorded.get(chain, [])
        if order != expected:
            mismatch = next((i for i, (a, b) in enumerate(zip(order, expected)) if a != b), min(len(order), len(expected)))
            failures.append(f"chain {chain}: order differs from the record at position {mismatch} "
                            f"({len(order)} traced, {len(expected)} recorded)")
        clocks = recorded_clocks.get(chain, set())
        if len(clocks) != 1:
            failures.append(f"chain {chain}: recorded on clocks {sorted(clocks)}")
        for inst in order:
            master, pins = netlist.cells[inst]
            kind, root, _ = netlist.source(pins.get("CLK", ""), through_gates=True)
            if kind != "port" or root not in clocks:
                failures.append(f"chain {chain}: {inst} is clocked from {kind} {root}, not {'/'.join(sorted(clocks))}")
            kind, enable, inversions = netlist.source(pins.get("SE", ""))
            if kind != "port" or enable != "scan_en" or inversions % 2:
                failures.append(f"chain {chain}: SE of {inst} comes from {kind} {enable}, not scan_en")
        if order and "first_stage" in order[-1]:
            failures.append(f"chain {chain}: ends on the synchronizer first stage {order[-1]}")
        for position, inst in enumerate(order):
            if "first_stage" not in inst or position + 1 >= len(order):
                continue
            following = order[position + 1]
            kind, source, _ = netlist.source(netlist.cells[following][1].get("D", ""))
            if source != inst:
                failures.append(f"chain {chain}: first stage {inst} is followed by {following}, not by its second stage")

    # Every scan flop on one chain, spares too
    chained = defaultdict(int)
    for order in traced.values():
        for inst in order:
            chained[inst] += 1
    flops = [inst for inst, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)]
    spares = [inst for inst in flops if SPARE.match(inst)]
    for inst in flops:
        if inst not in chained:
            failures.append(f"{inst} is on no chain")
        elif chained[inst] > 1:
            failures.append(f"{inst} is on {chained[inst]} chains")

    # Lengths within each clock
    by_clock = defaultdict(list)
    for chain, order in traced.items():
        for clock in recorded_clocks.get(chain, ()):
            by_clock[clock].append(len(order))
    for clock, lengths in by_clock.items():
        if len(lengths) > 1 and max(lengths) > (1 + BALANCE) * min(lengths):
            failures.append(f"{clock} chains range from {min(lengths)} to {max(lengths)} flops")

    # Shift simulation
    # Every flop takes its SI on each clock. A random stream goes into each
    # scan_in and must leave scan_out after exactly the recorded length, as
    # sent or inverted throughout.
    generator = random.Random(arguments.seed)
    state = {inst: generator.randint(0, 1) for inst in chained}
    longest = max((len(order) for order in recorded.values()), default=0)
    cycles = longest + 64
    streams = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in traced}
    seen_out = {chain: [] for chain in traced}

    def value(kind, source, inversions, cycle):
        if kind == "flop":
            bit = 1 - state[source]
        elif kind == "port" and source.startswith("scan_in["):
            chain = int(source[8:-1])
            bit = streams[chain][cycle] if chain in streams else 0
        else:
            bit = 0
        return bit ^ (inversions & 1)

    for cycle in range(cycles):
        for chain in traced:
            seen_out[chain].append(value(*feeds[("out", chain)], cycle))
        state = {inst: value(*feeds[inst], cycle) for inst in state}

    for chain, order in sorted(traced.items()):
        length = len(recorded.get(chain, []))
        sent = streams[chain][:cycles - length]
        received = seen_out[chain][length:]
        if received == sent:
            polarity = "as sent"
        elif received == [1 - bit for bit in sent]:
            polarity = "inverted"
        else:
            failures.append(f"chain {chain}: the stream does not leave scan_out[{chain}] after {length} clocks")
            continue
        clock = "/".join(sorted(recorded_clocks.get(chain, ())))
        print(f"chain {chain}: {clock}, {length} flops, the stream leaves after {length} clocks {polarity}")

    spares_chained = sum(1 for inst in spares if inst in chained)
    print(f"flops: {len(flops)} scan flops, {sum(chained.values())} on chains, "
          f"{len(spares)} spares, {spares_chained} of them on chains")
    if failures:
        for failure in failures[:50]:
            print(f"FAIL {failure}")
        if len(failures) > 50:
            print(f"FAIL and {len(failures) - 50} more")
        print("check_scan: FAIL")
        return 1
    print("check_scan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
