# Copies a GDS with a second definition of one cell master, which takes the master's instances:
# renamed with a $1 suffix, as a merge that keeps both copies writes it, or with twice=1 under
# the master's own name. Run by KLayout:
#   klayout -zz -r second_definition.py -rd gds=G -rd master=NAME -rd out=O [-rd twice=1]
import struct
import sys

import pya

layout = pya.Layout()
layout.read(gds)
original = layout.cell(master)
if original is None or original.is_empty():
    sys.exit(f"second_definition: {gds} has no layout of {master}")
renamed = master + "$1"
if layout.has_cell(renamed):
    sys.exit(f"second_definition: {gds} holds {renamed} already")

copy = layout.create_cell(renamed)
copy.copy_shapes(original)
copy.copy_instances(original)
instances = [parent.child_inst() for parent in original.each_parent_inst()]
for instance in instances:
    instance.cell_index = copy.cell_index()

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)

# Structure and reference names are set in the stream, since KLayout writes no two cells of
# one name.
if globals().get("twice") == "1":
    with open(out, "rb") as stream:
        data = stream.read()
    records = bytearray()
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, offset)
        if length < 4:
            break
        body = data[offset + 4:offset + length]
        if record in (0x0606, 0x1206) and body.rstrip(b"\0") == renamed.encode():
            body = master.encode() + b"\0" * (len(master) % 2)
        records += struct.pack(">HH", len(body) + 4, record) + body
        offset += length
        if record == 0x0400:
            break
    with open(out, "wb") as stream:
        stream.write(records)
    renamed = master

print(f"second_definition: {out} with a second {master} as {renamed} ({len(instances)} instances)")
