#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
from collections import defaultdict

RAILS = ("VDD", "VSS")
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}
PADS_PER_RAIL = 6
NOMINAL_SUPPLY = 1.2
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN = 10.0

# the solver merges nodes closer than half its node pitch (at most 10 um), so a via's nodes can lie
# up to 5 um off its array
VIA_REACH = 5.0


class CheckError(Exception):
    pass


# technology LEF

def lef_blocks(path):
    """top-level LAYER and VIA blocks as (kind, name, [statement words])"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")

    blocks = []
    current = None
    for line in lines:
        line = line.split("#", 1)[0].strip()
        if current is None:
            # the kit's LEF spells its vias' keyword 'Via'
            opened = re.fullmatch(r"(LAYER|VIA)\s+(\S+)(\s+DEFAULT)?", line, re.IGNORECASE)
            if opened:
                current = (opened.group(1).upper(), opened.group(2), [])
            continue
        if re.fullmatch(rf"END\s+{re.escape(current[1])}", line):
            text = " ".join(current[2])
            blocks.append((current[0], current[1], [statement.split() for statement in text.split(";")]))
            current = None
            continue
        current[2].append(line)
    if current is not None:
        raise CheckError(f"{path}: {current[0]} {current[1]} has no END")
    return blocks


def read_tech(path):
    """metal and cut layers in stack order, DC limits (mA per um of width, or per cut) and the LEF's vias"""
    order = []
    limits = {}
    vias = {}
    for kind, name, statements in lef_blocks(path):
        if kind == "VIA":
            vias[name] = lef_via(name, statements)
            continue
        layer_type = next((words[1] for words in statements if len(words) == 2 and words[0] == "TYPE"), None)
        if layer_type not in ("ROUTING", "CUT"):
            continue
        order.append((name, layer_type))
        rules = [words for words in statements if words and words[0] == "DCCURRENTDENSITY"]
        if not rules:
            limits[name] = None
            continue

        # a table by width or cut area would need a row chosen per shape, so it stops the check
        words = rules[0]
        if len(rules) > 1 or len(words) != 3 or words[1] != "AVERAGE":
            raise CheckError(f"{path}: {name}: DCCURRENTDENSITY {' '.join(words[1:])} is not one average value")
        try:
            limits[name] = float(words[2])
        except ValueError:
            raise CheckError(f"{path}: {name}: DCCURRENTDENSITY {words[2]} is not a number")
    if not any(limits.values()):
        raise CheckError(f"{path}: no layer has a DCCURRENTDENSITY")
    return order, limits, vias


def lef_via(name, statements):
    layer = None
    rects = defaultdict(list)
    for words in statements:
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT":
            values = [word for word in words[1:] if word not in ("(", ")")]
            if len(values) != 4:
                raise CheckError(f"LEF via {name}: RECT {' '.join(words[1:])} is not read")
            rects[layer].append(tuple(float(value) for value in values))
    return rects


# layout

