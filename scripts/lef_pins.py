#!/usr/bin/env python3
"""Holds a changed block's LEF abstract to its released one: same size, same pins with the same
direction, use and shapes. Antenna figures may follow the change and are listed."""
import re
import sys


def read_lef(path):
    with open(path) as source:
        text = source.read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1(?=\s)", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL {path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(.+?)\s*;", body, re.M)
    if not size:
        sys.exit(f"FAIL {path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
        shapes = []
        antenna = []
        other = []
        for line in pin.group(2).splitlines():
            words = line.strip().rstrip(";").strip()
            if not words:
                continue
            if words.startswith("ANTENNA"):
                antenna.append(words)
            elif words.split()[0] in ("LAYER", "RECT", "POLYGON", "VIA"):
                shapes.append(words)
            else:
                other.append(words)
        pins[pin.group(1)] = (other, shapes, antenna)
    if not pins:
        sys.exit(f"FAIL {path}: no PIN")
    return macro.group(1), size.group(1), pins


released_name, released_size, released = read_lef(sys.argv[1])
changed_name, changed_size, changed = read_lef(sys.argv[2])
faults = []
if released_name != changed_name:
    faults.append(f"macro {changed_name} for {released_name}")
if released_size != changed_size:
    faults.append(f"size {changed_size} for {released_size}")
for name in sorted(set(released) | set(changed)):
    if name not in changed:
        faults.append(f"pin {name} missing")
    elif name not in released:
        faults.append(f"pin {name} added")
    else:
        if released[name][0] != changed[name][0]:
            faults.append(f"pin {name}: {'; '.join(changed[name][0])} for {'; '.join(released[name][0])}")
        if released[name][1] != changed[name][1]:
            faults.append(f"pin {name}: shapes differ")
antenna = [name for name in sorted(set(released) & set(changed)) if released[name][2] != changed[name][2]]
for fault in faults[:20]:
    print(f"FAIL {fault}")
print(f"{'FAIL' if faults else 'pass'}  {sys.argv[2]}: {len(changed)} pins against {len(released)} of "
      f"{sys.argv[1]}, {len(faults)} differences in size, pins or shapes")
print(f"note  antenna figures changed on {len(antenna)} pins: {' '.join(antenna[:12])}")
sys.exit(1 if faults else 0)
