import argparse
import math
import re
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--keepout", nargs=4, type=float, required=True)
parser.add_argument("--row-origin", type=float, required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.top_cell()
dbu = layout.dbu
start = time.time()


def to_dbu(value):
    return int(round(value / dbu))


def box(x1, y1, x2, y2):
    return db.Box(to_dbu(x1), to_dbu(y1), to_dbu(x2), to_dbu(y2))


# FILL AREA
# Fill stays 5 um inside the seal ring, and out of the keep-out on every layer below TopMetal1. The pad ring
# gets none, and the SRAMs none on Metal1 to Metal4, which their LEF blocks.
seal = db.Region(top.shapes(layout.layer(39, 0)))
inside = seal.holes().sized(-to_dbu(5.0))
keepout = db.Region(box(*args.keepout))

macro_pattern = re.compile(r"^RM_IHPSG13_")
pad_pattern = re.compile(r"^(sg13g2_IOPad|sg13g2_Filler|sg13g2_Corner|bondpad_)")
cells = db.Region()
macros = db.Region()
pads = db.Region()
bondpads = db.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("VIA_"):
        continue
    cells.insert(inst.bbox())
    if macro_pattern.match(name):
        macros.insert(inst.bbox())
    elif pad_pattern.match(name):
        pads.insert(inst.bbox())
        if name.startswith("bondpad_"):
            bondpads.insert(inst.bbox())
cells.merge()
pads.merge()
print(f"[INFO] {cells.count()} cell areas, {macros.count()} macros, {bondpads.count()} bond pads")


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for (layer, datatype), shape in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(shape)
    return cell


def report(name, cell, target):
    shapes = 0
    for inst in target.each_inst():
        if inst.cell_index == cell.cell_index():
            shapes += inst.size()
    print(f"[INFO] {name}: {shapes} fill cells ({time.time() - start:.0f} s)")


# ACTIV AND GATPOLY
# No device layer may lie over a cell, so this fill goes only between the cells' outlines. The GatPoly square
# covers the Activ square with 0.3 um to spare on each side, which the end cap rule GFil.j allows, and gives
# the GatPoly density that the rows' plain fillers lack. The bond pads keep 12 um, as Pad.d1R recommends.
feol_area = (
    inside
    - cells.sized(to_dbu(1.6))
    - bondpads.sized(to_dbu(12.0))
    - keepout.sized(to_dbu(1.6))
)
feol = fill_cell(
    "FILL_ACTIV_GATPOLY",
    [((5, 22), box(0.0, 0.0, 4.8, 4.8)), ((1, 22), box(0.3, 0.3, 4.5, 4.5))],
)
feol_pitch = to_dbu(5.65)
top.fill_region(
    feol_area,
    feol.cell_index(),
    box(0.0, 0.0, 4.8, 4.8),
    db.Vector(feol_pitch, 0),
    db.Vector(0, feol_pitch),
    db.Point(0, 0),
    None,
    db.Vector(0, 0),
    None,
    db.Box(),
)
report("Activ and GatPoly", feol, top)

# METAL
# Each layer is filled in tiles with a fixed grid, so a fill square never straddles two tiles. Metal1 fill
# follows the rows (3.78 um) and sits between the rails, where the plain fillers leave the layer empty.
# The I/O cells carry little Metal2, so Metal2 gets larger squares, or the 800 um windows at the keep-out
# corner fall below 25% (M2Fil.h). Clearances stay above the kit's 0.42 um (3 um on TopMetal).
metal_layers = [
    # name, layer, size x, size y, pitch x, pitch y, offset y, clearance, over macros, in keep-out
    ("Metal1", 8, 2.6, 2.4, 3.1, 3.78, 0.69, 0.45, False, False),
    ("Metal2", 10, 2.3, 2.3, 3.0, 3.0, 0.0, 0.5, False, False),
    ("Metal3", 30, 2.0, 2.0, 3.0, 3.0, 0.0, 0.5, False, False),
    ("Metal4", 50, 2.0, 2.0, 3.0, 3.0, 0.0, 0.5, False, False),
    ("Metal5", 67, 2.0, 2.0, 3.0, 3.0, 0.0, 0.5, True, False),
    ("TopMetal1", 126, 6.0, 6.0, 9.5, 9.5, 0.0, 3.5, True, True),
    ("TopMetal2", 134, 6.0, 6.0, 9.5, 9.5, 0.0, 3.5, True, True),
]


class FillReceiver(db.TileOutputReceiver):
    def __init__(self, target, cell, size, pitch, origin):
        self.target = target
        self.cell = cell
        self.size = size
        self.pitch = pitch
        self.origin = origin

    def put(self, ix, iy, tile, region, dbu, clip):
        self.target.fill_region(
            region,
            self.cell.cell_index(),
            self.size,
            db.Vector(self.pitch[0], 0),
            db.Vector(0, self.pitch[1]),
            self.origin,
            None,
            db.Vector(0, 0),
            None,
            db.Box(),
        )


# The tiles read the layout from worker threads, so the fill goes into a layout of its own and is copied
# over at the end.
fill_layout = db.Layout()
fill_layout.dbu = dbu
fill_top = fill_layout.create_cell(top.name)

for (name, number, size_x, size_y, pitch_x, pitch_y, offset_y, clearance,
     over_macros, in_keepout) in metal_layers:
    allowed = inside - pads.sized(to_dbu(2.0))
    if not over_macros:
        allowed -= macros.sized(to_dbu(1.0))
    if not in_keepout:
        allowed -= keepout

    cell = fill_layout.create_cell(f"FILL_{name.upper()}")
    cell.shapes(fill_layout.layer(number, 22)).insert(box(0.0, 0.0, size_x, size_y))

    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = args.threads
    processor.tile_size(pitch_x * 60, pitch_y * 50)
    processor.tile_origin(0.0, 0.0)
    processor.tile_border(clearance + 1.0, clearance + 1.0)
    processor.input("drawn", layout, top.cell_index(), layout.layer(number, 0))
    processor.input("pins", layout, top.cell_index(), layout.layer(number, 2))
    processor.input("allowed", allowed)
    processor.var("clearance", to_dbu(clearance))
    processor.output(
        "free",
        FillReceiver(
            fill_top,
            cell,
            box(0.0, 0.0, size_x, size_y),
            (to_dbu(pitch_x), to_dbu(pitch_y)),
            db.Point(0, to_dbu(math.fmod(args.row_origin, pitch_y) + offset_y)),
        ),
    )
    processor.queue("_output(free, (allowed & _tile) - (drawn + pins).sized(clearance))")
    processor.execute(f"{name} fill")
    report(name, cell, fill_top)

top.copy_tree(fill_top)

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.output, options)
print(f"[INFO] written {args.output} ({time.time() - start:.0f} s)")
