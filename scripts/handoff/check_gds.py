# Read-back of a merged GDS: every cell is defined once under its own name, and each named cell
# holds, among its own instances, a layout of every master that its module in the netlist
# instantiates. Run by KLayout in batch mode:
#   klayout -zz -r check_gds.py -rd gds=G -rd modules="CELL=NETLIST CELL=NETLIST"
import re
import struct
import sys
from collections import Counter

import pya

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[^\s(]+)\s*\(\s*\.", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\S+)\s*\((.*?)^endmodule", re.MULTILINE | re.DOTALL)


def netlist_masters(path, name):
    with open(path) as source:
        text = source.read()
    for module in MODULE.finditer(text):
        if module.group(1) == name:
            return {found.group(1) for found in INSTANCE.finditer(module.group(2))}
    sys.exit(f"check_gds: no module {name} in {path}")


# names of the structures in stream order
def structure_names(path):
    with open(path, "rb") as stream:
        data = stream.read()
    names = []
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, offset)
        if record == 0x0606:
            names.append(data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace"))
        if record == 0x0400 or length < 4:
            break
        offset += length
    return names


def holds_layout(layout, cell):
    if not cell.is_empty():
        return True
    return any(not layout.cell(child).is_empty() or holds_layout(layout, layout.cell(child))
               for child in cell.each_child_cell())


# one definition a name
# A merge that keeps a second copy of a cell renames it with a suffix such as $1.
names = structure_names(gds)
if not names:
    print(f"FAIL {gds}: no cell definitions in the stream")
    sys.exit(1)
twice = sorted(name for name, count in Counter(names).items() if count > 1)
renamed = sorted(name for name in set(names) if "$" in name and name not in twice)
faults = twice + renamed
if faults:
    print(f"FAIL {gds}: {len(faults)} of {len(names)} cells defined twice or renamed "
          f"({len(twice)} twice, {len(renamed)} with a $ suffix): {' '.join(faults[:6])}")
else:
    print(f"pass {gds}: {len(names)} cells, each defined once under its own name")

# KLayout stops at a second definition of a name, so the masters cannot be read then.
if twice:
    sys.exit(1)

# masters of each module
layout = pya.Layout()
layout.read(gds)
failed = bool(faults)
for entry in modules.split():
    name, netlist = entry.split("=", 1)
    cell = layout.cell(name)
    if cell is None:
        print(f"FAIL {gds}: no cell {name}")
        failed = True
        continue
    placed = {}
    for child in cell.each_child_cell():
        child_cell = layout.cell(child)
        placed[child_cell.name] = holds_layout(layout, child_cell)
    masters = netlist_masters(netlist, name)
    missing = sorted(master for master in masters if master not in placed)
    empty = sorted(master for master in masters if master in placed and not placed[master])
    verdict = "FAIL" if missing or empty or not masters else "pass"
    failed = failed or verdict == "FAIL"
    print(f"{verdict} {gds}: cell {name} holds {len(masters) - len(missing) - len(empty)} of the "
          f"{len(masters)} masters of {netlist}; missing {' '.join(missing[:8])}; empty {' '.join(empty[:8])}")
sys.exit(1 if failed else 0)