def read_def(path, nets):
    """wires and vias of the supply nets from SPECIALNETS, in um"""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    units = None
    sections = {"VIAS": [], "SPECIALNETS": []}
    section = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if found:
                    units = float(found.group(1))
                opened = re.match(r"(VIAS|SPECIALNETS)\s+\d+\s*;", stripped)
                if opened:
                    section = opened.group(1)
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            sections[section].append(stripped)
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")

    vias = {}
    for statement in " ".join(sections["VIAS"]).split(";"):
        words = statement.split()
        if words and words[0] == "-":
            vias[words[1]] = def_via(words[1], words[2:], units)

    net_words = {}
    for statement in " ".join(sections["SPECIALNETS"]).split(" ;"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-" and words[1] in nets:
            net_words[words[1]] = words
    layout = {}
    for net in nets:
        if net not in net_words:
            raise CheckError(f"{path}: {net} is not in SPECIALNETS")
        layout[net] = special_wiring(net, net_words[net], units)
    return layout, vias


def def_via(name, words, units):
    """rectangles by layer, around the via's origin"""
    if "VIARULE" not in words:
        rects = defaultdict(list)
        for index, word in enumerate(words):
            if word == "POLYGON":
                raise CheckError(f"DEF via {name} has polygons, which are not read")
            if word == "RECT":
                numbers = [item for item in words[index + 2:index + 8] if item not in ("(", ")")]
                rects[words[index + 1]].append(tuple(float(item) / units for item in numbers[:4]))
        return rects

    values = {}
    key = None
    for word in words:
        if word == "+":
            key = None
        elif key is None:
            key = word
            values[key] = []
        else:
            values[key].append(word)
    if "PATTERN" in values:
        raise CheckError(f"DEF via {name} leaves cuts out by PATTERN, which is not read")
    bottom, cut, top = values["LAYERS"]
    cut_x, cut_y = (float(item) / units for item in values["CUTSIZE"])
    space_x, space_y = (float(item) / units for item in values["CUTSPACING"])
    rows, columns = (int(item) for item in values.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (float(item) / units for item in values.get("ORIGIN", ["0", "0"]))
    enclosure = [float(item) / units for item in values.get("ENCLOSURE", ["0"] * 4)]
    offset = [float(item) / units for item in values.get("OFFSET", ["0"] * 4)]

    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    rects = {cut: []}
    for row in range(rows):
        for column in range(columns):
            x = origin_x - half_x + column * (cut_x + space_x)
            y = origin_y - half_y + row * (cut_y + space_y)
            rects[cut].append((x, y, x + cut_x, y + cut_y))
    for layer, (grow_x, grow_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]),
                                                         (top, enclosure[2:4], offset[2:4])):
        rects[layer] = [(origin_x + shift_x - half_x - grow_x, origin_y + shift_y - half_y - grow_y,
                         origin_x + shift_x + half_x + grow_x, origin_y + shift_y + half_y + grow_y)]
    return rects


def special_wiring(net, words, units):
    """(wires as (layer, box, shape), vias as (name, x, y))"""
    wires = []
    vias = []
    marks = [index for index, word in enumerate(words)
             if word == "NEW" or word in ("ROUTED", "FIXED", "COVER", "SHIELD") and words[index - 1] == "+"]
    ends = [index if words[index] == "NEW" else index - 1 for index in marks[1:]] + [len(words)]
    for start, end in zip(marks, ends):
        piece = words[start + 1:end]
        layer, width = piece[0], float(piece[1]) / units
        shape = ""
        points = []
        position = 2
        while position < len(piece):
            word = piece[position]
            if word == "+":
                option = piece[position + 1]
                if option == "SHAPE":
                    shape = piece[position + 2]
                elif option not in ("USE", "MASK"):
                    raise CheckError(f"{net}: special wiring option {option} is not read")
                position += 3
                continue
            if word == "(":
                if piece[position + 3] != ")":
                    raise CheckError(f"{net}: a wire point with an extension is not read")
                last = points[-1] if points else (None, None)
                x, y = piece[position + 1], piece[position + 2]
                points.append((last[0] if x == "*" else float(x) / units,
                               last[1] if y == "*" else float(y) / units))
                position += 4
                continue
            if not points:
                raise CheckError(f"{net}: '{word}' in special wiring is not read")
            vias.append((word, *points[-1]))
            position += 1

        # special wires end flush at their points
        half = width / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 == y1 and x0 != x1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            elif x0 == x1 and y0 != y1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                raise CheckError(f"{net}: a special wire on {layer} from {x0, y0} to {x1, y1} is not read")
            wires.append((layer, box, shape))
    return wires, vias


def bounding(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


class Grid:
    """boxes on one layer, binned for point queries"""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, box, item):
        for column in range(math.floor(box[0] / BIN), math.floor(box[2] / BIN) + 1):
            for row in range(math.floor(box[1] / BIN), math.floor(box[3] / BIN) + 1):
                self.bins[column, row].append((box, item))

    def at(self, x, y):
        return [(box, item) for box, item in self.bins.get((math.floor(x / BIN), math.floor(y / BIN)), ())
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]]

    def near(self, x, y, reach):
        found = []
        for column in range(math.floor((x - reach) / BIN), math.floor((x + reach) / BIN) + 1):
            for row in range(math.floor((y - reach) / BIN), math.floor((y + reach) / BIN) + 1):
                found += [(box, item) for box, item in self.bins.get((column, row), ())
                          if box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach]
        return found


