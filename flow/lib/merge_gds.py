# Streams a routed DEF to GDS with the kit's layer map, and puts the cells' own layouts in
# place of their LEF views. Run by KLayout in batch mode:
#   klayout -zz -r merge_gds.py -rd def=D -rd lefs="L1 L2" -rd gds_files="G1 G2" -rd map=M \
#       -rd allow_empty=REGEX -rd out=O
import re
import sys

import pya

def_file = globals()["def"]
lef_files = lefs.split()
cell_gds = gds_files.split()

# cell layouts
# Each kit GDS is read into a layout of its own, which the DEF reader takes macros from by name.
macro_layouts = []
for path in cell_gds:
    layout = pya.Layout()
    layout.read(path)
    macro_layouts.append(layout)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.read_lef_with_def = False
config.lef_files = lef_files
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 0
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
config.produce_fills = True
config.produce_pins = True
config.produce_lef_pins = False
config.produce_via_geometry = True
config.produce_net_names = False
config.produce_inst_names = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every placed cell must have come from a GDS: a cell left with its LEF view alone would
# pass as an empty box. The SRAMs hold a few empty cells of their own, which allow_empty names.
empty_allowed = re.compile(allow_empty)
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0 and not empty_allowed.fullmatch(cell.name.split("$")[0]):
        missing.append(cell.name)
if missing:
    sys.stderr.write("merge_gds: cells without a layout: %s\n" % " ".join(sorted(missing)[:20]))
    sys.exit(1)

# Pin shapes of the top cell go onto the drawing datatype too, where the map has not put
# them there already, so that the DRC deck and a parent's router count them as metal.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 2:
        continue
    drawing = layout.layer(pya.LayerInfo(info.layer, 0))
    uncovered = pya.Region(top.shapes(layout.layer(info))) - pya.Region(top.shapes(drawing))
    if uncovered.is_empty():
        continue
    top.shapes(drawing).insert(uncovered)
    copied += uncovered.count()

# No time stamps, so that the same DEF always gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("merge_gds: %s with %d cells, %d pin shapes on drawing datatypes" % (out, layout.cells(), copied))
