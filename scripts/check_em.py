#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
PAD_CELLS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}

# The I/O library gives the supply pads no DC current limit, so each limit is that of the narrowest conductor
# between the cell's bond pad and its core-side rail (floorplan notes, "Supply pad electromigration").
PAD_LIMITS = {
    "sg13g2_IOPadVdd": (270.0, "TopMetal1 rail, 18 um"),
    "sg13g2_IOPadVss": (36.8, "Via3 row, 92 cuts"),
}
BUCKET = 50000  # dbu, spatial index step
REACH = 10.0  # um from a via's metal within which a via resistor is taken as its own

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="signoff output folders, or their ir folders")
parser.add_argument("--lef", default=f"{PLATFORM}/lef/sg13g2_tech.lef")
parser.add_argument("--worst", type=int, default=3, help="segments listed per layer")
args = parser.parse_args()

failures = 0


def judge(ok, item, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures += 1


def give_up(item, detail):
    judge(False, item, detail)
    print("EM FAIL: the check could not run")
    sys.exit(1)


def lef_words(path):
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].replace(";", " ; ").split()
            if words:
                yield words


# TECHNOLOGY LIMITS
# The kit gives DCCURRENTDENSITY AVERAGE in mA per um of width on metals and per cut on vias. Read per
# square um, as the LEF syntax has it for cuts, a 0.19 um Via1 would carry 15 uA, so the figure is taken per cut.
def read_technology(path):
    kinds, limits, vias = {}, {}, {}
    block = None
    for words in lef_words(path):
        keyword = words[0].upper()
        if block is None:
            if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                block = (keyword, words[1])
                if keyword == "VIA":
                    vias[words[1]] = defaultdict(list)
            elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                block = (keyword, keyword)
            continue
        kind, name = block
        if keyword == "END" and words[1:2] == [name]:
            block = None
        elif kind == "LAYER" and keyword == "TYPE":
            kinds[name] = words[1]
        elif kind == "LAYER" and keyword == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE":
                give_up("technology", f"{path}: DCCURRENTDENSITY of {name} is not a single value: {' '.join(words)}")
            limits[name] = float(words[2])
        elif kind == "VIA" and keyword == "LAYER":
            last_layer = words[1]
        elif kind == "VIA" and keyword == "RECT":
            vias[name][last_layer].append(tuple(float(word) for word in words[1:5]))
    return kinds, limits, vias


# A generated via is rebuilt from its rule's parameters, centred on its origin.
def generated_via(text):
    numbers = {}
    for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2), ("ORIGIN", 2)):
        found = re.search(r"\+ %s%s" % (key, r" (-?\d+)" * count), text)
        numbers[key] = [int(value) for value in found.groups()] if found else None
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    if not layers or None in (numbers["CUTSIZE"], numbers["CUTSPACING"], numbers["ENCLOSURE"]) \
            or re.search(r"\+ (OFFSET|PATTERN)", text):
        return None
    rows, columns = numbers["ROWCOL"] or (1, 1)
    cut_width, cut_height = numbers["CUTSIZE"]
    space_x, space_y = numbers["CUTSPACING"]
    origin_x, origin_y = numbers["ORIGIN"] or (0, 0)
    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    bottom, cut, top = layers.groups()
    rects = defaultdict(list)
    for layer, (extra_x, extra_y) in ((bottom, numbers["ENCLOSURE"][:2]), (top, numbers["ENCLOSURE"][2:])):
        rects[layer].append((origin_x - width / 2 - extra_x, origin_y - height / 2 - extra_y,
                             origin_x + width / 2 + extra_x, origin_y + height / 2 + extra_y))
    for row in range(rows):
        for column in range(columns):
            x = origin_x - width / 2 + column * (cut_width + space_x)
            y = origin_y - height / 2 + row * (cut_height + space_y)
            rects[cut].append((x, y, x + cut_width, y + cut_height))
    return rects


