import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import eco_drc_windows  # noqa: E402

# A 40 nm wide shape, so that none of its edges is short enough to lift the spacing rules, set
# 10 nm from the wire, under the 18 nm that M2.S.1 and M3.S.1 ask.
LAYERS = {"M2": (20, 0), "M3": (30, 0)}
GAP = 0.010
WIDTH = 0.040
LENGTH = 0.400
CLEAR = 0.040
EDGE = 0.5
WINDOW = re.compile(r"^window \((\d+), (\d+)\): 0 logic cells; nets (.*?); instances")

out_gds, eco_gds, eco_def, listing, folder = sys.argv[1:6]

# CANDIDATE WINDOWS
candidates = []
with open(listing) as handle:
    for line in handle:
        match = WINDOW.match(line)
        if match and match.group(3) != "-":
            candidates.append(((int(match.group(1)), int(match.group(2))), match.group(3).split()))
if not candidates:
    sys.exit(f"no window of {listing} without logic cells holds a changed net")

layout = db.Layout()
layout.read(eco_gds)
top = layout.top_cell()
_, units, _ = eco_drc_windows.header(eco_def)
die, columns, rows, step_x, step_y = eco_drc_windows.drc_own_windows.level_grid(layout, top, eco_gds)
nets = eco_drc_windows.read_nets(eco_def, "NETS")


def um(value):
    return round(value / layout.dbu)


def shapes(layer, box):
    return db.Region(top.begin_shapes_rec_touching(layout.layer(*LAYERS[layer]), box))


def plant(cell, name):
    """A free place beside a long M2 or M3 wire of the net inside the window, at least EDGE um from
    its edges, or None."""
    left, bottom = cell[0] * step_x + EDGE, cell[1] * step_y + EDGE
    right, top_edge = (cell[0] + 1) * step_x - EDGE, (cell[1] + 1) * step_y - EDGE
    for element in nets[name][1]:
        if element[0] != "wire" or element[1] not in LAYERS:
            continue
        (x1, y1), (x2, y2) = [(x / units, y / units) for x, y in (element[3], element[4])]
        vertical = x1 == x2
        if vertical:
            low, high = max(y1, bottom), min(y2, top_edge)
            inside = left <= x1 <= right
        else:
            low, high = max(x1, left), min(x2, right)
            inside = bottom <= y1 <= top_edge
        if not inside or high - low < LENGTH + 0.2:
            continue
        middle = (low + high) / 2
        x, y = (x1, middle) if vertical else (middle, y1)
        point = db.Box(um(x) - 1, um(y) - 1, um(x) + 1, um(y) + 1)
        wire = shapes(element[1], point)
        across = db.Box(um(x - 0.1), um(y - 0.002), um(x + 0.1), um(y + 0.002)) if vertical else \
            db.Box(um(x - 0.002), um(y - 0.1), um(x + 0.002), um(y + 0.1))
        edge = (wire & db.Region(across)).bbox()
        if edge.empty():
            continue
        for side in (1, -1):
            if vertical:
                near = edge.right if side > 0 else edge.left
                inner = near + side * um(GAP)
                box = db.Box(min(inner, inner + side * um(WIDTH)), um(y - LENGTH / 2),
                             max(inner, inner + side * um(WIDTH)), um(y + LENGTH / 2))
            else:
                near = edge.top if side > 0 else edge.bottom
                inner = near + side * um(GAP)
                box = db.Box(um(x - LENGTH / 2), min(inner, inner + side * um(WIDTH)),
                             um(x + LENGTH / 2), max(inner, inner + side * um(WIDTH)))
            near_box = box.enlarged(um(CLEAR), um(CLEAR))
            others = shapes(element[1], near_box) - wire
            if (others & db.Region(near_box)).is_empty():
                return element[1], box, (x, y)
    return None


# PLANTING
for cell, names in candidates:
    for name in names:
        if name not in nets:
            continue
        found = plant(cell, name)
        if found:
            break
    else:
        continue
    break
else:
    sys.exit("no changed net has a free stretch of M2 or M3 in a window without logic cells")

layer, box, (x, y) = found
top.shapes(layout.layer(*LAYERS[layer])).insert(box)
layout.write(out_gds)
with open(os.path.join(folder, "window"), "w") as handle:
    handle.write(f"{cell[0]},{cell[1]}\n")
with open(os.path.join(folder, "expected"), "w") as handle:
    handle.write(f"window {cell}: {layer}.S.\n")
print(f"{layer} shape {WIDTH * 1000:.0f} nm wide planted {GAP * 1000:.0f} nm beside net {name} at ({x:.3f}, {y:.3f}) "
      f"in window {cell}, which holds no logic cell")
