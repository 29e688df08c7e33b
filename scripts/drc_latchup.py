import os
import re
import xml.etree.ElementTree as ET

import klayout.db as db
import klayout.rdb as rdb

RULE = "ACTIVE.LUP.1"
INPUT = re.compile(r"^\s*(\w+)\s*=\s*input\((\d+),\s*(\d+)\)\s*$")
ASSIGNED = re.compile(r"^\s*(\w+)\s*=[^=]")
REACH = re.compile(r"\.sized\((\d+(?:\.\d+)?)\.um\)")
STEP = 0.5  # um, first growth of the staged rule


class LatchUpError(RuntimeError):
    pass


def read_rule(deck):
    """The rule's own lines in the deck, the drawn layers they read and the reach in um."""
    try:
        text = ET.parse(deck).getroot().findtext("text")
    except (ET.ParseError, OSError) as error:
        raise LatchUpError(f"{deck} does not parse: {error}")
    if not text:
        raise LatchUpError(f"{deck} holds no script")
    lines = text.splitlines()
    rule_lines = [line.strip() for line in lines if f'output("{RULE}"' in line]
    if not rule_lines:
        raise LatchUpError(f"{deck} has no rule {RULE}")

    inputs, assigned = {}, set()
    for line in lines:
        match = INPUT.match(line)
        if match:
            inputs[match.group(1)] = (line.strip(), (int(match.group(2)), int(match.group(3))))
        match = ASSIGNED.match(line)
        if match:
            assigned.add(match.group(1))
    words = {word for line in rule_lines for word in re.findall(r"[A-Za-z_]\w*", line.split(".output(")[0])}

    # A derived layer would need its own construction copied in, so refuse it rather than guess.
    derived = sorted((words & assigned) - set(inputs))
    if derived:
        raise LatchUpError(f"{RULE} reads derived layers {derived}, which the context clip does not build")
    used = sorted(words & set(inputs))
    reaches = [float(value) for line in rule_lines for value in REACH.findall(line)]
    if not used or not reaches:
        raise LatchUpError(f"{RULE} in {deck}: no input layer or no sizing found")
    return {"reach": max(reaches), "inputs": [inputs[name][0] for name in used],
            "layers": [inputs[name][1] for name in used], "lines": rule_lines}


def write_script(rule, path, staged=True):
    """The rule's lines on a context clip, flat. The whole deck, which is hierarchical, took 24 min
    and 7 GB on one partition clip against 2.5 min for the rule's lines alone.

    Staged, each growth by the reach is split into a growth by STEP and one by the rest. The
    lines as written grow every device by the full reach first, and merging thousands of
    overlapping 60 um squares took 5 min on one top clip. A small growth first merges each row
    of devices into one shape, and the second growth then has a few shapes to merge (13 s on that
    clip). On rectilinear shapes both growths add a square, so the result is the same polygons,
    point for point; a clip with other shapes takes the lines as written."""
    lines = rule["lines"]
    if staged:
        lines = [REACH.sub(lambda match: f".sized({STEP}.um).sized({float(match.group(1)) - STEP}.um)", line)
                 for line in lines]
    text = ["source($in_gds)", f'report("{RULE} on a context clip", $report_file)', "flat", "threads(1)",
            "verbose(true)"]
    text += rule["inputs"] + lines
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    return os.path.abspath(path)


def write_context(layout, top, box, layers, path):
    """The rule's layers inside the box, flattened, without the rest of the level. Returns whether
    every shape is rectilinear, which the staged script needs."""
    area = box.to_itype(layout.dbu)
    piece = db.Layout()
    piece.dbu = layout.dbu
    cell = piece.create_cell(top.name)
    rectilinear = True
    for layer, datatype in layers:
        target = piece.layer(layer, datatype)
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec_touching(index, area)) & db.Region(area)
        rectilinear = rectilinear and region.non_rectilinear().is_empty()
        cell.shapes(target).insert(region)
    piece.write(path)
    if not os.path.isfile(path):
        raise LatchUpError(f"no context clip {path}")
    return rectilinear


def markers(report, dbu):
    """The rule's markers in a deck report as polygons in database units."""
    if not os.path.isfile(report):
        raise LatchUpError(f"no report {report}")
    database = rdb.ReportDatabase("")
    database.load(report)
    categories = {category.rdb_id() for category in database.each_category() if category.name() == RULE}
    if not categories:
        raise LatchUpError(f"{report} has no category {RULE}: the rule did not run")
    polygons = []
    for item in database.each_item():
        if item.category_id() not in categories:
            continue
        for value in item.each_value():
            if value.is_polygon():
                polygons.append(value.polygon().to_itype(dbu))
            elif value.is_box():
                polygons.append(db.Polygon(value.box().to_itype(dbu)))
            else:
                raise LatchUpError(f"{report}: a marker of {RULE} is not a polygon ({value})")
    return polygons


def centre(polygon, dbu):
    points = list(polygon.each_point_hull())
    for hole in range(polygon.holes()):
        points += list(polygon.each_point_hole(hole))
    return (sum(p.x for p in points) * dbu / len(points), sum(p.y for p in points) * dbu / len(points))


def judge(window_report, context_report, core, dbu):
    """Each marker of the window's clip whose centre lies in the window, and whether a marker of the
    context clip still covers it inside the window. Also the context markers in the window that
    cover no marker of the window's clip."""
    window = db.Region(db.DBox(*core).to_itype(dbu))
    context = db.Region(markers(context_report, dbu)) & window
    verdicts, judged = [], db.Region()
    for polygon in markers(window_report, dbu):
        x, y = centre(polygon, dbu)
        if not (core[0] <= x < core[2] and core[1] <= y < core[3]):
            continue
        shape = db.Region(polygon)
        judged += shape
        verdicts.append((x, y, not (shape & context).is_empty()))
    strays = context.not_overlapping(judged).count()
    return verdicts, strays
