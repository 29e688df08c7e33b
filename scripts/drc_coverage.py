"""DRC window coverage over several sign-off runs of one layout.

Sign-off's DRC checks a sample of the die's 10 um windows on each draw (--seed draws
others) and leaves each window it checked as drc/windowN.gds in its output folder. This
script finds where each window lies, and reports per run the windows checked, the windows
that no earlier run had checked, and the run's judged DRC markers (the figure drc_violations
of its report.json), then the union over all runs against the die's windows.

A window is placed in the die's grid of ceil(W/10) by ceil(H/10) cells at the cell that holds
the largest area of its shapes, each counted by its bounding box (the die boundary left out);
a window whose shapes no cell clearly holds fails. A run folder without windows or without a report, a window that
cannot be placed, two windows of one run in one cell, or a run on another die fails.

Usage: $PYTHON_EXE scripts/drc_coverage.py --min-pct 90 --out REPORT [--jobs 8] RUN_FOLDER...
"""
import argparse
import glob
import json
import math
import multiprocessing
import os
import re
import sys

import klayout.db as db
import numpy

BOUNDARY = (235, 0)


def fail(message):
    print(f"DRC COVERAGE FAIL: {message}")
    sys.exit(1)


class PlaceError(Exception):
    """A window that cannot be placed."""


def window_place(path):
    """Die box and the window's cell of the die's grid: the cell that holds the largest area of
    the window's shapes, each shape counted by its bounding box (shapes of cells and wires that
    cross the window's edge are kept whole, so they reach into the neighbouring cells)."""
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
        raise PlaceError(f"{path} holds no die boundary")
    columns, rows = math.ceil(die.width() / 10.0), math.ceil(die.height() / 10.0)
    step_x, step_y = die.width() / columns, die.height() / rows

    # Sign-off's windows are flat, and reading their shapes cell by cell is four times faster
    # than a recursive walk.
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        if top.child_cells() == 0:
            for shape in top.shapes(index).each():
                box = shape.bbox()
                boxes.append((box.left, box.bottom, box.right, box.top))
        else:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                boxes.append((box.left, box.bottom, box.right, box.top))
                shapes.next()
    if not boxes:
        raise PlaceError(f"{path} holds no shapes")

    # Area of every box in every cell: the overlaps with the columns times those with the rows.
    corners = numpy.array(boxes, dtype=float) * layout.dbu
    edges_x = numpy.arange(columns + 1) * step_x
    edges_y = numpy.arange(rows + 1) * step_y
    widths = numpy.clip(numpy.minimum(corners[:, 2:3], edges_x[1:]) - numpy.maximum(corners[:, 0:1], edges_x[:-1]), 0, None)
    heights = numpy.clip(numpy.minimum(corners[:, 3:4], edges_y[1:]) - numpy.maximum(corners[:, 1:2], edges_y[:-1]), 0, None)
    scores = widths.T @ heights
    ranked = numpy.argsort(scores, axis=None)[::-1]
    best, second = scores.flat[ranked[0]], scores.flat[ranked[1]] if scores.size > 1 else 0.0
    column, row = (int(value) for value in numpy.unravel_index(ranked[0], scores.shape))
    if best <= 0:
        raise PlaceError(f"{path} holds no shapes inside the die")
    if second * 1.2 > best:
        second_cell = tuple(int(value) for value in numpy.unravel_index(ranked[1], scores.shape))
        raise PlaceError(f"{path}: no cell holds most of its shapes' area "
                         f"(({column}, {row}) {best:.1f} against {second_cell} {second:.1f})")
    return die, (column, row)


def place_all(paths, jobs):
    """window_place over many windows, JOBS processes at a time; a window that cannot be placed fails."""
    with multiprocessing.Pool(jobs) as pool:
        results = pool.map(_place_or_error, paths)
    for path, result in zip(paths, results):
        if isinstance(result, str):
            fail(result)
    return dict(zip(paths, results))


def _place_or_error(path):
    try:
        return window_place(path)
    except PlaceError as error:
        return str(error)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--min-pct", type=float, required=True, help="union of windows required, in percent")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--jobs", type=int, default=8, help="windows placed at a time")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    args = parser.parse_args()

    all_windows = []
    for run in args.runs:
        all_windows += glob.glob(os.path.join(run, "drc", "window*.gds"))
    placed = place_all(all_windows, args.jobs)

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
            die, (column, row) = placed[path]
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
