import os

import pya

# READ THE LAYOUT
# The layer map and reader settings come from the platform's technology file. The LEF files
# are named in full, because the technology file counts its own from the DEF's folder.
technology = pya.Technology()
technology.load(os.environ["STREAM_LAYERS"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["STREAM_LEFS"].split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(os.environ["STREAM_DEF"], options)
top = layout.top_cell()

# CELL LAYOUTS
# A placed cell that a library draws keeps only its name, and the library's layout then
# fills it. Via cells stay as the DEF made them. The macros have no drawn layout and are
# emptied, so that only their name and place remain.
libraries = os.environ["STREAM_CELLS"].split()
drawn = set()
for library in libraries:
    cells = pya.Layout()
    cells.read(library)
    drawn.update(cell.name for cell in cells.each_cell())
macros = set(os.environ["STREAM_MACROS"].split())

placed = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in drawn or cell.name in macros:
        placed.add(cell.name)
        cell.clear()

for library in libraries:
    layout.read(library)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = sorted(name for name in placed - macros if layout.cell(name).is_empty())
if missing:
    raise SystemExit(f"STREAM FAIL: no drawn layout for {' '.join(missing)}")
print(f"STREAM cells {len(placed)}, macros left empty {' '.join(sorted(placed & macros))}")

layout.write(os.environ["STREAM_GDS"])
print(f"STREAM wrote {os.environ['STREAM_GDS']}")
