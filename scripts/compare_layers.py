"""Layer-by-layer comparison of two GDS files of ric, cell by cell.

    python3 scripts/compare_layers.py --base BASE.gds --other ECO.gds [--metal-only]
"""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--other", required=True)
parser.add_argument("--top", default="ric")
parser.add_argument("--metal-only", action="store_true",
                    help="fail when a layer outside the metal and via masks differs")
parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                    "platforms", "asap7", "KLayout", "asap7.lyp"))
arguments = parser.parse_args()


def fail(message):
    print(f"compare_layers: FAIL {message}")
    sys.exit(1)


# Layer names from the platform's layer properties
names = {}
if not os.path.isfile(arguments.layers):
    fail(f"no layer properties {arguments.layers}")
text = open(arguments.layers).read()
for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
    match = re.match(r"(\d+)/(\d+)@", source)
    if match:
        names[int(match.group(1)), int(match.group(2))] = " ".join(name.split()[3:]) or name.strip()

# Masks that a metal-only change may alter: M1 to M9 and the vias between
# them, whatever the purpose
METAL = re.compile(r"^(M[1-9]|V[1-8])\b")

layouts = []
for path in (arguments.base, arguments.other):
    if not os.path.isfile(path):
        fail(f"no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(arguments.top):
        fail(f"{path} has no cell {arguments.top}")
    layouts.append(layout)

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

# Cells are compared by name: their own shapes on each layer and their
# instances. A layer differs in a cell where its shapes differ there, or
# where an instance that only one side has reaches shapes on that layer.
# That is exact for layouts built from the same cell libraries, and takes
# seconds where a flat XOR of the block takes many minutes.
def cell_content(layout):
    content = {}
    for cell in layout.each_cell():
        shapes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            items = sorted(str(shape) for shape in cell.shapes(index).each())
            if items:
                shapes[info.layer, info.datatype] = items
        instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.na} {inst.nb} {inst.a} {inst.b}"
                           for inst in cell.each_inst())
        content[cell.name] = (shapes, instances)
    return content


def layers_under(layout, name, cache={}):
    key = (id(layout), name)
    if key not in cache:
        cell = layout.cell(name)
        found = {(layout.get_info(index).layer, layout.get_info(index).datatype)
                 for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
        for inst in cell.each_inst():
            found |= layers_under(layout, layout.cell(inst.cell_index).name)
        cache[key] = found
    return cache[key]


contents = [cell_content(layout) for layout in layouts]
changes = {}
instance_changes = 0
for name in sorted(set(contents[0]) | set(contents[1])):
    if name not in contents[0] or name not in contents[1]:
        continue
    (shapes_a, instances_a), (shapes_b, instances_b) = contents[0][name], contents[1][name]
    for key in set(shapes_a) | set(shapes_b):
        a, b = shapes_a.get(key, []), shapes_b.get(key, [])
        if a != b:
            only = len(set(a) ^ set(b)) or abs(len(a) - len(b))
            changes[key] = changes.get(key, 0) + only
    if instances_a != instances_b:
        gone = set(instances_a) - set(instances_b)
        new = set(instances_b) - set(instances_a)
        instance_changes += len(gone) + len(new)
        for side, entries in ((0, gone), (1, new)):
            for entry in entries:
                for key in layers_under(layouts[side], entry.split()[0]):
                    changes[key] = changes.get(key, 0) + 1

rows = []
differing = []
for key in sorted(keys):
    name = names.get(key, "unnamed")
    count = changes.get(key, 0)
    state = "differs" if count else "same"
    kind = "metal" if METAL.match(name) else "base"
    rows.append((key, name, kind, count, state))
    if count:
        differing.append((key, name, kind))

print(f"instances only on one side: {instance_changes}")
print(f"{'layer':>8}  {'name':<18} {'masks':<6} {'changes':>8}  result")
for key, name, kind, count, state in rows:
    print(f"{key[0]:>4}/{key[1]:<3}  {name:<18} {kind:<6} {count:>8}  {state}")
base_differs = [f"{key[0]}/{key[1]} ({name})" for key, name, kind in differing if kind == "base"]
print(f"compare_layers: {len(rows)} layers, {len(differing)} differ, {len(base_differs)} of them outside the metal stack")
if arguments.metal_only and base_differs:
    for layer in base_differs:
        print(f"FAIL base layer {layer} differs")
    print(f"compare_layers: FAIL ({len(base_differs)})")
    sys.exit(1)
print("compare_layers: PASS")