def index_layout(rail, wiring, def_vias, lef_vias, kinds):
    """metal of the rail by layer, tagged strap or pad, and its via arrays by cut layer"""
    wires, placed = wiring
    rings = [box for _, box, shape in wires if shape == "RING"]
    if not rings:
        raise CheckError(f"{rail} has no core ring in the layout, so its pad connections can't be told apart")
    ring = bounding(rings)

    # metal that leaves the ring's outline runs out to the pads
    def group(box, shape=""):
        outside = box[0] < ring[0] or box[1] < ring[1] or box[2] > ring[2] or box[3] > ring[3]
        return "pad" if outside and shape != "RING" else "strap"

    metal = defaultdict(Grid)
    for layer, box, shape in wires:
        metal[layer].add(box, group(box, shape))

    arrays = defaultdict(Grid)
    for name, x, y in placed:
        rects = def_vias.get(name) or lef_vias.get(name)
        if rects is None:
            raise CheckError(f"{rail}: via {name} is in neither the DEF nor the technology LEF")
        cut = [layer for layer in rects if kinds.get(layer) == "CUT"]
        if len(cut) != 1:
            raise CheckError(f"{rail}: via {name} has {len(cut)} cut layers")
        cut = cut[0]
        moved = {layer: [(x + box[0], y + box[1], x + box[2], y + box[3]) for box in boxes]
                 for layer, boxes in rects.items()}
        array = {"name": name, "cut": cut, "cuts": len(moved[cut]), "box": bounding(moved[cut]), "current": 0.0}
        for layer, boxes in moved.items():
            if kinds.get(layer) == "ROUTING":
                for box in boxes:
                    metal[layer].add(box, group(box))
                    arrays[layer, cut].add(box, array)
    return metal, arrays


def bond_size(path):
    """width and height of the bond pad's LEF macro"""
    try:
        with open(path) as handle:
            found = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.MULTILINE)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not found:
        raise CheckError(f"{path} has no SIZE")
    return float(found.group(1)), float(found.group(2))


def supply_pads(path, size):
    """bond pad boxes of the core supply pads, by rail, as {pad: box}; a bond pad is named after its pad"""
    units = None
    masters = {}
    origins = {}
    section = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
            if found:
                units = float(found.group(1))
            if re.match(r"COMPONENTS\s+\d+\s*;", stripped):
                section = True
                continue
            if not section:
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            found = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", stripped)
            if found:
                masters[found.group(1)] = found.group(2)
                origins[found.group(1)] = (float(found.group(3)), float(found.group(4)))
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    pads = {rail: {} for rail in RAILS}
    for name, master in masters.items():
        if master not in SUPPLY_PADS:
            continue
        bond = "IO_BOND_" + name
        if bond not in origins:
            raise CheckError(f"{path}: supply pad {name} has no bond pad {bond}")
        x, y = (value / units for value in origins[bond])
        pads[SUPPLY_PADS[master]][name] = (x, y, x + size[0], y + size[1])
    for rail in RAILS:
        if len(pads[rail]) != PADS_PER_RAIL:
            raise CheckError(f"{path}: {len(pads[rail])} {rail} pads, expected {PADS_PER_RAIL}")
    return pads


def pad_currents(path, boxes, scale):
    """current into the grid at each pad, in mA: every resistor with one node on the bond pad and one off it"""
    currents = {name: 0.0 for name in boxes}
    for line, row in enumerate(read_csv(path, CURRENT_HEADER), start=2):
        x0, y0, x1, y1 = (number(row[index], path, line) for index in (1, 2, 4, 5))
        for name, box in boxes.items():
            first = box[0] <= x0 <= box[2] and box[1] <= y0 <= box[3]
            second = box[0] <= x1 <= box[2] and box[1] <= y1 <= box[3]
            if first != second:
                currents[name] += abs(number(row[6], path, line)) * 1e3 * scale
    return currents


