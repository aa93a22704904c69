#!/usr/bin/env python3
import argparse
import filecmp
import hashlib
import json
import os
import re
import sys

CORNERS = ["slow", "typ", "fast"]
CAPACITANCE_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
MODES = ["func", "shift", "bist"]
LOAD_PARTS = ["abstract", "netlist", "scan"]
TIMING_BOUND_NS = 0.010
LAYOUT_ONLY_KEPT = ("bondpad_70x70", "sg13g2_antennanp")

# messages of a loading session that fail the hand-off: errors, and anything missing or not found
LOAD_FAULTS = [
    r"\[ERROR", r"^Error", r"LOAD-FAULT",
    r"\bhas no (pin|node|net|port|instance|cell|library cell|master)\b",
    r"\bnot found\b", r"\bno such\b", r"\bcannot find\b", r"\bcould not find\b", r"\bnot defined\b",
    r"\b(missing|unknown|undefined|unresolved|unlinked)\b", r"\bblack box", r"\bno (liberty|timing) (cell|model)",
    r"^Found [1-9]\d* (partially )?unannotated", r"\bnames otherwise\b",
]
# the tool's note of each file read or written, whose origin it may call unknown
FILE_NOTE = r"^(read|wrote) \S+ (sha256=\w+ )?generated-by: "
COMPARED_OUTPUT = ("spi_miso", "spi_sck")
BOARD_LOAD_PF = 10.0

failures = []
HANDOFF = ["build/handoff"]
PART = ["blanes_corr"]
NETLIST = {}


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Ports {name: (direction, use, layers)}, die, keep-out rectangles by layer, nets with wires, all nets."""
    ports = {}
    die = None
    units = 1000.0
    blockages = {}
    wired = set()
    nets = set()
    section = None
    statement = ""
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    die = [int(value) / units for value in re.findall(r"-?\d+", stripped)]
                elif re.match(r"(PINS|BLOCKAGES|NETS|SPECIALNETS) ", stripped):
                    section = stripped.split()[0]
                continue
            if stripped == f"END {section}":
                section = None
                continue

            if section == "PINS":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                text, statement = statement, ""
                name = re.match(r"\s*- (\S+)", text).group(1)
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                use = re.search(r"\+ USE (\w+)", text)
                ports[unescape(name)] = (direction.group(1) if direction else "INPUT",
                                         use.group(1) if use else "SIGNAL",
                                         set(re.findall(r"\+ LAYER (\S+)", text)))
            elif section == "BLOCKAGES":
                match = re.match(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    rectangle = [int(value) / units for value in match.groups()[1:]]
                    blockages.setdefault(match.group(1), []).append(rectangle)
            else:
                # a net counts once its statement ends: wired, and not a supply
                if stripped.startswith("- "):
                    net, has_wire, supply = unescape(stripped.split()[1]), False, False
                    nets.add(net)
                if net is None:
                    continue
                has_wire = has_wire or bool(re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD|NOSHIELD)\b", stripped))
                supply = supply or bool(re.search(r"\+ USE (POWER|GROUND)\b", stripped))
                if stripped.endswith(";"):
                    if has_wire and not supply:
                        wired.add(net)
                    net = None
    return ports, die, blockages, wired, nets


def read_lef(path):
    """{pin: layers}, size, obstructions by layer, of the one macro."""
    pins = {}
    obstructions = {}
    size = None
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = set()
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "END" and pin and words[1:] == [pin]:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
                if pin:
                    pins[pin].add(layer)
            elif words[0] == "RECT" and in_obstruction:
                obstructions.setdefault(layer, []).append([float(value) for value in words[1:5]])
    return pins, size, obstructions


def covered(rectangle, rectangles, step=5.0):
    """Whether points on a grid over the rectangle all lie in the union of the rectangles."""
    x0, y0, x1, y1 = rectangle
    count_x = max(2, int((x1 - x0) / step) + 1)
    count_y = max(2, int((y1 - y0) / step) + 1)
    for i in range(count_x):
        x = x0 + (x1 - x0) * (i + 0.5) / count_x
        for j in range(count_y):
            y = y0 + (y1 - y0) * (j + 0.5) / count_y
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in rectangles):
                return False
    return True


def read_liberty(path):
    """Pins of the one cell {pin: {"direction", "timing": [(related, type, early, tables)]}}, pg pins, templates."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    token = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);"
                       r"|(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)\s*;", re.S)
    stack = []
    cells = {}
    for match in token.finditer(text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {},
                     "complex": {}, "children": []}
            if stack:
                stack[-1]["children"].append(group)
            stack.append(group)
            if group["kind"] == "cell":
                cells[group["name"]] = group
        elif match.group(0) == "}":
            if stack:
                stack.pop()
        elif match.group(3) and stack:
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5) and stack:
            stack[-1]["complex"][match.group(5)] = match.group(6)
    if len(cells) != 1:
        return None, None, None
    cell = next(iter(cells.values()))
    pins = {}
    supplies = set()

    def walk(group):
        for child in group["children"]:
            if child["kind"] == "pin":
                timing = []
                for arc in child["children"]:
                    if arc["kind"] != "timing":
                        continue
                    # the model writer puts the early times in the groups with an sdf_cond
                    tables = {table["kind"]: (table["name"], table["complex"].get("values", ""))
                              for table in arc["children"]}
                    timing.append((arc["attributes"].get("related_pin", ""), arc["attributes"].get("timing_type", ""),
                                   "sdf_cond" in arc["attributes"], tables))
                pins[child["name"]] = {"direction": child["attributes"].get("direction",
                                                                            group["attributes"].get("direction", "")),
                                       "timing": timing}
            elif child["kind"] == "bus":
                walk(child)
            elif child["kind"] == "pg_pin":
                supplies.add(child["name"])

    walk(cell)
    templates = {}
    for template in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        body = template.group(2)
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indices = {key: [float(value) for value in values.strip('"').split(",")]
                   for key, values in re.findall(r"(index_\d)\s*\(\s*(\"[^\"]*\")\s*\)", body)}
        templates[template.group(1)] = (variables, indices)
    return pins, supplies, templates


