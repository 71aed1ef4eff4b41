#!/usr/bin/env python3
"""Cells of an ECO layout that the release layout does not hold"""

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco_new_cells.py BASE_DEF ECO_DEF OUT")
base_def, eco_def, out = sys.argv[1:]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
FILL = re.compile(r"^FILLER")


def cells(path):
    found = {}
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and not FILL.match(match.group(2)):
                    found[match.group(1).replace("\\", "")] = match.group(2)
    if not found:
        sys.exit(f"eco_new_cells: no components in {path}")
    return found


# List the new cells by name, with a count of each master
base = cells(base_def)
eco = cells(eco_def)
new = sorted(set(eco) - set(base))
gone = set(base) - set(eco)
with open(out, "w") as table:
    table.write(f"# cells of {eco_def} that {base_def} does not hold, fill left out\n")
    for name in new:
        table.write(f"{name}\n")
masters = {}
for name in new:
    masters[eco[name]] = masters.get(eco[name], 0) + 1
print(f"eco_new_cells: {len(new)} new cells, {len(gone)} release cells gone, in {out}")
for master, count in sorted(masters.items(), key=lambda item: -item[1]):
    print(f"eco_new_cells: {count:4d} {master}")
