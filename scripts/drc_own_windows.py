"""The flow's DRC deck on the windows that no sign-off draw checked, judged against stock rules.

Sign-off's DRC draws favour the windows with logic, so windows over the SRAMs and along the
die's edges are rarely checked (runs/drc_coverage_1_2.rst), and the flow's deck takes hours on
a whole die in one run (make drc-full). This check stands in for the windows that the runs in
--runs left out: it places their windows (scripts/drc_coverage.py), clips each grid cell that
no run checked out of the level's GDS with a halo on every side, runs the deck on each clip
(--jobs at a time), and keeps the markers whose centre lies inside the cell itself, since a
clip makes false markers at its edge. Each clip is flattened, so markers count in the die's
coordinates. Rules are judged as in scripts/drc_full_die.py: a rule that a passing sign-off run
of the level listed in drc/violations.txt is stock, and every marker of any other rule fails.

The latch-up rule ACTIVE.LUP.1 grows each device by 30 um and looks for a tap, so a 1 um halo
cuts the taps away. A window with its markers is clipped again with the rule's reach plus the
halo on every side, holding only the layers the rule reads (every layer 31 um out makes 230 MB a
window), and the rule's own lines from the deck run on it (scripts/drc_latchup.py). A marker
remains when a marker of the larger clip covers it inside the window, and fails the check. The
others are clip-edge markers, which the whole die would not show either.

Fails on: no run, a deck run that fails or writes no report, a report of fewer than 200
rules, a marker without a shape, any marker of a rule that is not stock inside its cell, a
latch-up marker that remains or could not be judged, or a latch-up marker of a larger clip
inside a window that the window's own clip did not show.

Usage: $PYTHON_EXE scripts/drc_own_windows.py --gds LEVEL.gds --deck DECK --work DIR --out REPORT
       [--halo 1.0] [--jobs 8] [--cells C,R;C,R] --runs RUN_FOLDER...
"""
import argparse
import concurrent.futures
import glob
import math
import os
import subprocess
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_coverage  # noqa: E402
import drc_full_die  # noqa: E402
import drc_latchup  # noqa: E402

BOUNDARY = (235, 0)


def fail(message):
    print(f"DRC OWN WINDOWS FAIL: {message}")
    sys.exit(1)


def checked_cells(runs, jobs):
    paths = []
    for run in runs:
        windows = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if not windows:
            fail(f"{run} holds no drc/window*.gds")
        paths += windows
    return {cell for die, cell in drc_coverage.place_all(paths, jobs).values()}


def write_clip(layout, top, box, path):
    """The box cut out of the top cell and flattened, so that the deck reports every marker in
    the die's coordinates (a marker in a cell of a hierarchical run counts from that cell)."""
    clip = layout.clip(top.cell_index(), box)
    piece = db.Layout()
    piece.dbu = layout.dbu
    target = piece.create_cell(top.name)
    target.copy_tree(layout.cell(clip))
    target.flatten(-1, True)
    piece.write(path)


def read_level(gds):
    layout = db.Layout()
    layout.read(gds)
    return layout, layout.top_cell()


def clip_windows(gds, cells, halo, work, suffix="", level=None):
    """Writes one clipped GDS a cell: the cell's box grown by the halo. Returns the die's grid."""
    layout, top = level if level else read_level(gds)
    die = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                die = region.bbox().to_dtype(layout.dbu)
    if die is None:
        fail(f"{gds} holds no die boundary")
    columns, rows = math.ceil(die.width() / 10.0), math.ceil(die.height() / 10.0)
    step_x, step_y = die.width() / columns, die.height() / rows
    todo = sorted((c, r) for c in range(columns) for r in range(rows) if (c, r) not in cells)
    jobs = []
    for column, row in todo:
        box = db.DBox(column * step_x - halo, row * step_y - halo, (column + 1) * step_x + halo,
                      (row + 1) * step_y + halo)
        path = os.path.join(work, f"cell_{column}_{row}{suffix}.gds")
        write_clip(layout, top, box, path)
        core = (column * step_x, row * step_y, (column + 1) * step_x, (row + 1) * step_y)
        jobs.append(((column, row), path, core))
    return (columns, rows), jobs