def budgets(path):
    """Ports with a delay budget in an SDC written by write_sdc, less those under a false path: {port: clock}."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    inputs, outputs, false = {}, {}, set()
    for line in text.splitlines():
        match = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]", line)
        if match:
            (inputs if match.group(1) == "input" else outputs)[match.group(3)] = match.group(2)
        elif line.startswith("set_false_path") and not re.search(r"-(setup|hold)\b", line):
            if re.fullmatch(r"set_false_path\s+-(from|to)\s+(\[list .*\]|\[get_ports .*\])\s*", line.strip()):
                false.update(re.findall(r"get_ports \{(\S+)\}", line))
    return ({port: clock for port, clock in inputs.items() if port not in false},
            {port: clock for port, clock in outputs.items() if port not in false})


def clock_to_output(pins, templates, port, clock):
    """Late rising clock-to-output at the smallest clock slew and the board load, in ns."""
    for related, kind, early, tables in pins.get(port, {}).get("timing", []):
        if related != clock or kind != "rising_edge" or early or "cell_rise" not in tables:
            continue
        template, values = tables["cell_rise"]
        variables, indices = templates.get(template, ({}, {}))
        if variables.get("variable_2") != "total_output_net_capacitance":
            return None
        loads = indices["index_2"]
        row = [float(value) for value in re.findall(r"\"([^\"]*)\"", values)[0].split(",")]
        if len(row) != len(loads):
            return None
        position = max([i for i in range(len(loads) - 1) if loads[i] <= BOARD_LOAD_PF] or [0])
        share = (BOARD_LOAD_PF - loads[position]) / (loads[position + 1] - loads[position])
        return row[position] + share * (row[position + 1] - row[position])
    return None


def instances(path):
    """{name: master} of the netlist's top module"""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            found[unescape(name)] = master
    return found


def unloaded(handoff, driver):
    """whether the net on a driver pin of the hand-off netlist has no other pin"""
    path = os.path.join(handoff, f"{PART[0]}.v")
    if not os.path.isfile(path):
        return False
    if "text" not in NETLIST:
        with open(path) as handle:
            NETLIST["text"] = handle.read()
    text = NETLIST["text"]
    instance, pin = driver.rsplit("/", 1)
    # an escaped name is written with its brackets as they are, or, by some writers, with them escaped too
    if re.fullmatch(r"\w+", instance):
        forms = [instance]
    else:
        forms = ["\\" + instance, "\\" + re.sub(r"([\[\]])", r"\\\1", instance)]
    block = None
    for escaped in forms:
        block = re.search(r"\s" + re.escape(escaped) + r"\s*\(([^;]*)\);", text)
        if block:
            break
    if not block:
        return False
    connection = re.search(r"\." + pin + r"\(\s*([^()\s]+)\s*\)", block.group(1))
    if not connection:
        return False
    net = connection.group(1)
    uses = len(re.findall(r"(?<![\w\\])" + re.escape(net) + r"(?![\w\[])", text))
    declared = len(re.findall(r"^\s*wire\s+" + re.escape(net) + r"\s*;", text, re.MULTILINE))
    return uses - declared == 1


