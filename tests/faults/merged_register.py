#!/usr/bin/env python3
# deliberate test bug: one register of the block writer's copy 1 is taken out of the synthesized netlist,
# as if synthesis had merged it into another copy; the netlist is rewritten in place, so run it only in a
# copy of the build
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/synth/blanes_corr.v"
with open(path) as handle:
    text = handle.read()

register = re.compile(r"^  sg13g2_s?df\w* \\u_block_writer\.copy\[1\]\.count_q\[0\]\S* *\(.*?\);\n", re.M | re.S)
found = register.search(text)
if not found:
    sys.exit(f"merged_register: no register count_q[0] of u_block_writer.copy[1] in {path}")
print(f"merged_register: removed {found.group(0).split()[1]} from {path}")

# a new file in place of the old, so a link to another build is replaced and not written through
with open(path + ".new", "w") as handle:
    handle.write(text[:found.start()] + text[found.end():])
os.replace(path + ".new", path)
