#!/usr/bin/env python3
import argparse
import os
import re
import sys

EDGES = ["west", "south", "east", "north"]
CORE_SUPPLIES = {"VDD", "VSS"}


def fail(message):
    print(f"pinout: {message}", file=sys.stderr)
    sys.exit(1)


def board(path):
    """the board's driver at every input and load at every output, from the constraints"""
    with open(path) as handle:
        text = handle.read()
    driver = re.search(r"^set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]", text, re.MULTILINE)
    load = re.search(r"^set_load\s+(\S+)\s+\[all_outputs\]", text, re.MULTILINE)
    if not driver or not load:
        fail(f"{path} sets no driving cell on all inputs or no load on all outputs")
    return driver.group(1), float(load.group(1))


def read_lef(path, masters):
    """Adds {name: (class, width, height)} of every macro in a LEF file."""
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = ["", 0.0, 0.0]
            elif name and words[0] == "CLASS":
                masters[name][0] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name][1] = float(words[1])
                masters[name][2] = float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def read_def(path, wanted):
    """Die, pins, placed components of the wanted masters, and the connections of port nets."""
    die = None
    units = None
    pins = {}
    components = {}
    connections = {}
    section = None
    statement = ""
    net = None
    net_done = True
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    die = numbers
                elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
                    section = stripped.split()[0]
                continue
            if stripped == f"END {section}":
                section = None
                continue

            if section in ("COMPONENTS", "PINS"):
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                text, statement = statement, ""
                if section == "COMPONENTS":
                    match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if match and match.group(2) in wanted:
                        components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                      match.group(5))
                else:
                    match = re.match(r"\s*- (\S+) \+ NET (\S+)", text)
                    if not match:
                        fail(f"unread pin statement: {text.strip()[:80]}")
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    use = re.search(r"\+ USE (\w+)", text)
                    pins[match.group(1)] = (direction.group(1) if direction else "INPUT",
                                            use.group(1) if use else "SIGNAL")
                continue

            # nets: only the connections ahead of the wiring are read
            if stripped.startswith("- "):
                net = stripped.split()[1]
                net_done = False
                stripped = stripped[len(net) + 2:]
            if net_done or net is None:
                continue
            head = re.split(r"(?:^|\s)\+\s", stripped, maxsplit=1)
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                connections.setdefault(net, []).append((instance, pin))
            if len(head) > 1 or stripped.endswith(";"):
                net_done = True
    if die is None or units is None:
        fail(f"{path} has no DIEAREA or UNITS")
    return [value / units for value in die], units, pins, components, connections