def run_deck(deck, path):
    report = path[:-4] + ".lyrdb"
    with open(path[:-4] + ".log", "w") as log:
        status = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(path)}",
                                 "-rd", f"report_file={os.path.abspath(report)}"],
                                stdout=log, stderr=subprocess.STDOUT, cwd=os.path.dirname(path)).returncode
    return status, report


def evaluate(deck, jobs, workers):
    """Runs the deck on each clip and returns, per window, the markers inside the window."""
    inside = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = {pool.submit(run_deck, deck, path): (cell, path, core) for cell, path, core in jobs}
        for future in concurrent.futures.as_completed(futures):
            cell, path, core = futures[future]
            status, report = future.result()
            if status != 0 or not os.path.isfile(report):
                fail(f"the deck failed on window {cell} (status {status}); see {path[:-4]}.log")
            categories, markers = drc_full_die.read_lyrdb(report)
            if len(categories) < drc_full_die.MIN_CATEGORIES:
                fail(f"{report} holds {len(categories)} rule categories: the deck did not run")
            inside[cell] = [(rule, x, y) for rule, x, y in markers
                            if core[0] <= x < core[2] and core[1] <= y < core[3]]
    return inside


def judge_latchup(rule, level, jobs, inside, work, halo, workers):
    """Judges each window's latch-up markers again on a clip with the rule's reach around it."""
    layout, top = level
    context = rule["reach"] + halo
    suspects = sorted(cell for cell, found in inside.items() if any(name == drc_latchup.RULE for name, *_ in found))
    cores = {cell: core for cell, path, core in jobs}
    clips = []
    for cell in suspects:
        core = cores[cell]
        box = db.DBox(core[0] - context, core[1] - context, core[2] + context, core[3] + context)
        path = os.path.join(work, f"cell_{cell[0]}_{cell[1]}_context.gds")
        try:
            drc_latchup.write_context(layout, top, box, rule["layers"], path)
        except (RuntimeError, OSError) as error:
            fail(f"no context clip for window {cell}, so its latch-up markers are not judged: {error}")
        clips.append((cell, path, core))
    script = drc_latchup.write_script(rule, os.path.join(work, "latchup.drc"))

    verdicts, strays = {}, {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = {pool.submit(run_deck, script, path): (cell, path, core) for cell, path, core in clips}
        for future in concurrent.futures.as_completed(futures):
            cell, path, core = futures[future]
            status, report = future.result()
            if status != 0 or not os.path.isfile(report):
                fail(f"the latch-up rule failed on the context clip of window {cell} (status {status}), "
                     f"so its markers are not judged; see {path[:-4]}.log")
            try:
                found, stray = drc_latchup.judge(os.path.join(work, f"cell_{cell[0]}_{cell[1]}.lyrdb"), report,
                                                 core, layout.dbu)
            except drc_latchup.LatchUpError as error:
                fail(f"latch-up markers of window {cell} not judged: {error}")
            expected = sum(1 for name, *_ in inside[cell] if name == drc_latchup.RULE)
            if len(found) != expected:
                fail(f"window {cell}: {expected} latch-up markers inside, {len(found)} read again from its report")
            verdicts[cell], strays[cell] = found, stray
    return context, verdicts, strays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--runs", nargs="*", default=[])
    parser.add_argument("--cells", default="", help="only these unchecked cells, as C,R;C,R (for the negative case)")
    args = parser.parse_args()

    if not args.runs:
        fail("no sign-off run given")
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    if not os.path.isfile(args.deck):
        fail(f"no deck {args.deck}")
    try:
        rule = drc_latchup.read_rule(args.deck)
    except drc_latchup.LatchUpError as error:
        fail(str(error))
    stock = drc_full_die.stock_rules(args.runs)
    cells = checked_cells(args.runs, args.jobs)
    os.makedirs(args.work, exist_ok=True)
    skip = set(cells)
    if args.cells:
        wanted = {tuple(int(v) for v in pair.split(",")) for pair in args.cells.split(";")}
        if wanted & cells:
            fail(f"cells {sorted(wanted & cells)} were checked by the runs already")
        skip = {(c, r) for c in range(1000) for r in range(1000)} - wanted
    level = read_level(args.gds)
    (columns, rows), jobs = clip_windows(args.gds, skip, args.halo, args.work, "", level)
    if not jobs:
        fail("no window is left to check")
    print(f"{len(cells)} of {columns * rows} windows checked by the runs; {len(jobs)} left to the deck here")

    inside = evaluate(args.deck, jobs, args.jobs)

    start = time.monotonic()
    context, verdicts, strays = judge_latchup(rule, level, jobs, inside, args.work, args.halo, args.jobs)
    latchup_minutes = (time.monotonic() - start) / 60.0
    marks = [(cell, x, y, remains) for cell, found in verdicts.items() for x, y, remains in found]
    remaining = sum(1 for *_, remains in marks if remains)
    stray_total = sum(strays.values())

    per_rule, judged = {}, []
    for cell, markers in inside.items():
        for name, x, y in markers:
            per_rule[name] = per_rule.get(name, 0) + 1
            if name not in stock and name != drc_latchup.RULE:
                judged.append((name, x, y, cell))

    lines = [f"# Generated by scripts/drc_own_windows.py from {args.gds}",
             f"windows: {columns} x {rows}; {len(cells)} checked by the sign-off runs, {len(jobs)} checked here "
             f"with a halo of {args.halo} um; together {len(cells) + len(jobs)} of {columns * rows}",
             f"stock rules (listed by sign-off runs that judged no violation): {' '.join(sorted(stock))}"]
    for name in sorted(per_rule):
        kind = "stock, not judged" if name in stock else (
            f"judged on clips with {context:.1f} um of context" if name == drc_latchup.RULE else "JUDGED")
        lines.append(f"rule {name} markers {per_rule[name]} inside the windows checked here ({kind})")
    lines.append(f"latch-up {drc_latchup.RULE}: {len(marks)} markers judged in {len(verdicts)} windows on clips with "
                 f"{context:.1f} um of context (the rule reaches {rule['reach']:.1f} um); {remaining} remain, "
                 f"{len(marks) - remaining} at the clip edge, {stray_total} only on the larger clips; "
                 f"{latchup_minutes:.1f} min")
    for name, x, y, cell in sorted(judged):
        lines.append(f"marker {name} at ({x:.3f}, {y:.3f}) in window {cell}")
    for cell, x, y, remains in sorted(marks):
        kind = "REMAINS" if remains else "clip edge"
        lines.append(f"marker {drc_latchup.RULE} at ({x:.3f}, {y:.3f}) in window {cell}: {kind}")
    for cell in sorted(cell for cell, count in strays.items() if count):
        lines.append(f"marker {drc_latchup.RULE} in window {cell} on the larger clip only: {strays[cell]}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("marker")))
    faults = []
    if judged:
        counts = {}
        for name, *_ in judged:
            counts[name] = counts.get(name, 0) + 1
        faults.append("markers of rules that are not stock: " + ", ".join(f"{r} {n}" for r, n in sorted(counts.items())))
    if remaining or stray_total:
        faults.append(f"latch-up markers remain on clips with {context:.1f} um of context: {remaining + stray_total}")
    if faults:
        fail("; ".join(faults) + f"; see {args.out}")
    print(f"DRC OWN WINDOWS PASS: {len(jobs)} windows, no marker of a judged rule, "
          f"{len(marks)} latch-up markers all at the clip edge")


if __name__ == "__main__":
    main()
