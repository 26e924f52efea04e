#!/usr/bin/env python3
import argparse
import itertools
import json
import math
import os
import re
import struct
import sys
import zlib

import numpy

MODES = ("func", "shift", "bist")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SETUP_CORNER = "slow_1p08V_125C"
HOLD_CORNER = "fast_1p32V_m40C"
EXCERPT_MODES = ("func", "shift")
EXCERPT_PATHS = 3
EXCERPT_DELAYS = 5
SUPPLY_V = 1.20  # typical corner, at which sign-off analyses the grid
RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
BINS = 200
PIXELS_PER_BIN = 3
COLOURS = ((0.0, (30, 40, 120)), (0.25, (40, 120, 230)), (0.5, (60, 200, 120)), (0.75, (245, 200, 40)),
           (1.0, (190, 30, 20)))

parser = argparse.ArgumentParser()
parser.add_argument("functional", help="sign-off output folder of the full run")
parser.add_argument("bist", help="sign-off output folder of the power and IR run in BIST activity")
parser.add_argument("--out", required=True, help="folder for the reports")
args = parser.parse_args()


def fail(message):
    sys.exit(f"release reports: {message}")


def open_input(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return open(path)


def spoken_list(words):
    words = sorted(words)
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


# SLACK PER MODE AND CORNER
# A session writes its worst line after the last slack line of that side, so a file without both worst lines
# comes from a session that stopped or is still running.
timing_rows = []
roles = {"max": set(), "min": set()}
worst_slack = {}
for mode in MODES:
    folder = os.path.join(args.functional, "timing", mode)
    if not os.path.isdir(folder):
        fail(f"{folder} is missing")
    found = sorted((name for name in os.listdir(folder) if os.path.isdir(os.path.join(folder, name))),
                   key=lambda name: (CORNERS.index(name) if name in CORNERS else len(CORNERS), name))
    for corner in CORNERS:
        if corner not in found:
            fail(f"{folder}/{corner} is missing")

    for corner in found:
        path = os.path.join(folder, corner, "sta.tsv")
        slacks = {"max": [], "min": []}
        with open_input(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] not in ("slack", "worst"):
                    continue
                expected = 7 if fields[0] == "slack" else 3
                try:
                    value = float(fields[4] if fields[0] == "slack" else fields[2])
                except (ValueError, IndexError):
                    value = math.nan
                side = fields[1] if len(fields) == expected else None
                if side not in slacks or not math.isfinite(value):
                    fail(f"{path}:{number}: {fields[0]} line not read: {line.strip()}")
                if fields[0] == "slack":
                    slacks[side].append(value)
                    roles[side].add(fields[2])
                else:
                    worst_slack[mode, corner, side] = value

        row = [mode, corner]
        for side in ("max", "min"):
            if (mode, corner, side) not in worst_slack:
                fail(f"{path} has no 'worst {side}' line, so its session did not finish")
            if not slacks[side]:
                fail(f"{path} has no {side} slack line")
            if abs(min(slacks[side]) - worst_slack[mode, corner, side]) > 2e-6:
                fail(f"{path}: the least {side} slack {min(slacks[side]):.6f} differs from its worst line "
                     f"{worst_slack[mode, corner, side]:.6f}")
            negative = [value for value in slacks[side] if value < 0]
            row += [f"{min(slacks[side]):.3f}", f"{sum(negative):.3f}", str(len(negative))]
        timing_rows.append(row)

# WORST PATHS
ROW = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)(\S.*)$")


