import os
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

folder, level_def, level_gds = sys.argv[1:4]
lefs = sys.argv[4:]

# WINDOWS WITHOUT LOGIC
layout = db.Layout()
layout.read(level_gds)
top = layout.top_cell()
_, units, _ = eco_drc_windows.header(level_def)
die, columns, rows, step_x, step_y = eco_drc_windows.drc_own_windows.level_grid(layout, top, level_gds)
grid = (step_x * units, step_y * units, columns, rows)
nets = eco_drc_windows.read_nets(level_def, "NETS")
components = eco_drc_windows.read_components(level_def)
sizes = eco_drc_windows.read_sizes(lefs)
busy = set()
for name in eco_drc_windows.pin_map(nets):
    box = eco_drc_windows.instance_box(components[name], sizes, units)
    busy |= eco_drc_windows.touched(box, grid, 0)
crossing = {}
for name, (_, elements, _) in nets.items():
    for element in elements:
        if element[0] == "wire" and element[1] in LAYERS:
            for cell in eco_drc_windows.touched(eco_drc_windows.element_box(element), grid, 0) - busy:
                crossing.setdefault(cell, set()).add(name)
candidates = [(cell, sorted(crossing[cell])) for cell in sorted(crossing, key=lambda cell: (cell[1], cell[0]))]
if not candidates:
    sys.exit(f"no M2 or M3 wire of {level_def} crosses a window without logic cells")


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
        found = plant(cell, name)
        if found:
            break
    else:
        continue
    break
else:
    sys.exit("no net has a free stretch of M2 or M3 in a window without logic cells")

layer, box, (x, y) = found
top.shapes(layout.layer(*LAYERS[layer])).insert(box)
layout.write(os.path.join(folder, "bad.gds"))

# The base DEF holds the net without its wiring, as if the ECO had routed it anew.
with open(level_def) as source, open(os.path.join(folder, "base.def"), "w") as base:
    inside = routing = False
    for line in source:
        words = line.split()
        if words[:2] == ["-", name]:
            inside = True
        if inside and (words[:2] == ["+", "ROUTED"] or words[:1] == ["NEW"]):
            routing = True
        elif inside and words[:1] == ["+"]:
            routing = False
        if not routing:
            base.write(line)
        elif line.rstrip().endswith(";"):
            base.write("      ;\n")
        if inside and line.rstrip().endswith(";"):
            inside = routing = False

with open(os.path.join(folder, "window"), "w") as handle:
    handle.write(f"{cell[0]},{cell[1]}\n")
with open(os.path.join(folder, "expected"), "w") as handle:
    handle.write(f"window {cell}: {layer}.S.\n")
print(f"{layer} shape {WIDTH * 1000:.0f} nm wide planted {GAP * 1000:.0f} nm beside net {name} at ({x:.3f}, {y:.3f}) "
      f"in window {cell}, which holds no logic cell; the base DEF holds {name} without wiring")
