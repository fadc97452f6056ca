#!/usr/bin/env python3
"""Writes the spare check's cases good_spares.def and bad_spares.def (default into this folder)."""

import os
import sys

SITE_X = 0.054
ROW_Y = 0.27
PITCH_X = 1.512

KINDS = [
    ("nand2", "NAND2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    ("nor2", "NOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    ("and2", "AND2x2_ASAP7_75t_L", ["A", "B"], "Y"),
    ("or2", "OR2x2_ASAP7_75t_L", ["A", "B"], "Y"),
    ("inv0", "INVx1_ASAP7_75t_L", ["A"], "Y"),
    ("inv1", "INVx1_ASAP7_75t_L", ["A"], "Y"),
    ("ao22", "AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], "Y"),
    ("xor2", "XOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    ("buf", "BUFx2_ASAP7_75t_L", ["A"], "Y"),
    ("flop", "SDFHx1_ASAP7_75t_L", ["D"], "QN"),
]
GATE_PINS = {master: (inputs, output) for _, master, inputs, output in KINDS}


def dbu(value):
    return int(round(value * 1000))


class Layout:
    def __init__(self, name, width, height):
        self.name = name
        self.width = width
        self.height = height
        self.components = []
        self.nets = {}
        self.pins = [("clk", "INPUT"), ("scan_en", "INPUT"), ("scan_in", "INPUT"), ("scan_out", "OUTPUT"),
                     ("in_a", "INPUT")]
        self.chain = "scan_in"

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append((inst, pin))

    def place(self, name, master, x, y, orientation=None):
        x = round(x / SITE_X) * SITE_X
        y = round(y / ROW_Y) * ROW_Y
        if orientation is None:
            orientation = "N" if int(round(y / ROW_Y)) % 2 == 0 else "FS"
        self.components.append((name, master, x, y, orientation))

    # A scan flop on the clock and the chain
    def flop(self, name, master, x, y, data):
        self.place(name, master, x, y)
        self.connect("clk", name, "CLK")
        self.connect("scan_en", name, "SE")
        self.connect(self.chain, name, "SI")
        self.chain = f"{name}_qn"
        self.connect(self.chain, name, "QN")
        if data is not None:
            self.connect(data, name, "D")

    def logic(self, name, master, x, y, inputs):
        pins, output = GATE_PINS[master]
        self.place(name, master, x, y)
        for pin, net in zip(pins, inputs):
            self.connect(net, name, pin)
        self.connect(f"{name}_y", name, output)
        return f"{name}_y"

    # Group N centred on (x, y) in two rows of six, tie first. The options
    # leave out kinds, change masters, add copies, drop the tie, float pins,
    # put inputs on other nets and give outputs a net.
    def group(self, number, x, y, missing=(), masters=None, copies=(), tie=True, low=None,
              floating=(), nets=None, drives=None):
        masters = masters or {}
        nets = nets or {}
        drives = drives or {}
        low = low or f"spare_g{number}_low"
        members = [("tie", "TIELOx1_ASAP7_75t_L", [], "L")] if tie else []
        for kind, master, inputs, output in KINDS:
            if kind in missing:
                continue
            members.append((kind, masters.get(kind, master), inputs, output))
            if kind in copies:
                members.append((f"{kind}_1", masters.get(kind, master), inputs, output))
        for slot, (kind, master, inputs, output) in enumerate(members):
            name = f"spare_g{number}_{kind}"
            cell_x = x + (slot % 6 - 2.5) * PITCH_X
            cell_y = y + (slot // 6) * ROW_Y
            if kind == "tie":
                self.place(name, master, cell_x, cell_y)
                self.connect(low, name, "L")
            elif kind.startswith("flop"):
                data = None if (kind, "D") in floating else nets.get((kind, "D"), low)
                self.flop(name, master, cell_x, cell_y, data)
            else:
                self.place(name, master, cell_x, cell_y)
                for pin in inputs:
                    if (kind, pin) not in floating:
                        self.connect(nets.get((kind, pin), low), name, pin)
                if kind in drives:
                    self.connect(drives[kind], name, output)

    def field(self, x, y):
        self.place("spare_and_0", "AND2x2_ASAP7_75t_L", x, y)
        self.place("spare_and_0_tie", "TIELOx1_ASAP7_75t_L", x + PITCH_X, y)
        self.connect("spare_and_0_low", "spare_and_0_tie", "L")
        self.connect("spare_and_0_low", "spare_and_0", "A")
        self.connect("spare_and_0_low", "spare_and_0", "B")

    def physical(self, x, y):
        self.place("tap_0", "TAPCELL_ASAP7_75t_L", x, y)
        self.place("decap_0", "DECAPx2_ASAP7_75t_L", x + PITCH_X, y)
        self.place("filler_0", "FILLER_ASAP7_75t_L", x + 2 * PITCH_X, y)

    def write(self, path, header):
        self.connect(self.chain, "PIN", "scan_out")
        lines = [f"# {line}" if line else "#" for line in header]
        lines += ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
                  "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {dbu(self.width)} {dbu(self.height)} ) ;", ""]
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, master, x, y, orientation in self.components:
            lines.append(f"- {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) {orientation} ;")
        lines += ["END COMPONENTS", "", f"PINS {len(self.pins)} ;"]
        for name, direction in self.pins:
            lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;")
        lines += ["END PINS", "", f"NETS {len(self.nets)} ;"]
        for net, pins in self.nets.items():
            terms = [f"( PIN {net} )"] if net in dict(self.pins) and all(inst != "PIN" for inst, _ in pins) else []
            terms += [f"( PIN {pin} )" if inst == "PIN" else f"( {inst} {pin} )" for inst, pin in pins]
            lines.append(f"- {net} " + " ".join(terms) + " ;")
        lines += ["END NETS", "", "END DESIGN", ""]
        with open(path, "w") as out:
            out.write("\n".join(lines))


# Logic scattered around the group sites, with one macro east of the middle
def base_logic(layout, places):
    net = "in_a"
    for index, (x, y) in enumerate(places):
        if index % 4 == 3:
            layout.flop(f"u_reg_{index}", "SDFHx1_ASAP7_75t_L", x, y, net)
            net = f"u_reg_{index}_qn"
        else:
            master = ("INVx1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "BUFx2_ASAP7_75t_L")[index % 4]
            net = layout.logic(f"u_logic_{index}", master, x, y, [net, "in_a"])
    layout.place("u_ram", "fakeram7_256x32", 120.0, 4.05, "N")


def good(folder):
    layout = Layout("spares_good", 160.0, 50.0)
    base_logic(layout, [(4, 12), (14, 38), (24, 20), (32, 14), (44, 40), (50, 18), (56, 30), (88, 12),
                        (96, 40), (108, 20), (114, 34), (134, 10), (146, 40), (154, 24)])
    layout.group(1, 12, 25)
    layout.group(2, 42, 25, masters={"nand2": "NAND2x1_ASAP7_75t_SL", "flop": "SDFHx2_ASAP7_75t_L"})
    layout.group(3, 72, 25, nets={("nand2", "A"): "u_logic_2_y"})
    layout.group(4, 100, 25)
    layout.group(5, 142, 25)
    layout.group(6, 142, 40, drives={"buf": "spare_g6_buf_y"})
    layout.logic("u_load", "INVx1_ASAP7_75t_L", 148, 34, ["spare_g6_buf_y"])
    layout.field(74, 47)
    layout.physical(70, 2)
    layout.write(os.path.join(folder, "good_spares.def"), [
        "Generated by tests/cases/spares/make_spares_cases.py, not edited by hand.",
        "Good case for the spare check: every cell lies within 30 um of a free",
        "complete group. Group 2 carries an SLVT NAND2 and an SDFHx2 flop, group 3",
        "has a gate input on logic and group 6 a gate output with a load, so both",
        "are used. The clip field cell, a tap, a decap and a filler stand far from",
        "every free group, outside the cells checked.",
    ])


def bad(folder):
    layout = Layout("spares_bad", 160.0, 50.0)
    base_logic(layout, [(4, 12), (14, 38), (24, 20), (32, 8), (44, 40), (50, 18), (56, 30), (88, 12),
                        (96, 40), (108, 20), (114, 34), (134, 10), (146, 40)])
    layout.logic("u_far", "INVx1_ASAP7_75t_L", 156, 47, ["in_a"])
    layout.group(1, 12, 25)
    layout.group(2, 42, 25, missing=("xor2",))
    layout.group(3, 72, 25, nets={("nand2", "A"): "u_logic_2_y"})
    layout.group(4, 100, 25, floating=(("and2", "B"),), nets={("flop", "D"): "spare_g4_open"})
    layout.group(5, 142, 25, copies=("buf",))
    layout.group(6, 142, 40, tie=False, low="spare_g5_low", masters={"or2": "AND2x2_ASAP7_75t_L"})
    layout.field(74, 47)
    layout.physical(70, 2)
    layout.write(os.path.join(folder, "bad_spares.def"), [
        "Generated by tests/cases/spares/make_spares_cases.py, not edited by hand.",
        "Bad case for the spare check. Its faults: group 2 has no xor2, group 3",
        "has its nand2 input A on logic and so is not free, group 4 leaves its and2",
        "input B unconnected and its flop D on a net without a driver, group 5 has",
        "two buf cells, and group 6 has no tie of its own and an AND2 as its or2.",
        "Only group 1 is free and complete, so u_far in the north-east corner and",
        "most of the logic lie over 30 um from a free group.",
    ])


folder = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
good(folder)
bad(folder)