def check_load_log(path, *parts):
    """every line of a loading session's log against LOAD_FAULTS, and the closing line of each session in it"""
    if not check(os.path.isfile(path), f"{os.path.basename(path)} is missing"):
        return []
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    # Drivers without parasitics that are no fault: the open outputs of spare cells, the ports and the
    # pads' outside pins, whose nets to the bond pads have no wire and which sign-off leaves out too, and
    # outputs that drive no load.
    excused = set()
    for index, line in enumerate(lines):
        found = re.match(r"^Found (\d+) unannotated drivers\.", line)
        if found:
            names = []
            for listed in lines[index + 1:]:
                if not listed.startswith(" "):
                    break
                names.append(unescape(listed.strip()))
            kinds = {"spare": 0, "port": 0, "pad": 0, "unloaded": 0}
            for name in names:
                if "spare_" in name:
                    kinds["spare"] += 1
                elif "/" not in name:
                    kinds["port"] += 1
                elif name.endswith("/pad"):
                    kinds["pad"] += 1
                elif unloaded(HANDOFF[0], name):
                    kinds["unloaded"] += 1
            if len(names) == int(found.group(1)) and sum(kinds.values()) == len(names):
                excused.add(index)
                print(f"{os.path.basename(path)}: {len(names)} unannotated drivers: {kinds['spare']} open outputs of spare "
                      f"cells, {kinds['port']} ports, {kinds['pad']} pad pins, {kinds['unloaded']} outputs without a load")
    faults = [line for index, line in enumerate(lines)
              if index not in excused and not re.match(FILE_NOTE, line)
              and any(re.search(pattern, line) for pattern in LOAD_FAULTS)]
    for line in faults[:10]:
        check(False, f"{os.path.basename(path)}: {line.strip()[:200]}")
    if len(faults) > 10:
        check(False, f"{os.path.basename(path)}: {len(faults) - 10} more such messages")
    for part in parts:
        check(f"load {part}: 0 faults" in lines, f"{os.path.basename(path)} does not end with 'load {part}: 0 faults'")
    warnings = sum(1 for line in lines if re.match(r"\[?WARNING|Warning", line))
    print(f"{os.path.basename(path)}: {len(lines)} lines, {len(faults)} faults, {warnings} warnings of other kinds")
    return lines


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def signoff_timing(path, layout):
    """{(mode, corner): {"setup": ns, "hold": ns}} of a sign-off report, which must have judged this layout"""
    with open(path) as handle:
        report = json.load(handle)
    judged = [recorded for name, recorded in report.get("inputs", {}).items()
              if os.path.realpath(name) == os.path.realpath(layout)]
    if not check(judged, f"{path} names no {layout} among its inputs"):
        return {}
    if not check(judged[0] == digest(layout), f"{path} judged another {layout} (sha256 {judged[0][:16]})"):
        return {}
    figures = {}
    for name, value in report.get("figures", {}).items():
        match = re.fullmatch(r"(setup|hold)_slack_([a-z]+)_([a-z]+)_\w+_ns", name)
        if match and match.group(2) in MODES and match.group(3) in CORNERS:
            figures.setdefault((match.group(2), match.group(3)), {})[match.group(1)] = value
    return figures


