import argparse
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output")
parser.add_argument("--keepout", nargs=4, type=float, required=True)
parser.add_argument("--row-origin", type=float)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--check", action="store_true", help="only check the keep-out of a filled layout")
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


keepout = db.Region(box(*args.keepout))

# KEEP-OUT CHECK
# The kit's fill is not ours, so the filled layout is read again. No fill on any layer and no metal or cut
# below TopMetal1 may lie in the keep-out. Markers (datatype 23) and boundaries (datatype 4) may.
if args.check:
    forbidden_drawn = {8, 10, 30, 50, 67, 19, 29, 49, 66, 125}
    errors = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        inside_keepout = db.Region(top.begin_shapes_rec_touching(index, keepout.bbox())) & keepout
        if inside_keepout.is_empty() or info.datatype in (4, 23):
            continue
        area = inside_keepout.area() * dbu * dbu
        if (info.datatype == 22 and info.layer < 126) or (info.datatype in (0, 2) and info.layer in forbidden_drawn):
            print(f"[ERROR] {info.layer}/{info.datatype} in the keep-out: {area:.1f} um2")
            errors += 1
        else:
            print(f"[INFO] {info.layer}/{info.datatype} in the keep-out: {area:.1f} um2")
    sys.exit(1 if errors else 0)

# OUTLINES
seal = db.Region(top.shapes(layout.layer(39, 0)))
inside = seal.holes().sized(-to_dbu(5.0))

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
print(f"[INFO] {macros.count()} macros, {bondpads.count()} bond pads")

# ACTIV AND GATPOLY
# This fill stays ours, because the kit's Activ step does not know the cell outlines. It goes only between
# them, since no device layer may lie over a cell. The GatPoly square covers the Activ square with 0.3 um to
# spare on each side, which the end cap rule GFil.j allows. The bond pads keep 12 um, as Pad.d1R recommends.
feol_area = (
    inside
    - cells.sized(to_dbu(1.6))
    - bondpads.sized(to_dbu(12.0))
    - keepout.sized(to_dbu(1.6))
)
feol = layout.create_cell("FILL_ACTIV_GATPOLY")
feol.shapes(layout.layer(5, 22)).insert(box(0.0, 0.0, 4.8, 4.8))
feol.shapes(layout.layer(1, 22)).insert(box(0.3, 0.3, 4.5, 4.5))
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
print(f"[INFO] Activ and GatPoly ({time.time() - start:.0f} s)")


# CORE METAL
# Squares go where they fit whole. Between routed wires, where no square fits, the free space is cut into
# pieces of at most 4.55 um on a 5 um grid, and pieces narrower than 1 um (MxFil.a1) are dropped, because
# squares alone left 800 um windows of the routed spine under 25%. Metal1 takes squares only, between the
# rails of the rows (3.78 um), since its pieces would sit inside the cells. Metal2 has the lowest global
# density of the five, so it takes larger squares. The pad ring is left to the kit's script, which also fills
# inside the I/O cells, where the cells' own Metal2 covers only about 18%.
def grid(area, size_x, size_y, pitch_x, pitch_y, origin_y):
    boxes = db.Region()
    bounds = area.bbox()
    step_x = to_dbu(pitch_x)
    step_y = to_dbu(pitch_y)
    y = to_dbu(origin_y) + (bounds.bottom - to_dbu(origin_y)) // step_y * step_y
    while y < bounds.top:
        x = bounds.left // step_x * step_x
        while x < bounds.right:
            boxes.insert(db.Box(x, y, x + to_dbu(size_x), y + to_dbu(size_y)))
            x += step_x
        y += step_y
    return boxes


