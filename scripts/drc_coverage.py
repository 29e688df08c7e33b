"""DRC window coverage over several sign-off runs of one layout.

Sign-off's DRC checks a sample of the die's 10 um windows on each draw (--seed draws
others) and leaves each window it checked as drc/windowN.gds in its output folder. This
script finds where each window lies, and reports per run the windows checked, the windows
that no earlier run had checked, and the run's judged DRC markers (the figure drc_violations
of its report.json), then the union over all runs against the die's windows.

A window is placed in the die's grid of ceil(W/10) by ceil(H/10) cells: of the cell that
holds the centres of most of its shapes (the die boundary left out) and that cell's
neighbours, at the one that holds the largest area of its shapes; a window whose shapes no
cell clearly holds fails. A run folder without windows or without a report, a window that
cannot be placed, two windows of one run in one cell, or a run on another die fails.

Usage: $PYTHON_EXE scripts/drc_coverage.py --min-pct 90 --out REPORT RUN_FOLDER...
"""
import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

BOUNDARY = (235, 0)


def fail(message):
    print(f"DRC COVERAGE FAIL: {message}")
    sys.exit(1)


def window_place(path):
    """Die box and the window's cell of the die's grid: of the cell that holds the centres of
    most shapes and its neighbours, the one that holds the largest area of shapes (shapes of
    cells and wires that cross the window's edge are kept whole)."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                die = region.bbox().to_dtype(layout.dbu)
    if die is None:
        fail(f"{path} holds no die boundary")
    columns, rows = math.ceil(die.width() / 10.0), math.ceil(die.height() / 10.0)
    step_x, step_y = die.width() / columns, die.height() / rows
    votes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            centre = box.center()
            cell = (int(centre.x / step_x), int(centre.y / step_y))
            votes[cell] = votes.get(cell, 0) + 1
            shapes.next()
    if not votes:
        fail(f"{path} holds no shapes")
    # Whole cells and rails that cross the window's edge can outnumber its own shapes where the
    # window holds few cells (beside a macro), so the cell that holds most of the centres and
    # its neighbours are weighed by the area of all shapes inside each, and the largest wins.
    first = max(votes.items(), key=lambda item: item[1])[0]
    regions = [db.Region(top.begin_shapes_rec(index)) for index in layout.layer_indexes()
               if (layout.get_info(index).layer, layout.get_info(index).datatype) != BOUNDARY]
    areas = {}
    for column in range(first[0] - 1, first[0] + 2):
        for row in range(first[1] - 1, first[1] + 2):
            if not (0 <= column < columns and 0 <= row < rows):
                continue
            box = db.DBox(column * step_x, row * step_y, (column + 1) * step_x, (row + 1) * step_y)
            box = box.to_itype(layout.dbu)
            areas[(column, row)] = sum((region & db.Region(box)).area() for region in regions)
    ranked = sorted(areas.items(), key=lambda item: -item[1])
    if ranked[0][1] == 0:
        fail(f"{path} holds no shapes near the cell of most of its centres {first}")
    if len(ranked) > 1 and ranked[1][1] * 1.2 > ranked[0][1]:
        fail(f"{path}: no cell holds most of its shapes' area ({ranked[0]} against {ranked[1]})")
    return die, ranked[0][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--min-pct", type=float, required=True, help="union of windows required, in percent")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    args = parser.parse_args()

    die_size = None
    grid = None
    union = set()
    lines = []
    for run in args.runs:
        windows = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                         key=lambda p: int(re.search(r"window(\d+)\.gds$", p).group(1)))
        if not windows:
            fail(f"{run} holds no drc/window*.gds")
        report = os.path.join(run, "report.json")
        if not os.path.isfile(report):
            fail(f"{run} holds no report.json")
        with open(report) as handle:
            data = json.load(handle)
        checks = data.get("checks", {})
        drc = checks.get("drc") if isinstance(checks, dict) else next(
            (c for c in checks if c.get("name") == "drc"), None)
        if drc is None:
            fail(f"{report} has no drc check")
        markers = drc.get("figures", {}).get("drc_violations", {}).get("value")
        if markers is None:
            fail(f"{report} gives no drc_violations")
        for note in drc.get("notes", []):
            if "windows" in note:
                sample_note = note
                break
        else:
            fail(f"{report} does not say how many windows the deck ran on")
        cells = set()
        for path in windows:
            die, (column, row) = window_place(path)
            size = (round(die.width(), 3), round(die.height(), 3))
            if die_size is None:
                die_size = size
                grid = (math.ceil(size[0] / 10.0), math.ceil(size[1] / 10.0))
            elif size != die_size:
                fail(f"{path} is on a die of {size[0]} x {size[1]} um, not {die_size[0]} x {die_size[1]}")
            if not (0 <= column < grid[0] and 0 <= row < grid[1]):
                fail(f"{path} lies outside the die, in cell ({column}, {row})")
            if (column, row) in cells:
                fail(f"{path} falls in window ({column}, {row}) twice in one run")
            cells.add((column, row))
        new = cells - union
        union |= cells
        lines.append(f"{run}: {len(cells)} windows, {len(new)} not checked before, drc_violations {markers} "
                     f"({drc.get('status')}); {sample_note}")

    total = grid[0] * grid[1]
    pct = 100.0 * len(union) / total
    lines.append(f"union: {len(union)} of {total} windows ({grid[0]} x {grid[1]} on {die_size[0]} x "
                 f"{die_size[1]} um), {pct:.1f}%; required {args.min_pct:.1f}%")
    picture = []
    for row in reversed(range(grid[1])):
        picture.append("".join("#" if (column, row) in union else "." for column in range(grid[0])))
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/drc_coverage.py from the drc windows of the runs below.\n")
        handle.write("\n".join(lines) + "\n# windows checked (#), north up\n" + "\n".join(picture) + "\n")
    for line in lines:
        print(line)
    if pct < args.min_pct:
        fail(f"the runs checked {pct:.1f}% of the windows, under {args.min_pct:.1f}%")
    print(f"DRC COVERAGE PASS: {pct:.1f}% of {total} windows")


if __name__ == "__main__":
    main()
