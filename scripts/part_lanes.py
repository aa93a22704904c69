#!/usr/bin/env python3
"""The lane count of a part, from its design file's define BLANES_LANES, which sets the RTL's LANES default.

part_lanes.py DESIGN.json            prints the lane count
part_lanes.py DESIGN.json --defines  prints the design file's defines as +define+NAME=VALUE words
Exits 1, printing nothing, where the file or its define is missing or the count is not a whole number.
"""
import json
import sys


def main():
    args = sys.argv[1:]
    if not args or len(args) > 2 or (len(args) == 2 and args[1] != "--defines"):
        print(__doc__.strip(), file=sys.stderr)
        return 1
    try:
        with open(args[0]) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"part_lanes: {args[0]}: {error}", file=sys.stderr)
        return 1
    defines = design.get("defines") or {}
    lanes = str(defines.get("BLANES_LANES", ""))
    if not lanes.isdigit() or int(lanes) < 1:
        print(f"part_lanes: {args[0]} defines no whole lane count BLANES_LANES", file=sys.stderr)
        return 1
    if len(args) == 2:
        print(" ".join(f"+define+{name}={value}" for name, value in defines.items()))
    else:
        print(int(lanes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
