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

# one definition a name
# The DEF reader copies a cell again as NAME$1 (and so on) when a second GDS file brings it: a kit
# cell or via in the partition's layout, or an SRAM subcell in each SRAM. A copy equal to the
# cell of the plain name gives its instances to that cell. The kit's two SRAM files define two
# subcells apart (their boundary marker is on 189/4 in one and on 235/4 in the other), so a copy
# that differs, or holds one that differs, keeps its own layout under a name of its own, after
# the macro it stands in. All copies are compared before any instance moves, because every
# change to the layout makes the next query rebuild its tree.
copy_name = re.compile(r"(.+)\$\d+")
originals = {}
for cell in layout.each_cell():
    match = copy_name.fullmatch(cell.name)
    if match and layout.has_cell(match.group(1)):
        originals[cell.cell_index()] = layout.cell(match.group(1)).cell_index()


# Labels are compared by string and place, because the kit's SRAM files differ in text alignment.
def labels(cell, layer):
    texts = cell.shapes(layer).each(pya.Shapes.STexts)
    return sorted((shape.text.string, str(shape.text.trans)) for shape in texts)


def shape_difference(copy, original):
    for layer in layout.layer_indexes():
        if copy.shapes(layer).is_empty() and original.shapes(layer).is_empty():
            continue
        if not (pya.Region(copy.shapes(layer)) ^ pya.Region(original.shapes(layer))).is_empty():
            return "shapes on %s" % layout.get_info(layer)
        if labels(copy, layer) != labels(original, layer):
            return "labels on %s" % layout.get_info(layer)
    return None


# A child copy that is merged counts as its original here.
def instances(cell, kept):
    arrays = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        if array.cell_index not in kept:
            array.cell_index = originals.get(array.cell_index, array.cell_index)
        arrays.append(str(array))
    return sorted(arrays)


kept = {}
for copy_index, original_index in originals.items():
    reason = shape_difference(layout.cell(copy_index), layout.cell(original_index))
    if reason:
        kept[copy_index] = reason
grown = True
while grown:
    grown = False
    for copy_index, original_index in originals.items():
        if copy_index not in kept and \
                instances(layout.cell(copy_index), kept) != instances(layout.cell(original_index), kept):
            kept[copy_index] = "holds a cell that differs"
            grown = True


# The macro below the top cell that a cell stands in.
def owner(cell):
    while True:
        parents = list(cell.each_parent_cell())
        if not parents:
            return None
        parent = layout.cell(parents[0])
        if parent.cell_index() == layout.top_cell().cell_index():
            return cell
        cell = parent


renames = []
for copy_index, reason in kept.items():
    copy = layout.cell(copy_index)
    base = copy_name.fullmatch(copy.name).group(1)
    macro = owner(copy)
    name = "%s_%s" % (copy_name.sub(r"\1", macro.name), base) if macro is not None else None
    if name is None or layout.has_cell(name):
        sys.stderr.write("merge_gds: no name of its own for %s (%s)\n" % (copy.name, reason))
        sys.exit(1)
    renames.append((copy_index, name, reason))
merged = [index for index in originals if index not in kept]

moved = [(parent.child_inst(), originals[index]) for index in merged
         for parent in layout.cell(index).each_parent_inst()]
for instance, original_index in moved:
    instance.cell_index = original_index
for copy_index, name, reason in renames:
    print("merge_gds: %s kept apart as %s (%s)" % (layout.cell(copy_index).name, name, reason))
    layout.rename_cell(copy_index, name)
layout.delete_cells(merged)

# no renamed cell left
renamed = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
if renamed:
    sys.stderr.write("merge_gds: cell names with a $ suffix: %s\n" % " ".join(renamed[:20]))
    sys.exit(1)

top = layout.top_cell()

# Every placed cell must have come from a GDS: a cell left with its LEF view alone would
# pass as an empty box. The SRAMs hold a few empty cells of their own, which allow_empty names.
empty_allowed = re.compile(allow_empty)
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0 and not empty_allowed.fullmatch(cell.name):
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
cells = sum(1 for cell in layout.each_cell())
print("merge_gds: %s with %d cells, %d copies merged, %d kept apart, %d pin shapes on drawing datatypes"
      % (out, cells, len(merged), len(renames), copied))
