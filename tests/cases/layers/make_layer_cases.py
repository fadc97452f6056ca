"""Writes three small GDS files for the layer comparison's self-test.

base.gds holds a cell with fin, gate and M1 shapes, placed twice, and an M2
wire with a V1 via. metal.gds moves the M2 wire and the via. front.gds also
widens one gate. Usage: python3 make_layer_cases.py OUT_DIR
"""

import os
import sys

import klayout.db as db

out = sys.argv[1]
os.makedirs(out, exist_ok=True)


def write(name, wire_x, gate_width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ric")
    cell = layout.create_cell("INVx1")
    fin = layout.layer(2, 0)
    gate = layout.layer(7, 0)
    m1 = layout.layer(19, 0)
    v1 = layout.layer(21, 0)
    m2 = layout.layer(20, 0)
    cell.shapes(fin).insert(db.Box(0, 0, 162, 20))
    cell.shapes(gate).insert(db.Box(70, 0, 70 + gate_width, 270))
    cell.shapes(m1).insert(db.Box(20, 40, 40, 230))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(1000, 0)))
    if name == "front":
        top.shapes(gate).insert(db.Box(1070, 0, 1110, 270))
    top.shapes(m2).insert(db.Box(wire_x, 100, wire_x + 800, 124))
    top.shapes(v1).insert(db.Box(wire_x, 100, wire_x + 18, 118))
    layout.write(os.path.join(out, f"{name}.gds"))


write("base", 0, 16)
write("metal", 200, 16)
write("front", 200, 16)