def read_sizes(folder):
    sizes = {}
    for path in glob.glob(f"{folder}/*.lef"):
        master = None
        for words in lef_words(path):
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# LAYOUT
def read_def(path, nets, kinds, vias_known):
    units, components = 1000, {}
    shapes = {net: defaultdict(lambda: defaultdict(list)) for net in nets}
    placed_vias = {net: [] for net in nets}
    via_index = {net: defaultdict(list) for net in nets}
    feeds = {net: [] for net in nets}
    section, statement, net = None, [], None

    def special_route(text):
        for keyword in ("+ ROUTED", "+ FIXED", "+ COVER"):
            text = text.replace(keyword, " NEW ")
        for piece in text.replace("+ SHAPE", " ").split(" NEW ")[1:]:
            words = piece.split()
            layer, width, points = words[0], int(words[1]), []
            index = 2
            while index < len(words):
                if words[index] == "(":
                    x, y = words[index + 1], words[index + 2]
                    if points:
                        x = points[-1][0] if x == "*" else x
                        y = points[-1][1] if y == "*" else y
                    points.append((int(x), int(y)))
                    index += words.index(")", index) - index
                elif words[index] in vias_known and points:
                    place_via(vias_known[words[index]], *points[-1])
                index += 1
            add_path(layer, width, points)

    def add_box(layer, box):
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                shapes[net][layer][(bx, by)].append(box)

    def add_path(layer, width, points):
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            add_box(layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

    # The grid analysis joins nodes that it has on the two metals in and near a via, not cut by cut, so a via
    # is judged on the sum of the resistors nearest to it against all of its cuts.
    def place_via(via, x, y):
        metals = frozenset(layer for layer in via if kinds.get(layer) == "ROUTING")
        cut_layer = next((layer for layer in via if kinds.get(layer) == "CUT"), None)
        boxes = [tuple(round(value * units) for value in box) for layer in via for box in via[layer]]
        for layer in metals:
            for box in via[layer]:
                box = tuple(round(value * units) for value in box)
                add_box(layer, (x + box[0], y + box[1], x + box[2], y + box[3]))
        footprint = (x + min(box[0] for box in boxes), y + min(box[1] for box in boxes),
                     x + max(box[2] for box in boxes), y + max(box[3] for box in boxes))
        number = len(placed_vias[net])
        placed_vias[net].append((footprint, cut_layer, len(via.get(cut_layer, [])), x, y))
        reach = round(REACH * units)
        for bx in range((footprint[0] - reach) // BUCKET, (footprint[2] + reach) // BUCKET + 1):
            for by in range((footprint[1] - reach) // BUCKET, (footprint[3] + reach) // BUCKET + 1):
                via_index[net][(metals, bx, by)].append(number)

    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "VIAS":
                rects = generated_via(" ".join(statement))
                if rects is None:
                    rects = defaultdict(list)
                    for layer, *corners in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                      " ".join(statement)):
                        rects[layer].append(tuple(int(value) for value in corners))
                if not rects:
                    give_up("layout", f"{path}: via {statement[1]} not read")
                vias_known[statement[1]] = {layer: [tuple(value / units for value in box) for box in boxes]
                                            for layer, boxes in rects.items()}
            elif section == "COMPONENTS":
                placement = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(statement))
                if placement:
                    components[statement[1]] = (statement[2], int(placement.group(1)), int(placement.group(2)),
                                                placement.group(3))
            elif section == "SPECIALNETS" and statement[1] in nets:
                net = statement[1]
                text = " ".join(statement)
                feeds[net] = [instance for instance, _ in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                              if instance not in ("*", "PIN")]
                route = text.find("+ ROUTED")
                if route >= 0:
                    special_route(text[route:].rstrip(" ;"))
            statement = []
    return units, components, shapes, placed_vias, via_index, feeds


def box_of(component, sizes, units):
    master, x, y, orient = component
    width, height = sizes.get(master, (0, 0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def gap(box, x, y):
    return max(box[0] - x, x - box[2], 0) + max(box[1] - y, y - box[3], 0)


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# LIMITS
if not os.path.isfile(args.lef):
    give_up("technology", f"{args.lef} is missing")
layer_kinds, layer_limits, technology_vias = read_technology(args.lef)
judge(bool(layer_limits), "technology", ", ".join(f"{layer} {limit:g}" for layer, limit in layer_limits.items())
      + " (mA per um on metals, per cut on vias)")
sizes = read_sizes(f"{PLATFORM}/lef")

for run in args.runs:
    ir = run if os.path.basename(os.path.normpath(run)) == "ir" else os.path.join(run, "ir")
    run_name = os.path.basename(os.path.dirname(os.path.abspath(ir)))
    layout = os.path.join(os.path.dirname(os.path.abspath(ir)), "layout", "final.def")
    nets = sorted(net for net in PAD_CELLS if os.path.exists(os.path.join(ir, f"{net}.current.csv")))
    judge(nets == sorted(PAD_CELLS), f"{run_name}/files", f"current files for {nets} in {ir}")
    if not nets or not os.path.isfile(layout):
        give_up(f"{run_name}/layout", f"no current files or no {layout}")
    units, components, shapes, placed_vias, via_index, feeds = read_def(layout, nets, layer_kinds,
                                                                        dict(technology_vias))
    logs = {}
    for net in nets:
        log = os.path.join(ir, f"{net}.log")
        logs[net] = open(log).read() if os.path.isfile(log) else ""
    supply = max([float(value) for text in logs.values()
                  for value in re.findall(r"Supply voltage\s*:\s*([0-9.eE+-]+)", text)] or [0.0])

    for net in nets:
        worst = defaultdict(list)
        counts = defaultdict(int)
        unmatched = defaultdict(lambda: [0, 0.0])
        pad_boxes = {name: box_of(components[name], sizes, units) for name in feeds[net] if name in components}
        pad_current = defaultdict(float)
        via_current = defaultdict(float)

        # SEGMENTS AND VIAS
        # Nodes that lie in no special wire or via of the net are on cell, macro or pad pins, whose own metal is
        # the library's to rate, so they are counted and not judged.
        with open(os.path.join(ir, f"{net}.current.csv")) as stream:
            header = stream.readline().strip().split(",")
            if header[:1] != ["Node0 Layer"] or header[-1:] != ["Current"] or len(header) != 7:
                give_up(f"{run_name}/{net}", f"unknown header {header}")
            for number, line in enumerate(stream, 2):
                fields = line.strip().split(",")
                try:
                    layer0, x0, y0, layer1, x1, y1 = fields[0], *map(float, fields[1:3]), fields[3], *map(float, fields[4:6])
                    current = abs(float(fields[6])) * 1000.0
                except (ValueError, IndexError):
                    give_up(f"{run_name}/{net}", f"line {number} not read: {line.strip()}")
                x0, y0, x1, y1 = (round(value * units) for value in (x0, y0, x1, y1))
                for name, box in pad_boxes.items():
                    if inside(box, x0, y0) != inside(box, x1, y1):
                        pad_current[name] += current
                if layer0 != layer1:
                    metals = frozenset((layer0, layer1))
                    found, nearest = None, REACH * units
                    for candidate in via_index[net].get((metals, x0 // BUCKET, y0 // BUCKET), []):
                        footprint = placed_vias[net][candidate][0]
                        distance = min(gap(footprint, x0, y0), gap(footprint, x1, y1))
                        if distance <= nearest:
                            found, nearest = candidate, distance
                    if found is None or placed_vias[net][found][1] not in layer_limits:
                        unmatched[f"{layer0}-{layer1}"][0] += 1
                        unmatched[f"{layer0}-{layer1}"][1] = max(unmatched[f"{layer0}-{layer1}"][1], current)
                    else:
                        via_current[found] += current
                    continue
                if (x0, y0) == (x1, y1):
                    continue
                middle_x, middle_y = (x0 + x1) // 2, (y0 + y1) // 2
                width = 0
                for box in shapes[net][layer0].get((middle_x // BUCKET, middle_y // BUCKET), []):
                    if inside(box, x0, y0) and inside(box, x1, y1):
                        width = max(width, box[3] - box[1] if y0 == y1 else box[2] - box[0])
                if not width or layer0 not in layer_limits:
                    unmatched[layer0][0] += 1
                    unmatched[layer0][1] = max(unmatched[layer0][1], current)
                    continue
                ratio = current / (layer_limits[layer0] * width / units)
                worst[layer0].append((ratio, current, f"{width / units:g} um wide", x0, y0))
                counts[layer0] += 1

        for via, current in via_current.items():
            footprint, cut, cuts, x, y = placed_vias[net][via]
            worst[cut].append((current / (layer_limits[cut] * cuts), current, f"{cuts} cuts", x, y))
            counts[cut] += 1

        # WORST PER LAYER
        for layer in [name for name in layer_limits if name in counts]:
            ranked = sorted(worst[layer], reverse=True)[:args.worst]
            listed = "; ".join(f"{ratio:.2f} at ({x / units:.2f}, {y / units:.2f}) with {current:.3f} mA, {size}"
                               for ratio, current, size, x, y in ranked)
            judge(ranked[0][0] <= 1.0, f"{run_name}/{net}/{layer}",
                  f"{counts[layer]} judged, worst of the limit {listed}")

        # An empty match on the upper metals means that the layout was not read as the analysis saw it.
        matched = {layer: counts[layer] for layer in ("Metal5", "TopMetal1", "TopMetal2")}
        judge(all(matched.values()), f"{run_name}/{net}/matched",
              ", ".join(f"{layer} {count}" for layer, count in matched.items()) + " segments on special wires")
        skipped = ", ".join(f"{layer} {count} (up to {top:.3f} mA)" for layer, (count, top) in sorted(unmatched.items()))
        print(f"  {net}: on pins and not judged: {skipped or 'none'}")

        # SUPPLY PADS
        # The ground net's log gives 0 V as its supply, so the pads' sum is held to the power over the highest
        # supply of the run.
        total = sum(pad_current.values())
        power = re.search(r"Total power\s*:\s*([0-9.eE+-]+)", logs.get(net, ""))
        if power and supply > 0:
            expected = float(power.group(1)) / supply * 1000.0
            judge(abs(total - expected) <= 0.02 * expected, f"{run_name}/{net}/pad_sum",
                  f"{len(pad_boxes)} pads carry {total:.2f} mA, the net's power gives {expected:.2f} mA")
        else:
            judge(False, f"{run_name}/{net}/pad_sum", f"no total power or supply in {ir}/{net}.log")
        cell = PAD_CELLS[net]
        for name in sorted(pad_boxes):
            pads = [other for other, component in components.items()
                    if component[0] == cell and touching(box_of(component, sizes, units), pad_boxes[name])]
            item = f"{run_name}/{net}/{pads[0] if pads else name}"
            if not pads:
                judge(False, item, f"{pad_current[name]:.2f} mA through {name}, with no {cell} beside it")
            else:
                limit, narrowest = PAD_LIMITS[cell]
                judge(pad_current[name] <= limit, item,
                      f"{pad_current[name]:.2f} mA, {pad_current[name] / limit:.2f} of the limit {limit:g} mA ({narrowest})")

if failures:
    print(f"EM FAIL: {failures} items")
    sys.exit(1)
print("EM PASS")
