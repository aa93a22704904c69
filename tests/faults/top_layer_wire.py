#!/usr/bin/env python3
# deliberate test bug: the first routed signal net of the final DEF gets a 20 um wire on TopMetal1 at
# the start of its routing; the DEF is rewritten in place, so run it only in a copy of the build
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/7_final.def"
with open(path) as handle:
    lines = handle.readlines()

units = next((int(found.group(1)) for found in map(re.compile(r"UNITS DISTANCE MICRONS (\d+)").search, lines)
              if found), None)
start = next((index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
if units is None or start is None:
    sys.exit(f"top_layer_wire: no units or NETS section in {path}")

for index in range(start, len(lines)):
    routed = re.search(r"\+ ROUTED \S+ \( (\d+) (\d+) \)", lines[index])
    if routed:
        break
else:
    sys.exit(f"top_layer_wire: no routed net in {path}")
x, y = int(routed.group(1)), int(routed.group(2))
net = next(line.split()[1] for line in reversed(lines[start:index + 1]) if line.startswith("    - "))
lines.insert(index + 1, f"      NEW TopMetal1 ( {x} {y} ) ( {x + 20 * units} {y} )\n")
print(f"top_layer_wire: net {net} has a TopMetal1 wire from ({x / units}, {y / units}) um")

# a new file in place of the old, so a link to another build is replaced and not written through
with open(path + ".new", "w") as handle:
    handle.writelines(lines)
os.replace(path + ".new", path)
