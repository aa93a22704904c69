#!/usr/bin/env python3
"""Count the registers of each copy of every triplicated unit in a gate netlist.

A copy is an instance path element named copy[k], g_copy[k] or copyK, or an
instance of a module whose name ends in _copy. The three copies of a unit must
hold equal, nonzero numbers of flip-flops. With --lanes, the triplicated lanes
must be exactly lane_slice[0] to lane_slice[N-1], and with --macros the netlist
must hold that many SRAM macros. Exits 1 and says why otherwise.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
    "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify",
}
COPY_ELEMENT = re.compile(r"^(?:g_)?copy(?:\[(\d+)\]|_?(\d+))$")
COPY_MODULE = re.compile(r"_copy(?:\$\w+|__\w+)?$")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d[\w']*|'[\w]+|\"[^\"]*\"|\S", text)


def read_netlist(path):
    """{module: [(master, instance name)]}"""
    with open(path) as handle:
        words = tokens(handle.read())
    modules = {}
    position = 0
    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        name = words[position + 1].lstrip("\\")
        position += 2
        while words[position] != ";":
            position += 1
        position += 1
        instances = []
        while words[position] != "endmodule":
            word = words[position]
            if word in KEYWORDS:
                while words[position] != ";":
                    position += 1
                position += 1
                continue
            master = word.lstrip("\\")
            position += 1
            if words[position] == "#":
                position = skip_group(words, position + 1)
            instance = words[position].lstrip("\\")
            position = skip_group(words, position + 1)
            while words[position] != ";":
                position += 1
            position += 1
            instances.append((master, instance))
        modules[name] = instances
        position += 1
    return modules


def skip_group(words, position):
    """Skip a parenthesised group starting at position; return the index after it."""
    depth = 0
    while True:
        if words[position] == "(":
            depth += 1
        elif words[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1


def flip_flops(liberty_files):
    cells = set()
    for path in liberty_files:
        with open(path) as handle:
            current = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    current = found.group(1)
                elif current and re.match(r"\s*ff\s*\(", line):
                    cells.add(current)
    return cells


def elements(name):
    return [part for part in re.split(r"[./]", name.replace("\\", "")) if part]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    parser.add_argument("--liberty", action="append", help="Liberty files that define the flip-flops")
    parser.add_argument("--lanes", type=int, help="the part's lane count")
    parser.add_argument("--macros", type=int, help="the part's SRAM macro count")
    arguments = parser.parse_args()

    liberty = arguments.liberty
    if not liberty:
        if not os.environ.get("PDK_ROOT"):
            sys.exit("copy_count: PDK_ROOT is not set and no --liberty is given")
        liberty = [os.path.join(os.environ["PDK_ROOT"],
                                "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")]
    registers = flip_flops(liberty)
    if not registers:
        sys.exit("copy_count: no flip-flop found in " + " ".join(liberty))

    modules = read_netlist(arguments.netlist)
    top = arguments.top
    if top is None:
        used = {master for instances in modules.values() for master, _ in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            sys.exit("copy_count: cannot tell the top among " + " ".join(tops))
        top = tops[0]

    # registers under each (unit, copy index), and the SRAM macros
    counts = defaultdict(lambda: defaultdict(int))
    unindexed = set()
    macros = []

    def walk(module, path, copy_modules):
        for master, instance in modules[module]:
            here = path + elements(instance)
            inside = copy_modules
            if master in modules:
                if COPY_MODULE.search(master):
                    inside = copy_modules + [len(here)]
                walk(master, here, inside)
                continue
            if master.startswith("RM_IHPSG13_"):
                macros.append(".".join(here))
            if master not in registers:
                continue
            marked = False
            for position, element in enumerate(here):
                found = COPY_ELEMENT.match(element)
                if found:
                    index = int(found.group(1) or found.group(2))
                    counts[".".join(here[:position])][index] += 1
                    marked = True
            if copy_modules and not marked:
                unindexed.add(".".join(here[:copy_modules[0]]))

    walk(top, [], [])

    failures = []
    for name in sorted(unindexed):
        failures.append(f"{name}: an instance of a copy module with no copy index in its path")
    if not counts:
        failures.append("no triplicated unit found")
    print(f"{'unit':60} {'copy 0':>7} {'copy 1':>7} {'copy 2':>7}")
    for unit in sorted(counts):
        by_copy = counts[unit]
        row = [by_copy.get(index, 0) for index in range(3)]
        print(f"{unit or '(top)':60} {row[0]:7} {row[1]:7} {row[2]:7}")
        extra = sorted(index for index in by_copy if index > 2)
        if extra:
            failures.append(f"{unit}: copies beyond 2: {extra}")
        if 0 in row:
            missing = [index for index in range(3) if row[index] == 0]
            failures.append(f"{unit}: copy {', '.join(map(str, missing))} has no registers")
        elif len(set(row)) != 1:
            failures.append(f"{unit}: copies hold {row[0]}, {row[1]} and {row[2]} registers")

    lanes = sorted({int(found.group(1)) for unit in counts
                    for found in [re.match(r"lane_slice\[(\d+)\]\.u_lane$", unit)] if found})
    print(f"lanes: {len(lanes)} triplicated ({', '.join(map(str, lanes))}), SRAM macros: {len(macros)}")
    if arguments.lanes is not None and lanes != list(range(arguments.lanes)):
        failures.append(f"triplicated lanes {lanes}, expected 0 to {arguments.lanes - 1}")
    if arguments.macros is not None and len(macros) != arguments.macros:
        failures.append(f"{len(macros)} SRAM macros, expected {arguments.macros}")

    if failures:
        for failure in failures:
            print("FAIL " + failure)
        sys.exit(1)
    print(f"PASS {len(counts)} triplicated units, copies equal"
          + (f", {len(lanes)} lanes" if arguments.lanes is not None else "")
          + (f", {len(macros)} macros" if arguments.macros is not None else ""))


if __name__ == "__main__":
    main()
