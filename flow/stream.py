import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--def-file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map-file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--seal-ring", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# READ DEF
# The LEF files are given with absolute paths. A .lyt names them relative to the DEF's folder, and a DEF
# read from elsewhere then loses its vias with only a warning.
missing = [path for path in args.lef + args.gds if not os.path.isfile(path)]
if missing:
    sys.exit(f"[ERROR] missing {' '.join(missing)}")

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.map_file = os.path.abspath(args.map_file)
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.design).cell_index()

# CELL LAYOUTS
# The DEF reader makes each master from its LEF. Those are emptied so that the kit's layouts replace them,
# and only the via cells are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

streamed = db.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(args.design)
top.copy_tree(layout.cell(top_index))

allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
errors = 0
for cell in streamed.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is not placed")
        errors += 1

vias = [cell for cell in streamed.each_cell() if cell.name.startswith("VIA_")]
print(f"[INFO] {len(vias)} via cells, {top.child_instances()} instances in {args.design}")
if not vias:
    print("[ERROR] no via cells, so the LEF files were not read")
    errors += 1

# SEAL RING
# The kit's seal ring comes as an instance under its own top cell. Its shapes are copied flat into the
# design's top cell, since no cell may wrap the design or stand beside it.
design_box = top.bbox()
seal = db.Layout()
seal.read(args.seal_ring)
for seal_top in seal.top_cells():
    flat = seal_top.dup()
    flat.flatten(True)
    for layer in seal.layer_indexes():
        target = streamed.layer(seal.get_info(layer))
        top.shapes(target).insert(flat.shapes(layer))

ring = db.Region(top.begin_shapes_rec(streamed.layer(39, 4)))
print(f"[INFO] seal ring boundary {ring.bbox()}, design {design_box}")
if ring.is_empty() or not design_box.inside(ring.bbox()):
    print("[ERROR] the seal ring does not enclose the design")
    errors += 1

if errors:
    sys.exit(1)
streamed.write(args.output)
