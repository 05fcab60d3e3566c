#!/usr/bin/env python3
"""Prints the region, in um with a margin, that holds the cells an ECO added (from its list), and with
"changed" as a fourth argument also the cells whose pins it moved."""
import re
import sys

def_file, changes, margin = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(changes) as source:
    lines = source.read().splitlines()
added = {line.split()[1] for line in lines if line.startswith("added ")}
if not added:
    sys.exit(f"eco_region: no added cell in {changes}")
if sys.argv[4:] == ["changed"]:
    added |= {line.split()[1].rsplit("/", 1)[0] for line in lines if line.startswith("moved_pin ")}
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
