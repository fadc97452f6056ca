"""GDS of the final layout, streamed by KLayout from the DEF and the cell libraries."""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="ric")
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The platform's technology gives the layer map. Its LEF paths count from the
# DEF's folder, so they are replaced by absolute ones, or the signal vias are
# lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x32.lef",
)]
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)

# Cell views from the libraries
# The LEF abstracts are cleared and the cells' GDS read over them. Vias that
# the DEF reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in ("L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# Top cell and its tree only
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(arguments.top).copy_tree(top)

# The fakeram macros have no layout and stay empty, as black boxes.
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"gds: {cell.name} has no layout")
        errors += 1
    if cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is not placed")
        errors += 1

final.write(arguments.out)
print(f"gds: {arguments.out} written, {final.cells()} cells")
sys.exit(1 if errors else 0)
