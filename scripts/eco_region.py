#!/usr/bin/env python3
"""Prints the region, in um with a margin, that holds the cells an ECO added (from its list)."""
import re
import sys

def_file, changes, margin = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(changes) as source:
    added = {line.split()[1] for line in source if line.startswith("added ")}
if not added:
    sys.exit(f"eco_region: no added cell in {changes}")
with open(def_file) as source:
    text = source.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
points = []
for match in re.finditer(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    if match.group(1) in added:
        points.append((int(match.group(2)) / units, int(match.group(3)) / units))
if len(points) != len(added):
    sys.exit(f"eco_region: {len(points)} of the {len(added)} added cells found placed in {def_file}")
xs = [x for x, _ in points]
ys = [y for _, y in points]
print(f"{min(xs) - margin:.2f} {min(ys) - margin:.2f} {max(xs) + margin:.2f} {max(ys) + margin:.2f}")
