"""ECO layout against its base layout: cells added and moved, macros, pins and the clock tree.

Run under OpenROAD's Python:
    openroad -python -exit scripts/check_eco.py --base build/ric/6_final.odb --eco build/ric_eco/6_final.odb
"""

import argparse
import os
import sys

import odb

# The specification's limit on cells added or moved by the functional ECO
CELL_LIMIT = 400


def is_fill(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith("FILLER")


class Layout:
    def __init__(self, path, clocks):
        if not os.path.isfile(path):
            raise RuntimeError(f"no database {path}")
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise RuntimeError(f"{path} holds no block")
        self.block = chip.getBlock()
        self.cells = {}
        self.fill = {}
        self.macros = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            entry = (master.getName(), tuple(inst.getLocation()), inst.getOrient(), inst.getPlacementStatus())
            if master.isBlock():
                self.macros[inst.getName()] = entry
            elif is_fill(master):
                self.fill[inst.getName()] = entry
            else:
                self.cells[inst.getName()] = entry
        self.pins = {}
        for bterm in self.block.getBTerms():
            shapes = []
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                   bpin.getPlacementStatus()))
            net = bterm.getNet()
            self.pins[bterm.getName()] = (bterm.getIoType(), net.getName() if net else None, tuple(sorted(shapes)))
        self.trace_clocks(clocks)

    # Clock tree: from each clock port through buffers, inverters and clock
    # gates down to the clock pins of registers and macros
    def trace_clocks(self, clocks):
        self.tree_cells = {}
        self.tree_nets = {}
        self.sinks = {}
        for clock in clocks:
            bterm = self.block.findBTerm(clock)
            if bterm is None or bterm.getNet() is None:
                raise RuntimeError(f"no clock port {clock}")
            nets = [bterm.getNet()]
            while nets:
                net = nets.pop()
                if net.getName() in self.tree_nets:
                    continue
                sinks = []
                children = []
                driver = None
                for iterm in net.getITerms():
                    inst = iterm.getInst()
                    master = inst.getMaster()
                    pin = iterm.getMTerm().getName()
                    name = f"{inst.getName()}/{pin}"
                    if iterm.isOutputSignal():
                        driver = name
                        continue
                    if master.isBlock() or (master.findMTerm("CLK") is not None
                                            and not master.getName().startswith("ICG")):
                        sinks.append(name)
                        self.sinks[name] = net.getName()
                        continue
                    self.tree_cells[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
                    children.append(name)
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            nets.append(output.getNet())
                if driver is None:
                    driver = f"port {clock}" if net == bterm.getNet() else "none"
                self.tree_nets[net.getName()] = (driver, frozenset(sinks), frozenset(children))

    def wire_keys(self):
        keys = {}
        for net in self.block.getNets():
            wire = net.getWire()
            keys[net.getName()] = None if wire is None else (wire.length(), wire.count())
        return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--clock", action="append", help="clock port (default clk and hclk)")
    parser.add_argument("--limit", type=int, default=CELL_LIMIT)
    arguments = parser.parse_args()
    clocks = arguments.clock or ["clk", "hclk"]

    failures = []

    def fail(message):
        failures.append(message)
        print("FAIL " + message)

    base = Layout(arguments.base, clocks)
    eco = Layout(arguments.eco, clocks)

    # Cells
    added = sorted(set(eco.cells) - set(base.cells))
    removed = sorted(set(base.cells) - set(eco.cells))
    kept = set(base.cells) & set(eco.cells)
    moved = sorted(name for name in kept if base.cells[name][1:3] != eco.cells[name][1:3])
    resized = sorted(name for name in kept if base.cells[name][0] != eco.cells[name][0])
    fill_added = len(set(eco.fill) - set(base.fill))
    fill_removed = len(set(base.fill) - set(eco.fill))
    fill_moved = sum(1 for name in set(base.fill) & set(eco.fill) if base.fill[name] != eco.fill[name])
    print(f"cells: {len(added)} added, {len(moved)} moved, {len(removed)} removed, {len(resized)} resized")
    for label, names in (("added", added), ("moved", moved), ("removed", removed), ("resized", resized)):
        for name in names[:20]:
            print(f"  {label} {name} {eco.cells.get(name, base.cells.get(name))[0]}")
        if len(names) > 20:
            print(f"  ... {len(names) - 20} more {label}")
    print(f"fill: {fill_added} added, {fill_removed} removed, {fill_moved} moved (not counted)")
    if len(added) + len(moved) > arguments.limit:
        fail(f"{len(added)} cells added and {len(moved)} moved, {len(added) + len(moved)} against the limit of "
             f"{arguments.limit}")

    # Macros
    for name in sorted(set(base.macros) | set(eco.macros)):
        before, after = base.macros.get(name), eco.macros.get(name)
        if before is None:
            fail(f"macro {name} added")
        elif after is None:
            fail(f"macro {name} removed")
        elif before[0] != after[0]:
            fail(f"macro {name} changed from {before[0]} to {after[0]}")
        elif before[1:] != after[1:]:
            fail(f"macro {name} moved from {before[1]} {before[2]} to {after[1]} {after[2]}")
    print(f"macros: {len(base.macros)} in the base, {len(eco.macros)} in the ECO")

    # Pins
    for name in sorted(set(base.pins) | set(eco.pins)):
        before, after = base.pins.get(name), eco.pins.get(name)
        if before is None:
            fail(f"pin {name} added")
        elif after is None:
            fail(f"pin {name} removed")
        elif before[:2] != after[:2]:
            fail(f"pin {name} changed from {before[0]} on net {before[1]} to {after[0]} on net {after[1]}")
        elif before[2] != after[2]:
            fail(f"pin {name} moved or reshaped")
    print(f"pins: {len(base.pins)} in the base, {len(eco.pins)} in the ECO")

    # Clock tree
    for name in sorted(set(base.tree_cells) | set(eco.tree_cells)):
        before, after = base.tree_cells.get(name), eco.tree_cells.get(name)
        if before is None:
            fail(f"clock cell {name} ({after[0]}) added")
        elif after is None:
            fail(f"clock cell {name} ({before[0]}) removed")
        elif before[0] != after[0]:
            fail(f"clock cell {name} resized from {before[0]} to {after[0]}")
        elif before[1:] != after[1:]:
            fail(f"clock cell {name} moved from {before[1]} to {after[1]}")
    for net in sorted(set(base.tree_nets) | set(eco.tree_nets)):
        before, after = base.tree_nets.get(net), eco.tree_nets.get(net)
        if before is None:
            fail(f"clock net {net} added")
        elif after is None:
            fail(f"clock net {net} removed")
        elif before[0] != after[0]:
            fail(f"clock net {net} driven by {after[0]}, was {before[0]}")
        elif before[2] != after[2]:
            fail(f"clock net {net} drives clock cells {sorted(after[2])}, was {sorted(before[2])}")
    joined = 0
    for sink, net in sorted(base.sinks.items()):
        if sink not in eco.sinks:
            fail(f"clock sink {sink} left net {net}")
        elif eco.sinks[sink] != net:
            fail(f"clock sink {sink} moved from net {net} to {eco.sinks[sink]}")
    for sink, net in sorted(eco.sinks.items()):
        if sink in base.sinks:
            continue
        inst = sink.split("/")[0]
        base_sinks = base.tree_nets.get(net, (None, frozenset(), frozenset()))[1]
        leaf = any(s.endswith("/CLK") for s in base_sinks)
        if inst in base.cells:
            fail(f"clock sink {sink} of an existing cell joined net {net}")
        elif not sink.endswith("/CLK") or not leaf:
            fail(f"new clock sink {sink} on net {net}, which is no existing leaf")
        else:
            joined += 1
    if not base.sinks:
        fail("no clock sinks found in the base")
    print(f"clock tree: {len(eco.tree_cells)} cells, {len(eco.tree_nets)} nets, {len(eco.sinks)} sinks, "
          f"{joined} new flops on existing leaves")

    # Rerouted nets, by length and size of their wires
    before, after = base.wire_keys(), eco.wire_keys()
    rerouted = sorted(net for net in set(before) & set(after) if before[net] != after[net])
    clock_rerouted = [net for net in rerouted if net in base.tree_nets]
    print(f"nets: {len(set(after) - set(before))} added, {len(set(before) - set(after))} removed, "
          f"{len(rerouted)} rerouted, {len(clock_rerouted)} of them clock nets")
    for net in clock_rerouted[:20]:
        print(f"  clock net rerouted {net}")

    if failures:
        print(f"check_eco: FAIL ({len(failures)})")
        sys.exit(1)
    print("check_eco: PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"check_eco: FAIL ({error})")
        sys.exit(1)
