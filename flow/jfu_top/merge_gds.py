import os
import re

import pya

# LAYOUTS
# The top was streamed with each partition as an empty cell. The partition's own GDS fills
# that cell. Cells that the top already draws (the kit's cells and vias) are shared, and the
# partition's other cells are copied in.
top_layout = pya.Layout()
top_layout.read(os.environ["MERGE_TOP"])
block_layout = pya.Layout()
block_layout.read(os.environ["MERGE_BLOCK"])
if abs(top_layout.dbu - block_layout.dbu) > 1e-9:
    raise SystemExit(f"MERGE FAIL: database units {top_layout.dbu} and {block_layout.dbu} differ")

block = block_layout.top_cell()
target = top_layout.cell(block.name)
if target is None:
    raise SystemExit(f"MERGE FAIL: the top places no {block.name}")
if not target.is_empty():
    raise SystemExit(f"MERGE FAIL: {block.name} already has a layout in the top")

layers = {index: top_layout.layer(block_layout.get_info(index)) for index in block_layout.layer_indexes()}
copied = {}
shared = set()


def copy_cell(source, destination):
    for index, layer in layers.items():
        destination.shapes(layer).insert(source.shapes(index))
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = place_child(block_layout.cell(instance.cell_index)).cell_index()
        destination.insert(array)


def place_child(source):
    if source.name in copied:
        return copied[source.name]
    existing = top_layout.cell(source.name)
    if existing is not None and (not existing.is_empty() or source.is_empty()):
        shared.add(source.name)
        copied[source.name] = existing
        return existing
    destination = existing if existing is not None else top_layout.create_cell(source.name)
    copied[source.name] = destination
    copy_cell(source, destination)
    return destination


copy_cell(block, target)
print(f"MERGE {block.name}: {len(copied) - len(shared)} cells copied, {len(shared)} shared with the top")

# PLACEMENT
# The DEF places a block by the lower left corner of its turned outline. The DEF reader saw
# an empty cell, so a mirrored or turned copy stands on its own origin instead. Each copy is
# moved until its outline starts at its DEF location.
with open(os.environ["MERGE_DEF"]) as def_file:
    text = def_file.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = rf"-\s+(\S+)\s+{re.escape(block.name)}\s+\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
places = {}
for name, x, y, orientation in re.findall(pattern, text):
    point = (round(int(x) / units / top_layout.dbu), round(int(y) / units / top_layout.dbu))
    places[point] = (name, orientation)
del text

moved = 0
for instance in list(top_layout.top_cell().each_inst()):
    if instance.cell_index != target.cell_index():
        continue
    box = instance.bbox()
    origin = (instance.trans.disp.x, instance.trans.disp.y)
    point = origin if origin in places else (box.left, box.bottom)
    if point not in places:
        raise SystemExit(f"MERGE FAIL: a copy of {block.name} at {box} has no place in the DEF")
    name, orientation = places.pop(point)
    shift = pya.Vector(point[0] - box.left, point[1] - box.bottom)
    instance.transform(pya.Trans(shift))
    moved += shift.x != 0 or shift.y != 0
    print(f"MERGE {name} {orientation} outline {instance.bbox()}")
if places:
    raise SystemExit(f"MERGE FAIL: the GDS has no copy of {block.name} for {sorted(places.values())}")
print(f"MERGE {moved} copies moved to their DEF places")
top_layout.write(os.environ["MERGE_OUT"])
print(f"MERGE wrote {os.environ['MERGE_OUT']}")