def read_paths(path):
    paths = []
    blocks = re.split(r"^(?=Startpoint: )", open_input(path).read(), flags=re.M)
    if len(blocks) < 2:
        fail(f"{path} holds no path")
    for index, block in enumerate(blocks[1:], 1):
        start = re.match(r"Startpoint: (\S+)(?:\s+(\(.*\)))?", block)
        end = re.search(r"^Endpoint: (\S+)(?:\s+(\(.*\)))?", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        if not (start and end and group):
            fail(f"{path}: path {index} has no endpoint or path group")
        arrival = required = slack = None
        rows = []
        for line in block.splitlines():
            match = ROW.match(line)
            if not match:
                continue
            numbers = [float(word) for word in match.group(1).split()]
            description = match.group(2)
            if description == "data arrival time" and arrival is None:
                arrival = numbers[-1]
            elif description == "data required time" and required is None:
                required = numbers[-1]
            elif description.startswith("slack ("):
                slack = (numbers[-1], description[7:-1])
                break
            elif arrival is None and len(numbers) >= 2 and description[:2] in ("^ ", "v "):
                rows.append((numbers[-2], numbers[-1], description))
        if None in (arrival, required, slack) or not rows:
            fail(f"{path}: path {index} from {start.group(1)} lacks its pins, arrival, required time or slack")
        largest = sorted(range(len(rows)), key=lambda number: rows[number][0], reverse=True)
        paths.append({
            "startpoint": start.groups(),
            "endpoint": end.groups(),
            "group": group.group(1).strip(),
            "arrival": arrival,
            "required": required,
            "slack": slack,
            "delays": [rows[number] for number in sorted(largest[:EXCERPT_DELAYS])],
        })
    return sorted(paths, key=lambda path: path["slack"][0])


excerpts = []
for mode in EXCERPT_MODES:
    for check, side, corner in (("setup", "max", SETUP_CORNER), ("hold", "min", HOLD_CORNER)):
        path = os.path.join(args.functional, "timing", mode, corner, f"{check}.rpt")
        paths = read_paths(path)
        if abs(paths[0]["slack"][0] - worst_slack[mode, corner, side]) > 1e-4:
            fail(f"{path}: worst path slack {paths[0]['slack'][0]:.4f} differs from sta.tsv's "
                 f"{worst_slack[mode, corner, side]:.6f}, so the two come from different sessions")
        excerpts.append((mode, check, corner, paths[:EXCERPT_PATHS]))

# NODE VOLTAGES
ir_maps = []
for activity, run in (("functional", args.functional), ("BIST", args.bist)):
    for rail in RAILS:
        path = os.path.join(run, "ir", f"{rail}.voltage.csv")
        x, y, drop = [], [], []
        worst = None
        with open_input(path) as stream:
            header = stream.readline().strip()
            if header != VOLTAGE_HEADER:
                fail(f"{path}: header '{header}' is not '{VOLTAGE_HEADER}'")
            for number, line in enumerate(stream, 2):
                fields = line.strip().split(",")
                try:
                    if len(fields) != 6:
                        raise ValueError
                    node_x, node_y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
                except ValueError:
                    fail(f"{path}:{number}: line not read: {line.strip()}")
                node_drop = 1000.0 * (SUPPLY_V - voltage if rail == "VDD" else voltage)
                x.append(node_x)
                y.append(node_y)
                drop.append(node_drop)
                if worst is None or node_drop > worst[0]:
                    worst = (node_drop, fields[0], fields[1], fields[2], node_x, node_y)
        if worst is None:
            fail(f"{path} holds no node")
        ir_maps.append({"activity": activity, "rail": rail, "run": run, "worst": worst,
                        "x": numpy.array(x), "y": numpy.array(y), "drop": numpy.array(drop)})

# POWER
power_rows = []
for activity, run in (("functional", args.functional), ("BIST", args.bist)):
    path = os.path.join(run, "report.json")
    try:
        report = json.load(open_input(path))
    except json.JSONDecodeError as error:
        fail(f"{path} not read: {error}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or "verdict" not in report:
        fail(f"{path} has no figure power_mw or no verdict")
    power_rows.append((activity, f"{power:.1f}", report["verdict"], os.path.normpath(run)))

# DIE OUTLINE
worst_map = max(ir_maps, key=lambda entry: entry["worst"][0])
layout = os.path.join(worst_map["run"], "layout", "final.def")
units = die = None
with open_input(layout) as stream:
    for line in itertools.islice(stream, 200):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            die = [int(value) for value in re.findall(r"-?\d+", line)]
            break
if not units or not die or len(die) < 4:
    fail(f"{layout}: no UNITS or DIEAREA in its header")
left, right = min(die[0::2]) / units, max(die[0::2]) / units
bottom, top = min(die[1::2]) / units, max(die[1::2]) / units

# MAP PICTURE
# Each bin shows the worst node that falls in it, and bins without a node of the rail stay white.
bin_size = max(right - left, top - bottom) / BINS
columns = math.ceil((right - left) / bin_size - 1e-9)
rows = math.ceil((top - bottom) / bin_size - 1e-9)
column = numpy.clip(((worst_map["x"] - left) / bin_size).astype(int), 0, columns - 1)
row = numpy.clip(((top - worst_map["y"]) / bin_size).astype(int), 0, rows - 1)
grid = numpy.full((rows, columns), -numpy.inf)
numpy.maximum.at(grid, (row, column), worst_map["drop"])

scale = max(worst_map["worst"][0], 1e-6)
stops = [stop for stop, _ in COLOURS]


def colour(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    channels = [numpy.interp(fraction, stops, [rgb[channel] for _, rgb in COLOURS]) for channel in range(3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


map_pixels = numpy.where(numpy.isfinite(grid)[..., None], colour(grid / scale), numpy.uint8(255))
map_pixels = map_pixels.repeat(PIXELS_PER_BIN, axis=0).repeat(PIXELS_PER_BIN, axis=1)
height, width = map_pixels.shape[:2]
margin = 40
image = numpy.full((height + 2 * margin, width + 2 * margin + 45, 3), 255, dtype=numpy.uint8)
image[margin - 1:margin + height + 1, margin - 1:margin + width + 1] = 0
image[margin:margin + height, margin:margin + width] = map_pixels

bar_left = margin + width + 20
bar = colour(numpy.linspace(1.0, 0.0, height))
image[margin - 1:margin + height + 1, bar_left - 1:bar_left + 26] = 0
image[margin:margin + height, bar_left:bar_left + 25] = bar[:, None, :]

worst_column = margin + int(column[numpy.argmax(worst_map["drop"])] * PIXELS_PER_BIN) + PIXELS_PER_BIN // 2
worst_row = margin + int(row[numpy.argmax(worst_map["drop"])] * PIXELS_PER_BIN) + PIXELS_PER_BIN // 2
image[worst_row - 1:worst_row + 2, max(worst_column - 8, margin):worst_column + 9] = 0
image[max(worst_row - 8, margin):worst_row + 9, worst_column - 1:worst_column + 2] = 0


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


raw = b"".join(b"\x00" + line.tobytes() for line in image)
picture = (b"\x89PNG\r\n\x1a\n"
           + chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0))
           + chunk(b"IDAT", zlib.compress(raw, 9))
           + chunk(b"IEND", b""))

# TIMING SUMMARY
timing = [
    "Timing summary",
    "==============",
    "",
    f"Slack of every timed endpoint in the sign-off run ``{os.path.normpath(args.functional)}``, from one STA "
    "session for each mode and corner on the extracted parasitics. WNS is the least slack, TNS the sum of the "
    "negative slacks, and the failing count the number of endpoints below zero, all in ns. "
    f"The setup columns count the endpoints of the roles {spoken_list(roles['max'])}, and the hold columns "
    f"those of {spoken_list(roles['min'])}.",
    "",
    ".. list-table:: Setup and hold by mode and corner",
    "   :header-rows: 1",
    "",
]
headings = ["mode", "corner", "setup WNS", "setup TNS", "failing setup endpoints", "hold WNS", "hold TNS",
            "failing hold endpoints"]
for cells in [headings] + timing_rows:
    timing += [f"   {'*' if number == 0 else ' '} - {cell}" for number, cell in enumerate(cells)]
timing += [
    "",
    "Worst paths",
    "-----------",
    "",
    f"These are the {EXCERPT_PATHS} worst setup paths at the slow corner and the {EXCERPT_PATHS} worst hold paths "
    "at the fast corner in the functional and shift modes, from the sessions' path reports, which hold the five "
    f"worst paths of each path group. Each shows the {EXCERPT_DELAYS} largest delays of its arrival, launch clock "
    "included, in path order.",
]
for mode, check, corner, paths in excerpts:
    title = f"{mode}, {check} at {corner}"
    timing += ["", title, "~" * len(title)]
    for number, path in enumerate(paths, 1):
        timing += [
            "",
            f"**{number}.** Slack {path['slack'][0]:.4f} ns ({path['slack'][1]}) in path group ``{path['group']}``, "
            f"data arrival {path['arrival']:.4f} ns against required {path['required']:.4f} ns.",
            "",
            f":startpoint: ``{path['startpoint'][0]}`` {path['startpoint'][1] or ''}".rstrip(),
            f":endpoint: ``{path['endpoint'][0]}`` {path['endpoint'][1] or ''}".rstrip(),
            "",
            "::",
            "",
            f"    {'Delay':>8}  {'Time':>8}  Description",
        ]
        timing += [f"    {delay:8.4f}  {time:8.4f}  {description}" for delay, time, description in path["delays"]]

# IR SUMMARY
drop, instance, terminal, layer, node_x, node_y = worst_map["worst"]
ir = [
    "Static IR drop",
    "==============",
    "",
    f"Static drop of the core supply VDD and rise of its ground VSS from sign-off's grid analysis at the typical "
    f"corner ({SUPPLY_V:.2f} V), in functional activity (``{os.path.normpath(args.functional)}``) and in BIST "
    f"activity (``{os.path.normpath(args.bist)}``). The VDD drop is {SUPPLY_V:.2f} V less the lowest node voltage, "
    "and the VSS rise is the highest node voltage.",
    "",
    ".. list-table:: Worst node per rail",
    "   :header-rows: 1",
    "",
]
headings = ["activity", "rail", "worst (mV)", f"of {SUPPLY_V:.2f} V (%)", "node", "location (um)"]
ir_rows = [[entry["activity"], entry["rail"], f"{entry['worst'][0]:.2f}",
            f"{entry['worst'][0] / (10.0 * SUPPLY_V):.3f}",
            f"``{entry['worst'][1]}`` {entry['worst'][2]} on {entry['worst'][3]}",
            f"({entry['worst'][4]:.2f}, {entry['worst'][5]:.2f})"] for entry in ir_maps]
for cells in [headings] + ir_rows:
    ir += [f"   {'*' if number == 0 else ' '} - {cell}" for number, cell in enumerate(cells)]
ir += ["", ".. list-table:: Power at the typical corner", "   :header-rows: 1", ""]
for cells in [["activity", "power (mW)", "sign-off verdict", "run"]] + [list(entry) for entry in power_rows]:
    ir += [f"   {'*' if number == 0 else ' '} - {cell}" for number, cell in enumerate(cells)]
ir += [
    "",
    ".. image:: ir_map.png",
    "   :width: 700",
    "",
    f"{worst_map['rail']} in {worst_map['activity']} activity, the worst of the four maps, in bins of "
    f"{bin_size:.1f} um over the die, each coloured by the worst node in it. The colour runs from dark blue at "
    f"0 mV to dark red at {drop:.2f} mV, as in the bar on the right. White bins hold no node of the rail, and "
    f"the cross marks the worst node at ({node_x:.2f}, {node_y:.2f}).",
]

# WRITE
os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "timing_summary.rst"), "w") as stream:
    stream.write("\n".join(timing) + "\n")
with open(os.path.join(args.out, "ir_summary.rst"), "w") as stream:
    stream.write("\n".join(ir) + "\n")
with open(os.path.join(args.out, "ir_map.png"), "wb") as stream:
    stream.write(picture)
print(f"release reports: timing_summary.rst, ir_summary.rst and ir_map.png in {args.out}")