def run_power(folder, rail):
    """the rail's total power from the solver's log, in W"""
    log = os.path.join(folder, rail + ".log")
    if not os.path.isfile(log):
        raise CheckError(f"{log} is missing")
    with open(log) as handle:
        found = re.search(r"Total power\s*:\s*(\S+)\s*W", handle.read())
    if not found:
        raise CheckError(f"{log} gives no total power")
    return number(found.group(1), log, 0)


def solved_layout(folder, layout):
    """fails unless the run whose ir folder is read took exactly this layout"""
    report = os.path.join(folder, os.pardir, "report.json")
    try:
        with open(report) as handle:
            inputs = json.load(handle).get("inputs", {})
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {report}: {error}")
    recorded = [digest for name, digest in inputs.items() if os.path.normpath(name) == os.path.normpath(layout)]
    if not recorded:
        raise CheckError(f"{report} lists no input {layout}")
    digest = hashlib.sha256()
    with open(layout, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != recorded[0]:
        raise CheckError(f"the run in {folder} solved another layout than {layout}")
    return recorded[0]


# solver results

def read_csv(path, header):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [name.strip() for name in rows[0]] != header:
        raise CheckError(f"{path}: header {rows[0] if rows else 'missing'}, expected {header}")
    if len(rows) < 2:
        raise CheckError(f"{path} has no data rows")
    for line, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            raise CheckError(f"{path}:{line}: {len(row)} fields, the header has {len(header)}")
    return rows[1:]


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{path}:{line}: '{text}' is not a number")
    if not math.isfinite(value):
        raise CheckError(f"{path}:{line}: '{text}' is not a finite number")
    return value


def run_supply(folder):
    """the supply that the solver held VDD's pads at, from its log, or the nominal one"""
    log = os.path.join(folder, "VDD.log")
    if os.path.isfile(log):
        with open(log) as handle:
            found = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", handle.read())
        if found:
            return number(found.group(1), log, 0), "the run's supply"
    return NOMINAL_SUPPLY, "nominal"


def worst_drop(path, rail, supply):
    worst = None
    for line, row in enumerate(read_csv(path, VOLTAGE_HEADER), start=2):
        voltage = number(row[5], path, line)
        drop = supply - voltage if rail == "VDD" else voltage
        if worst is None or drop > worst[0]:
            worst = (drop, f"{row[0]}/{row[1]} at ({row[3]}, {row[4]})")
    return worst


def judge_currents(path, rail, metal, arrays, order, limits, scale, share):
    """(judged rows as (ratio, class, layer, mA, limit mA, place), rows left to the cells by layer)"""
    names = [name for name, _ in order]
    kinds = dict(order)
    judged = []
    unjudged = defaultdict(list)
    loaded = {}

    for line, row in enumerate(read_csv(path, CURRENT_HEADER), start=2):
        layer0, layer1 = row[0].strip(), row[3].strip()
        x0, y0, x1, y1 = (number(row[index], path, line) for index in (1, 2, 4, 5))
        current = abs(number(row[6], path, line)) * 1e3 * scale
        for layer in (layer0, layer1):
            if kinds.get(layer) != "ROUTING":
                raise CheckError(f"{path}:{line}: {layer} is not a metal layer of the technology LEF")

        if layer0 != layer1:
            low, high = sorted((names.index(layer0), names.index(layer1)))
            if high - low != 2 or kinds[names[low + 1]] != "CUT":
                raise CheckError(f"{path}:{line}: a via from {layer0} to {layer1} skips a layer")
            cut = names[low + 1]
            found = {id(array): array for _, array in
                     arrays[layer0, cut].at(x0, y0) + arrays[layer1, cut].at(x1, y1)}
            if not found:
                found = {id(array): array for _, array in arrays[layer0, cut].near(x0, y0, VIA_REACH)
                         + arrays[layer1, cut].near(x1, y1, VIA_REACH)}
            if not found:
                unjudged[cut].append((current, f"{rail} {cut} ({x0:.2f}, {y0:.2f})"))
                continue

            # the solver splits an array into cuts and merges close ones, so the array's rows are summed
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            array = min(found.values(), key=lambda item: distance(item["box"], middle))
            array["current"] += current
            loaded[id(array)] = array
            continue

        # the solver's own rule: a connection is as wide as its shape across the longer step
        along_x = abs(x1 - x0) > abs(y1 - y0)
        start = metal[layer0].at(x0, y0)
        end = metal[layer0].at(x1, y1)
        both = [(box, item) for box, item in start if box[0] <= x1 <= box[2] and box[1] <= y1 <= box[3]]
        if both:
            width = max(across(box, along_x) for box, _ in both)
            group = "pad" if any(item == "pad" for _, item in both) else "strap"
        elif start and end:
            width = min(max(across(box, along_x) for box, _ in start), max(across(box, along_x) for box, _ in end))
            group = "pad" if any(item == "pad" for _, item in start + end) else "strap"
        else:
            unjudged[layer0].append((current, f"{rail} {layer0} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"))
            continue
        if limits[layer0] is None:
            raise CheckError(f"{path}:{line}: {layer0} has no DCCURRENTDENSITY in the technology LEF")
        limit = share * limits[layer0] * width
        judged.append((current / limit, group, layer0, current, limit,
                       f"{rail} {layer0} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {width:g} um wide"))

    for array in loaded.values():
        cut = array["cut"]
        if limits[cut] is None:
            raise CheckError(f"{path}: {cut} has no DCCURRENTDENSITY in the technology LEF")
        limit = share * limits[cut] * array["cuts"]
        box = array["box"]
        judged.append((array["current"] / limit, "via", cut, array["current"], limit,
                       f"{rail} {array['name']} at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}),"
                       f" {array['cuts']} cuts"))
    return judged, unjudged


def across(box, along_x):
    return box[3] - box[1] if along_x else box[2] - box[0]


def distance(box, point):
    return math.hypot((box[0] + box[2]) / 2 - point[0], (box[1] + box[3]) / 2 - point[1])


def main():
    parser = argparse.ArgumentParser(description="static IR drop and supply electromigration at a scaled power")
    parser.add_argument("ir_folder", help="the sign-off run's ir folder")
    parser.add_argument("--def", dest="def_file", help="the layout that the run solved (default: ../layout/final.def)")
    parser.add_argument("--layout", help="the final DEF, which must be the one that the run took")
    parser.add_argument("--report", help="also write the results to this file")
    parser.add_argument("--lef", default=os.environ.get("TECH_LEF"), help="technology LEF (default: $TECH_LEF)")
    parser.add_argument("--bond-lef", help="bond pad LEF (default: $PLATFORM_DIR/lef/bondpad_70x70.lef)")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's")
    parser.add_argument("--drop-limit", type=float, default=2.0, help="percent of the supply")
    parser.add_argument("--em-share", type=float, default=0.7, help="share of the LEF DC limit")
    parser.add_argument("--supply", type=float, help="volts (default: the run's, else 1.2)")
    parser.add_argument("--worst", type=int, default=10)
    arguments = parser.parse_args()
    def_file = arguments.def_file or os.path.join(arguments.ir_folder, os.pardir, "layout", "final.def")
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    if not arguments.bond_lef and os.environ.get("PLATFORM_DIR"):
        arguments.bond_lef = os.path.join(os.environ["PLATFORM_DIR"], "lef", "bondpad_70x70.lef")
    if not arguments.bond_lef:
        print("FAIL PLATFORM_DIR is not set and no --bond-lef is given")
        return 1
    if not arguments.lef:
        print("FAIL TECH_LEF is not set and no --lef is given")
        return 1

    try:
        if arguments.layout:
            digest = solved_layout(arguments.ir_folder, arguments.layout)
            say(f"layout {arguments.layout}, sha256 {digest[:16]}, solved by {os.path.normpath(arguments.ir_folder)}")
        order, limits, lef_vias = read_tech(arguments.lef)
        kinds = dict(order)
        layout, def_vias = read_def(def_file, RAILS)
        pads = supply_pads(def_file, bond_size(arguments.bond_lef))
        supply, source = (arguments.supply, "given") if arguments.supply else run_supply(arguments.ir_folder)
        drops = {}
        judged = []
        unjudged = {}
        currents = {}
        powers = {}
        for rail in RAILS:
            base = os.path.join(arguments.ir_folder, rail)
            drops[rail] = worst_drop(base + ".voltage.csv", rail, supply)
            metal, arrays = index_layout(rail, layout[rail], def_vias, lef_vias, kinds)
            rows, left = judge_currents(base + ".current.csv", rail, metal, arrays, order, limits,
                                        arguments.scale, arguments.em_share)
            judged += rows
            unjudged[rail] = left
            currents[rail] = pad_currents(base + ".current.csv", pads[rail], arguments.scale)
            powers[rail] = run_power(arguments.ir_folder, rail)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    say(f"power of the workload {powers['VDD'] * 1e3:.1f} mW, judged at {arguments.scale:g} times"
        f" ({powers['VDD'] * 1e3 * arguments.scale:.1f} mW)")

    # the drop scales with the power because the grid is linear
    for rail in RAILS:
        drop, where = drops[rail]
        drop_mv = drop * arguments.scale * 1e3
        percent = 100 * drop * arguments.scale / supply
        say(f"{rail}: worst drop {drop_mv:.2f} mV, {percent:.3f}% of {supply:g} V ({source}), at {where}")
        say(f"FIGURE ir_drop_125_{rail}_pct {percent:.3f}")
        if percent > arguments.drop_limit:
            failures.append(f"{rail} drops {percent:.3f}%, over {arguments.drop_limit:g}%")

    # current of each core pad, which must add up to the rail's current
    say(f"core pad currents at {arguments.scale:g} times the power, in mA:")
    for rail in RAILS:
        expected = powers[rail] / supply * 1e3 * arguments.scale
        total = sum(currents[rail].values())
        for name, current in sorted(currents[rail].items()):
            say(f"  {rail} {name:14} {current:7.2f}")
        say(f"  {rail} all pads       {total:7.2f} (the rail's {expected:.2f})")
        if abs(total - expected) > 0.02 * expected:
            failures.append(f"the {rail} pads carry {total:.2f} mA, the rail {expected:.2f} mA")
        say(f"FIGURE pad_current_max_{rail}_ma {max(currents[rail].values()):.2f}")

    worst = {}
    for row in judged:
        if (row[1], row[2]) not in worst or row[0] > worst[row[1], row[2]][0]:
            worst[row[1], row[2]] = row
    for group in ("strap", "via", "pad"):
        if not any(key[0] == group for key in worst):
            failures.append(f"no {group} was found to judge")
    counts = defaultdict(int)
    for row in judged:
        counts[row[1], row[2]] += 1
    say(f"electromigration at {arguments.scale:g} times the power, against {arguments.em_share:g} of the DC limit:")
    for group in ("strap", "via", "pad"):
        rows = [row for row in judged if row[1] == group]
        if rows:
            ratio, _, layer, current, limit, place = max(rows)
            say(f"  worst {group:5} ratio {ratio:.3f} ({current:.3f} mA against {limit:.3f} mA) on {layer} at {place}")
    for (group, layer), row in sorted(worst.items()):
        say(f"{group:5} {layer:9} {counts[group, layer]:7} judged, worst ratio {row[0]:.3f}"
            f" ({row[3]:.3f} mA against {row[4]:.3f} mA) at {row[5]}")
    for rail in RAILS:
        for layer, rows in sorted(unjudged[rail].items()):
            current, place = max(rows)
            say(f"not judged: {len(rows)} {rail} rows on {layer} in cell, macro or pad metal,"
                f" up to {current:.3f} mA at {place}")

    worst_ratio = max(row[0] for row in judged)
    say(f"FIGURE em_worst_ratio {worst_ratio:.3f}")
    over = sum(1 for row in judged if row[0] > 1)
    if over:
        failures.append(f"{over} wires or via arrays carry more than {arguments.em_share:g} of the DC limit")

    say(f"worst {arguments.worst} at {arguments.scale:g} times the power,"
        f" against {arguments.em_share:g} of the DC limit:")
    for ratio, group, layer, current, limit, place in sorted(judged, reverse=True)[:arguments.worst]:
        say(f"  {ratio:6.3f}  {group:5} {current:8.3f} mA / {limit:8.3f} mA  {place}")

    for failure in failures:
        say(f"FAIL {failure}")
    say("FAIL" if failures else "PASS")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