metal_layers = [
    # name, layer, square, pitch x, pitch y, offset y, pieces, over macros
    ("Metal1", 8, (2.6, 2.4), 3.1, 3.78, 0.69, False, False),
    ("Metal2", 10, (2.3, 2.3), 3.0, 3.0, 0.0, True, False),
    ("Metal3", 30, (2.0, 2.0), 3.0, 3.0, 0.0, True, False),
    ("Metal4", 50, (2.0, 2.0), 3.0, 3.0, 0.0, True, False),
    ("Metal5", 67, (2.0, 2.0), 3.0, 3.0, 0.0, True, True),
]
clearance = 0.45               # MxFil.c asks 0.42 um
piece_grid = (4.55, 5.0)       # MxFil.a2 allows 5 um
piece_width = 1.0              # MxFil.a1

for name, number, square, pitch_x, pitch_y, offset_y, pieces, over_macros in metal_layers:
    allowed = inside - pads.sized(to_dbu(2.0)) - keepout
    if not over_macros:
        allowed -= macros.sized(to_dbu(1.0))

    # Tiles end in a gap of both grids, so neither a square nor a piece is cut at a tile edge.
    origin_y = args.row_origin % pitch_y + offset_y
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = args.threads
    processor.tile_size(pitch_x * 100, pitch_y * 100)
    processor.tile_origin(0.0, origin_y)
    processor.tile_border(clearance + 1.0, clearance + 1.0)
    processor.input("drawn", layout, top.cell_index(), layout.layer(number, 0))
    processor.input("pins", layout, top.cell_index(), layout.layer(number, 2))
    processor.input("allowed", allowed)
    squares = grid(allowed, *square, pitch_x, pitch_y, origin_y)
    processor.input("squares", squares)
    processor.var("clearance", to_dbu(clearance))
    whole = db.Region()
    processor.output("whole", whole)
    script = "var free = (allowed & _tile) - (drawn + pins).sized(clearance); var fits = squares.inside(free); "
    script += "_output(whole, fits); "
    rest = db.Region()
    if pieces:
        cuts = grid(allowed, piece_grid[0], piece_grid[0], piece_grid[1], piece_grid[1], origin_y)
        processor.input("cuts", cuts)
        processor.var("half_width", to_dbu(piece_width / 2))
        processor.output("rest", rest)
        script += "var left = (free - fits.sized(clearance)) & cuts; _output(rest, left.sized(-half_width).sized(half_width))"
    processor.queue(script)
    processor.execute(f"{name} fill")

    # The squares go in as one array for each run along a row, which keeps the GDS small.
    square_cell = layout.create_cell(f"FILL_{name.upper()}")
    square_cell.shapes(layout.layer(number, 22)).insert(box(0.0, 0.0, *square))
    rows = {}
    for square_box in whole.each():
        corner = square_box.bbox().p1
        rows.setdefault(corner.y, []).append(corner.x)
    step = to_dbu(pitch_x)
    for y, xs in rows.items():
        xs.sort()
        first = 0
        for index in range(1, len(xs) + 1):
            if index == len(xs) or xs[index] != xs[index - 1] + step:
                top.insert(db.CellInstArray(square_cell.cell_index(), db.Trans(xs[first], y),
                                            db.Vector(step, 0), db.Vector(0, 0), index - first, 1))
                first = index
    if pieces:
        piece_cell = layout.create_cell(f"FILL_{name.upper()}_PIECES")
        piece_cell.shapes(layout.layer(number, 22)).insert(rest)
        top.insert(db.CellInstArray(piece_cell.cell_index(), db.Trans()))
    print(f"[INFO] {name}: {whole.count()} squares, {rest.count()} pieces of "
          f"{rest.area() * dbu * dbu / 1e6:.3f} mm2 ({time.time() - start:.0f} s)")

# NO-FILL MARKERS
# The kit's metal fill reads these layers (datatype 23). The keep-out takes no fill below TopMetal1, and the
# SRAMs none on Metal1 to Metal4, which their LEF obstructs.
for number in (1, 5, 8, 10, 30, 50, 67):
    top.shapes(layout.layer(number, 23)).insert(keepout)
for number in (8, 10, 30, 50):
    top.shapes(layout.layer(number, 23)).insert(macros.sized(to_dbu(1.0)))

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.output, options)
print(f"[INFO] written {args.output} ({time.time() - start:.0f} s)")
