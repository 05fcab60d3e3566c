# Copies a GDS without one cell master, its instances and its suffixed copies. Run by KLayout:
#   klayout -zz -r drop_master.py -rd gds=G -rd master=NAME -rd out=O
import sys

import pya

layout = pya.Layout()
layout.read(gds)
dropped = [cell.cell_index() for cell in layout.each_cell() if cell.name.split("$")[0] == master]
if not dropped:
    sys.exit(f"drop_master: {gds} has no cell {master}")
layout.delete_cells(dropped)
layout.write(out)
print(f"drop_master: {out} without {master} ({len(dropped)} cells)")
