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
    scores = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            first_column = max(int(box.left / step_x), 0)
            last_column = min(int(box.right / step_x), columns - 1)
            first_row = max(int(box.bottom / step_y), 0)
            last_row = min(int(box.top / step_y), rows - 1)
            for column in range(first_column, last_column + 1):
                width = min(box.right, (column + 1) * step_x) - max(box.left, column * step_x)
                if width <= 0:
                    continue
                for row in range(first_row, last_row + 1):
                    height = min(box.top, (row + 1) * step_y) - max(box.bottom, row * step_y)
                    if height > 0:
                        scores[(column, row)] = scores.get((column, row), 0.0) + width * height
            shapes.next()
    if not scores:
        raise PlaceError(f"{path} holds no shapes")
    ranked = sorted(scores.items(), key=lambda item: -item[1])
    if len(ranked) > 1 and ranked[1][1] * 1.2 > ranked[0][1]:
        raise PlaceError(f"{path}: no cell holds most of its shapes' area ({ranked[0]} against {ranked[1]})")
    return die, ranked[0][0]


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
