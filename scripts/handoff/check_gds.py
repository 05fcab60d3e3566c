# Read-back of a merged GDS: each named cell must hold, among its own instances, a layout of
# every master that its module in the netlist instantiates. Run by KLayout in batch mode:
#   klayout -zz -r check_gds.py -rd gds=G -rd modules="CELL=NETLIST CELL=NETLIST"
import re
import sys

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


# The merge keeps a second copy of a kit cell that comes in again with a partition's layout,
# under the same name with a suffix such as $1.
def base_name(cell):
    return cell.name.split("$")[0]


def holds_layout(layout, cell):
    if not cell.is_empty():
        return True
    return any(not layout.cell(child).is_empty() or holds_layout(layout, layout.cell(child))
               for child in cell.each_child_cell())


layout = pya.Layout()
layout.read(gds)
failed = False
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
        placed[base_name(child_cell)] = placed.get(base_name(child_cell), False) or holds_layout(layout, child_cell)
    masters = netlist_masters(netlist, name)
    missing = sorted(master for master in masters if master not in placed)
    empty = sorted(master for master in masters if master in placed and not placed[master])
    verdict = "FAIL" if missing or empty or not masters else "pass"
    failed = failed or verdict == "FAIL"
    print(f"{verdict} {gds}: cell {name} holds {len(masters) - len(missing) - len(empty)} of the "
          f"{len(masters)} masters of {netlist}; missing {' '.join(missing[:8])}; empty {' '.join(empty[:8])}")
sys.exit(1 if failed else 0)