def compare_timing(lines, signoff):
    """the views' worst setup and hold in each mode and corner against sign-off's, within TIMING_BOUND_NS"""
    views = {}
    for line in lines:
        match = re.match(r"load timing (\w+) (\w+): setup (\S+) ns at \S+, hold (\S+) ns at \S+$", line)
        if match:
            views[(match.group(1), match.group(2))] = {"setup": float(match.group(3)), "hold": float(match.group(4))}
    print("worst slack in ns, sign-off against the views, and the difference in ps")
    print(f"{'mode':6} {'corner':6} {'setup':>8} {'views':>8} {'ps':>6}   {'hold':>8} {'views':>8} {'ps':>6}")
    for mode in MODES:
        for corner in CORNERS:
            ours, theirs = views.get((mode, corner)), signoff.get((mode, corner))
            if not check(ours and theirs and set(theirs) == {"setup", "hold"},
                         f"{mode} {corner}: no figure of the views or of sign-off to compare"):
                continue
            cells = []
            for kind in ("setup", "hold"):
                difference = ours[kind] - theirs[kind]
                cells.append(f"{theirs[kind]:8.4f} {ours[kind]:8.4f} {difference * 1000:+6.1f}")
                check(abs(difference) <= TIMING_BOUND_NS + 5e-5,
                      f"{mode} {corner} {kind}: views {ours[kind]:.4f} ns, sign-off {theirs[kind]:.4f} ns, "
                      f"{difference * 1000:+.1f} ps apart, more than {TIMING_BOUND_NS * 1000:.0f} ps")
            print(f"{mode:6} {corner:6} {cells[0]}   {cells[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("flow")
    parser.add_argument("--signoff", required=True, help="report.json of sign-off's timing of the same layout")
    parser.add_argument("--part", default="blanes_corr", help="the part, whose name the views' files carry")
    arguments = parser.parse_args()
    handoff, flow = arguments.handoff, arguments.flow
    HANDOFF[0] = handoff
    PART[0] = part = arguments.part

    layout = os.path.join(flow, "7_final.def")
    if not os.path.isfile(layout):
        print(f"FAIL {layout} is missing")
        return 1
    ports, die, blockages, wired, nets = read_def(layout)
    check(ports and die, "the final DEF has no pins or no die area")
    signals = {name for name, (_, use, _) in ports.items() if use not in ("POWER", "GROUND")}
    supplies = set(ports) - signals

    # the GDS is the layout's own file; the netlist is the routed one with bond pads and antenna diodes
    path = os.path.join(handoff, f"{part}.gds")
    if check(os.path.isfile(path), f"{part}.gds is missing"):
        check(filecmp.cmp(path, os.path.join(flow, "7_final.gds"), shallow=False), f"{part}.gds differs from 7_final.gds")
    for name, reference in ((f"{part}.v", "7_final.v"), (f"{part}_scan.v", None)):
        netlist = os.path.join(handoff, name)
        if not check(os.path.isfile(netlist), f"{name} is missing"):
            continue
        with open(netlist) as handle:
            text = handle.read()
        check(re.search(r"\bsg13g2_sdf\w+\s", text), f"{name} holds no scan flip-flop")
        header = re.search(r"module\s+blanes_corr\s*\(([^;]*)\);", text)
        listed = {unescape(port) for port in re.findall(r"[\w\\\[\]]+", header.group(1))} if header else set()
        buses = {port.split("[")[0] for port in signals}
        check(header and buses <= listed, f"{name} lacks ports {sorted(buses - listed)}")
        print(f"{name}: {len(re.findall(r'sg13g2_sdf', text))} scan flip-flops")
        if reference and check(os.path.isfile(os.path.join(flow, reference)), f"{reference} is missing"):
            cells = {key: value for key, value in instances(netlist).items() if value not in LAYOUT_ONLY_KEPT}
            check(cells == instances(os.path.join(flow, reference)),
                  f"{name} has other cells than {reference} besides bond pads and antenna diodes")

    # abstract
    lef = os.path.join(handoff, f"{part}.lef")
    if check(os.path.isfile(lef), f"{part}.lef is missing"):
        pins, size, obstructions = read_lef(lef)
        check(size and abs(size[0] - (die[2] - die[0])) < 0.01 and abs(size[1] - (die[3] - die[1])) < 0.01,
              f"LEF size {size} is not the die's")
        missing = sorted(set(ports) - set(pins))
        check(not missing, f"LEF lacks pins {missing}")
        for name, (_, _, layers) in ports.items():
            if name in pins:
                check(pins[name] == layers, f"LEF pin {name} on {sorted(pins[name])}, the layout has {sorted(layers)}")
        metals = [layer for layer in blockages if re.fullmatch(r"(Top)?Metal\d", layer)]
        check(metals, "the final DEF has no routing keep-out")
        for layer in metals:
            for rectangle in blockages[layer]:
                check(covered(rectangle, obstructions.get(layer, [])),
                      f"LEF leaves the keep-out {rectangle} open on {layer}")
        print(f"lef: {len(pins)} pins of {len(ports)}, keep-out checked on {len(metals)} layers")

    # timing models
    func_sdc = os.path.join(handoff, f"{part}_func.sdc")
    inputs, outputs = budgets(func_sdc) if os.path.isfile(func_sdc) else ({}, {})
    check(inputs and outputs, f"no port budgets found in {part}_func.sdc")
    delays = {}
    for corner in CORNERS:
        path = os.path.join(handoff, f"{part}_{corner}.lib")
        if not check(os.path.isfile(path), f"{part}_{corner}.lib is missing"):
            continue
        pins, pg_pins, templates = read_liberty(path)
        if not check(pins is not None, f"{corner}: the Liberty file does not hold exactly one cell"):
            continue
        missing = sorted(signals - set(pins))
        check(not missing, f"{corner}: Liberty lacks ports {missing}")
        check(supplies <= pg_pins, f"{corner}: Liberty lacks supply pins {sorted(supplies - pg_pins)}")
        for port, clock in inputs.items():
            kinds = {kind for related, kind, _, _ in pins.get(port, {}).get("timing", []) if related == clock}
            check(any(kind.startswith("setup") for kind in kinds) and any(kind.startswith("hold") for kind in kinds),
                  f"{corner}: input {port} has no setup and hold arcs to {clock}")
        for port, clock in outputs.items():
            kinds = {kind for related, kind, _, _ in pins.get(port, {}).get("timing", []) if related == clock}
            check(kinds & {"rising_edge", "falling_edge"}, f"{corner}: output {port} has no arc from {clock}")
        delay = clock_to_output(pins, templates, *COMPARED_OUTPUT)
        if check(delay is not None, f"{corner}: no late arc from {COMPARED_OUTPUT[1]} to {COMPARED_OUTPUT[0]} by load"):
            delays[corner] = delay
        print(f"liberty {corner}: {len(pins)} ports, arcs checked for {len(inputs)} inputs and {len(outputs)} outputs")

    # the same arc at each corner
    if len(delays) == len(CORNERS):
        print("clock to output, %s from %s at %.0f pF: %s" % (COMPARED_OUTPUT[0], COMPARED_OUTPUT[1], BOARD_LOAD_PF,
              ", ".join(f"{corner} {delays[corner]:.3f} ns" for corner in CORNERS)))
        check(delays["slow"] > delays["typ"] > delays["fast"],
              "clock to output does not fall from the slow to the typical to the fast model")
    else:
        check(False, "clock to output could not be compared over the corners")

    # parasitics at each extraction corner
    for corner in CORNERS:
        name = f"{part}_{corner}.spef"
        spef = os.path.join(handoff, name)
        if not check(os.path.isfile(spef), f"{name} is missing"):
            continue
        names = {}
        extracted = set()
        scale = None
        with open(spef) as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    net = line.split()[1]
                    extracted.add(unescape(names.get(net, net)))
                elif re.match(r"\*\d+ ", line):
                    index, net = line.split(None, 1)
                    names[index] = net.strip()
                elif line.startswith("*C_UNIT"):
                    words = line.split()
                    scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}.get(words[2].upper(), float("nan"))
        check(scale is not None and abs(scale - CAPACITANCE_SCALE[corner]) < 1e-9,
              f"{name}: capacitance unit {scale} pF, expected {CAPACITANCE_SCALE[corner]} pF")
        missing = sorted(wired - extracted)
        check(not missing, f"{name} lacks {len(missing)} routed nets, first {missing[:5]}")
        foreign = sorted(extracted - nets)
        check(not foreign, f"{name} holds {len(foreign)} nets that the layout lacks, first {foreign[:5]}")
        print(f"{name}: {len(extracted)} nets, {len(wired)} routed nets in the layout, unit {scale} pF")

    # constraints by mode
    for mode in MODES:
        path = os.path.join(handoff, f"{part}_{mode}.sdc")
        if not check(os.path.isfile(path), f"{part}_{mode}.sdc is missing"):
            continue
        with open(path) as handle:
            text = handle.read()
        clocks = re.findall(r"create_clock -name (\S+)", text)
        propagated = re.findall(r"set_propagated_clock \[get_clocks \{(\S+)\}\]", text)
        check(clocks, f"{mode}: no clocks in the SDC")
        check(set(clocks) <= set(propagated), f"{mode}: clocks {sorted(set(clocks) - set(propagated))} are ideal")
        print(f"sdc {mode}: {len(clocks)} propagated clocks")

    # the sessions that loaded the views as chip integration does
    for part in LOAD_PARTS:
        check_load_log(os.path.join(handoff, f"load_{part}.log"), part)

    # the views timed in sign-off's timer, against sign-off's own timing of the layout
    lines = check_load_log(os.path.join(handoff, "load_timing.log"),
                           *[f"timing {mode} {corner}" for mode in MODES for corner in CORNERS])
    signoff = {}
    if check(os.path.isfile(arguments.signoff), f"sign-off report {arguments.signoff} is missing"):
        signoff = signoff_timing(arguments.signoff, layout)
    if lines and signoff:
        compare_timing(lines, signoff)

    for failure in failures:
        print(f"FAIL {failure}")
    print("hand-off views complete" if not failures else f"{len(failures)} faults in the hand-off views")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
