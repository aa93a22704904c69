#!/usr/bin/env python3
# deliberate test bug: the VDD strap segment on Metal5 with the largest current carries four times that
# current in the copy of the sign-off run's IR report that make ir-em keeps; the report is rewritten in
# place, so run it only in a copy of the build
import csv
import os
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/ir_em/ir/VDD.current.csv"
with open(path, newline="") as handle:
    rows = list(csv.reader(handle))

candidates = [index for index, row in enumerate(rows[1:], start=1) if row[0] == "Metal5" and row[3] == "Metal5"]
if not candidates:
    sys.exit(f"hot_strap: no Metal5 segment in {path}")
hottest = max(candidates, key=lambda index: abs(float(rows[index][6])))
row = rows[hottest]
row[6] = f"{4 * float(row[6]):.3e}"
print(f"hot_strap: {row[0]} ({row[1]}, {row[2]}) to ({row[4]}, {row[5]}) now carries {row[6]} A")

# a new file in place of the old, so a link to another build is replaced and not written through
with open(path + ".new", "w", newline="") as handle:
    csv.writer(handle, lineterminator="\n").writerows(rows)
os.replace(path + ".new", path)