def box(component, masters, units):
    master, x, y, orientation = component
    width, height = masters[master][1], masters[master][2]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def touching(first, second, gap=1.0):
    return (first[0] <= second[2] + gap and second[0] <= first[2] + gap and
            first[1] <= second[3] + gap and second[1] <= first[3] + gap)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("constraints")
    parser.add_argument("output")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    arguments = parser.parse_args()
    if not arguments.platform:
        fail("PLATFORM_DIR is not set and no --platform is given")

    masters = {}
    read_lef(os.path.join(arguments.platform, "lef", "sg13g2_io.lef"), masters)
    pad_cells = {name for name, (kind, _, _) in masters.items()
                 if kind.split()[0] == "PAD" and kind.split()[1:] in (["INPUT"], ["OUTPUT"], ["INOUT"], ["POWER"])}
    bond_lef = {}
    read_lef(os.path.join(arguments.platform, "lef", "bondpad_70x70.lef"), bond_lef)
    masters.update(bond_lef)
    if not pad_cells or not bond_lef:
        fail("no pad cells or bond pads in the platform's LEF")

    die, units, pins, components, connections = read_def(arguments.def_file, pad_cells | set(bond_lef))
    pads = {name: box(component, masters, units) for name, component in components.items()
            if component[0] in pad_cells}
    bonds = {name: box(component, masters, units) for name, component in components.items()
             if component[0] in bond_lef}
    if not pads:
        fail(f"{arguments.def_file} places no pad cells")

    # bond pad to pad cell by abutment, and port to bond pad by its net
    pad_of_bond = {}
    for bond, bond_box in bonds.items():
        found = [pad for pad, pad_box in pads.items() if touching(bond_box, pad_box)]
        if len(found) != 1:
            fail(f"bond pad {bond} touches {len(found)} pad cells")
        pad_of_bond[bond] = found[0]
    port_of_pad = {}
    for net, pairs in connections.items():
        ports = [pin for instance, pin in pairs if instance == "PIN"]
        if not ports:
            continue
        for instance, _ in pairs:
            if instance in pad_of_bond:
                pad = pad_of_bond[instance]
                if port_of_pad.setdefault(pad, ports[0]) != ports[0]:
                    fail(f"pad {pad} reaches both {port_of_pad[pad]} and {ports[0]}")
    missing = sorted(set(pads) - set(port_of_pad))
    if missing:
        fail(f"pads without a port: {', '.join(missing)}")
    unplaced = sorted(set(pins) - set(port_of_pad.values()))
    if unplaced:
        fail(f"ports without a pad: {', '.join(unplaced)}")

    # edge from the nearest side of the die
    rows = []
    for pad, pad_box in pads.items():
        port = port_of_pad[pad]
        distances = [pad_box[0] - die[0], pad_box[1] - die[1], die[2] - pad_box[2], die[3] - pad_box[3]]
        edge = EDGES[distances.index(min(distances))]
        bond = [name for name, owner in pad_of_bond.items() if owner == pad]
        if len(bond) != 1:
            fail(f"pad {pad} has {len(bond)} bond pads")
        bond_box = bonds[bond[0]]
        centre = ((bond_box[0] + bond_box[2]) / 2, (bond_box[1] + bond_box[3]) / 2)
        direction, use = pins[port]
        if use in ("POWER", "GROUND"):
            direction = "supply"
        else:
            direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[direction]
        rows.append([0, edge, port, direction, components[pad][0], centre, pad])

    # CQFP-64 numbering: counter-clockwise seen from above, pad 1 at the north end of the west edge
    along = {"west": lambda row: -row[5][1], "south": lambda row: row[5][0],
             "east": lambda row: row[5][1], "north": lambda row: -row[5][0]}
    counts = {edge: sum(row[1] == edge for row in rows) for edge in EDGES}
    if len(rows) != 64 or any(count != 16 for count in counts.values()):
        fail(f"the ring has {len(rows)} pads ({counts}), not 16 on each edge")
    number = 1
    for edge in EDGES:
        for row in sorted((row for row in rows if row[1] == edge), key=along[edge]):
            row[0] = number
            number += 1
    rows.sort()

    driver, load = board(arguments.constraints)
    lines = [
        ".. generated by scripts/pinout.py (make pinout-doc) from the final layout's DEF and the board",
        "   settings of constraints/mission.sdc; edit the generator, not this file",
        "",
        "==================",
        "Blanes-CORR pinout",
        "==================",
        "",
        "Blanes-CORR is bonded into a CQFP-64 package, one package pin for each of",
        f"the 64 pads of the ring on a die of {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um.",
        "The pads are numbered as the package pins, counter-clockwise seen from",
        "above, with pad 1 at the north end of the west edge, so that the west edge",
        "holds pads 1 to 16, the south edge 17 to 32, the east edge 33 to 48 and",
        "the north edge 49 to 64.",
        "The bond pad centres are in um from the die's lower-left corner.",
        "",
        "Every signal pad takes its pad-side level from ``IOVDD`` (3.3 V) and",
        "its core-side level from ``VDD`` (1.2 V).",
        f"The constraints assume a board driver equal to ``{driver}`` at every input",
        f"and a board load of {load:g} pF at every output.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 6 8 16 8 24 12 8 12 8 8",
        "",
        "   * - Pad",
        "     - Side",
        "     - Name",
        "     - Direction",
        "     - Pad cell",
        "     - Drive",
        "     - Board load",
        "     - Supply domain",
        "     - Bond x",
        "     - Bond y",
    ]
    for number, edge, port, direction, cell, centre, pad in rows:
        if direction == "in":
            drive, board_load = f"board ``{driver}``", "none"
        elif direction in ("out", "inout"):
            strength = re.search(r"(\d+)mA", cell)
            if not strength:
                fail(f"no drive strength in the name of pad cell {cell}")
            drive, board_load = f"{strength.group(1)} mA", f"{load:g} pF"
        else:
            drive, board_load = "none", "none"
        domain = "core, 1.2 V" if port in CORE_SUPPLIES else "I/O, 3.3 V"
        lines += [
            f"   * - {number}",
            f"     - {edge}",
            f"     - ``{port}``",
            f"     - {direction}",
            f"     - ``{cell}``",
            f"     - {drive}",
            f"     - {board_load}",
            f"     - {domain}",
            f"     - {centre[0]:.1f}",
            f"     - {centre[1]:.1f}",
        ]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pinout: {len(rows)} pads, {len(set(port_of_pad.values()))} ports, written to {arguments.output}")


if __name__ == "__main__":
    main()
