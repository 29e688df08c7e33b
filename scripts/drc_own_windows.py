"""Every 10 um DRC window of a level, checked by a sign-off draw or by the flow's deck here
(doc/checks.rst, section DRC of every window).

Usage: $PYTHON_EXE scripts/drc_own_windows.py --gds LEVEL.gds --deck DECK --work DIR --out REPORT
       [--halo 1.0] [--tile 3] [--jobs 8] [--timeout 3600] [--draws-pct 90] [--resume]
       [--draws-gds LEVEL.gds] [--same-gds OTHER.gds...] [--cells C,R;C,R] --runs RUN_FOLDER...
"""
import argparse
import concurrent.futures
import glob
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_coverage  # noqa: E402
import drc_full_die  # noqa: E402
import drc_latchup  # noqa: E402
import gds_same  # noqa: E402

BOUNDARY = (235, 0)
SETUP = re.compile(r"^\s*(tiles|tile_borders|no_borders|threads|deep|flat)\b")


def fail(message):
    print(f"DRC OWN WINDOWS FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# RUNS AND LAYOUT

def run_gds_hash(run, level):
    """The hash of the level's GDS that a sign-off run read, from its report.json."""
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        fail(f"no report.json in {run}")
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    found = [value for path, value in inputs.items()
             if path.endswith(".gds") and os.path.basename(os.path.dirname(path)) == level]
    if len(found) != 1:
        fail(f"{report} names {len(found)} GDS files of {level} among its inputs")
    return found[0]


def accepted_hashes(gds, same):
    """Hashes of files that hold exactly this layout: the GDS, and each --same-gds file whose
    records equal it apart from dates."""
    hashes = {sha256(gds): gds}
    if same:
        digest = gds_same.layout_digest(gds)
        for other in same:
            if not os.path.isfile(other):
                fail(f"no GDS {other}")
            if gds_same.layout_digest(other) != digest:
                fail(f"{other} is not the layout of {gds}: their records differ")
            hashes[sha256(other)] = other
    return hashes


def placed_windows(runs, jobs):
    """The grid cells that each run checked, and the die's grid."""
    paths = {}
    for run in runs:
        windows = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if not windows:
            fail(f"{run} holds no drc/window*.gds")
        paths[run] = windows
    placed = drc_coverage.place_all([path for windows in paths.values() for path in windows], jobs)
    cells, die = {}, None
    for run, windows in paths.items():
        cells[run] = set()
        for path in windows:
            box, cell = placed[path]
            if die is None:
                die = box
            elif (round(box.width(), 3), round(box.height(), 3)) != (round(die.width(), 3), round(die.height(), 3)):
                fail(f"{path} is on a die of {box.width()} x {box.height()} um")
            cells[run].add(cell)
    return cells, die


def level_grid(layout, top, gds):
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
    return die, columns, rows, die.width() / columns, die.height() / rows


# DECK

def write_deck(deck, path):
    """A copy of the deck that runs flat on one thread. The flow's deck asks for a hierarchical
    run on eight threads, which on a flat clip is slower and takes cores that other jobs hold.
    Only the run settings change; every rule line is the deck's."""
    if deck.endswith(".lydrc"):
        try:
            text = ET.parse(deck).getroot().findtext("text")
        except (ET.ParseError, OSError) as error:
            fail(f"{deck} does not parse: {error}")
    else:
        with open(deck) as handle:
            text = handle.read()
    if not text:
        fail(f"{deck} holds no script")
    lines, dropped, place = [], [], None
    for line in text.splitlines():
        if SETUP.match(line):
            dropped.append(line.strip())
            place = len(lines) if place is None else place
            continue
        lines.append(line)
    setup = ["flat", "threads(1)"]
    if place is None:
        place = next((number + 1 for number, line in enumerate(lines) if "report(" in line), 0)
    lines[place:place] = setup
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return os.path.abspath(path), dropped, setup


def run_deck(deck, path, timeout):
    """Runs a deck on a clip. Returns the exit status (None after a time-out), the report and
    the seconds taken."""
    report = path[:-4] + ".lyrdb"
    if os.path.exists(report):
        os.remove(report)
    start = time.monotonic()
    with open(path[:-4] + ".log", "w") as log:
        try:
            status = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(path)}",
                                     "-rd", f"report_file={os.path.abspath(report)}"],
                                    stdout=log, stderr=subprocess.STDOUT, cwd=os.path.dirname(path),
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, report, time.monotonic() - start


# TILES

def make_tiles(cells, size):
    """Rectangles of up to size by size cells that hold only the given cells, row by row from the
    south-west corner."""
    todo = set(cells)
    tiles = []
    for column, row in sorted(cells, key=lambda cell: (cell[1], cell[0])):
        if (column, row) not in todo:
            continue
        width = 1
        while width < size and (column + width, row) in todo:
            width += 1
        height = 1
        while height < size and all((c, row + height) in todo for c in range(column, column + width)):
            height += 1
        members = [(c, r) for r in range(row, row + height) for c in range(column, column + width)]
        todo -= set(members)
        tiles.append(members)
    return tiles


def cell_core(cell, grid):
    step_x, step_y = grid
    return (cell[0] * step_x, cell[1] * step_y, (cell[0] + 1) * step_x, (cell[1] + 1) * step_y)


def tile_box(members, grid, halo):
    step_x, step_y = grid
    columns = [c for c, r in members]
    rows = [r for c, r in members]
    return db.DBox(min(columns) * step_x - halo, min(rows) * step_y - halo, (max(columns) + 1) * step_x + halo,
                   (max(rows) + 1) * step_y + halo)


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
    layout.prune_cell(clip, -1)


def check_tiles(level, tiles, grid, halo, deck, work, jobs, timeout, stamp, resume):
    """Runs the deck on every tile. Returns, per tile, its report and seconds or why it failed."""
    layout, top = level
    results = {}

    def finish(future, pending):
        index, path, key = pending.pop(future)
        status, report, seconds = future.result()
        if status is None:
            results[index] = (None, seconds, f"the deck did not finish within {timeout} s", False)
        elif status != 0 or not os.path.isfile(report):
            results[index] = (None, seconds, f"the deck failed (status {status}); see {path[:-4]}.log", False)
        else:
            with open(path[:-4] + ".done", "w") as handle:
                handle.write(f"{key} {seconds:.1f}\n")
            results[index] = (report, seconds, None, False)
            os.remove(path)

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        pending = {}
        for index, members in enumerate(tiles):
            box = tile_box(members, grid, halo)
            path = os.path.join(work, f"tile_{index}.gds")
            key = f"{stamp} {box}"
            done = path[:-4] + ".done"
            if resume and os.path.isfile(done) and os.path.isfile(path[:-4] + ".lyrdb"):
                with open(done) as handle:
                    fields = handle.read().rsplit(" ", 1)
                if fields[0] == key:
                    results[index] = (path[:-4] + ".lyrdb", float(fields[1]), None, True)
                    continue
            write_clip(layout, top, box, path)
            pending[pool.submit(run_deck, deck, path, timeout)] = (index, path, key)
            while len(pending) >= 2 * jobs:
                finished, _ = concurrent.futures.wait(pending, return_when=concurrent.futures.FIRST_COMPLETED)
                for future in finished:
                    finish(future, pending)
        while pending:
            finished, _ = concurrent.futures.wait(pending, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in finished:
                finish(future, pending)
    return results


def tile_markers(report, members, grid):
    """The markers of a tile's report by the window that holds their centre; markers in the halo
    are dropped, since a clip makes false markers at its edge."""
    categories, markers = drc_full_die.read_lyrdb(report)
    if len(categories) < drc_full_die.MIN_CATEGORIES:
        return None
    found = {cell: [] for cell in members}
    for rule, x, y in markers:
        for cell in members:
            core = cell_core(cell, grid)
            if core[0] <= x < core[2] and core[1] <= y < core[3]:
                found[cell].append((rule, x, y))
                break
    return found


# LATCH-UP

def judge_latchup(rule, level, suspects, grid, halo, work, jobs, timeout):
    """Judges each window's latch-up markers again on a clip with the rule's reach around it.
    suspects maps a window to its tile's report and its marker count. Returns the context,
    the verdicts and strays per window, and the windows that could not be judged."""
    layout, top = level
    context = rule["reach"] + halo
    scripts = {True: drc_latchup.write_script(rule, os.path.join(work, "latchup.drc")),
               False: drc_latchup.write_script(rule, os.path.join(work, "latchup_as_written.drc"), staged=False)}
    verdicts, strays, failures, clips = {}, {}, {}, {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for cell in sorted(suspects):
            core = cell_core(cell, grid)
            box = db.DBox(core[0] - context, core[1] - context, core[2] + context, core[3] + context)
            path = os.path.join(work, f"window_{cell[0]}_{cell[1]}_context.gds")
            try:
                rectilinear = drc_latchup.write_context(layout, top, box, rule["layers"], path)
            except (RuntimeError, OSError) as error:
                failures[cell] = f"no context clip: {error}"
                continue
            clips[cell] = (path, box, rectilinear)
            futures[pool.submit(run_deck, scripts[rectilinear], path, timeout)] = cell
        for future in concurrent.futures.as_completed(futures):
            cell = futures[future]
            status, report, seconds = future.result()
            if status is None:
                failures[cell] = f"the rule did not finish on the context clip within {timeout} s"
                continue
            if status != 0 or not os.path.isfile(report):
                failures[cell] = f"the rule failed on the context clip (status {status}); see {report[:-6]}.log"
                continue
            tile_report, expected = suspects[cell]
            try:
                found, stray = drc_latchup.judge(tile_report, report, cell_core(cell, grid), layout.dbu)
            except drc_latchup.LatchUpError as error:
                failures[cell] = str(error)
                continue
            if len(found) != expected:
                failures[cell] = f"{expected} latch-up markers inside, {len(found)} read again from {tile_report}"
                continue
            verdicts[cell], strays[cell] = found, stray
    return context, verdicts, strays, failures, clips


# REPORT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--tile", type=int, default=3, help="largest tile side, in windows")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for one deck run")
    parser.add_argument("--draws-pct", type=float, default=0.0, help="share of windows asked of the draws alone")
    parser.add_argument("--resume", action="store_true")
    parser.add_argument("--draws-gds", default="", help="the layout the runs read, if not --gds")
    parser.add_argument("--same-gds", nargs="*", default=[])
    parser.add_argument("--runs", nargs="*", action="extend", default=[])
    parser.add_argument("--cells", default="", help="only these unchecked cells, as C,R;C,R (for the negative case)")
    parser.add_argument("--only-cells", action="store_true",
                        help="judge the --cells windows alone; the runs give the stock rules and not their windows")
    args = parser.parse_args()
    start = time.monotonic()

    if not args.runs:
        fail("no sign-off run given")
    for path, kind in ((args.gds, "GDS"), (args.deck, "deck")):
        if not os.path.isfile(path):
            fail(f"no {kind} {path}")
    try:
        rule = drc_latchup.read_rule(args.deck)
    except drc_latchup.LatchUpError as error:
        fail(str(error))
    os.makedirs(args.work, exist_ok=True)

    # Layout and draws
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    level = top.name
    reference = args.draws_gds or args.gds
    if not os.path.isfile(reference):
        fail(f"no GDS {reference}")
    hashes = accepted_hashes(reference, args.same_gds)
    for run in args.runs:
        read = run_gds_hash(run, level)
        if read not in hashes:
            fail(f"{run} read another GDS of {level} (sha256 {read[:12]}), not {reference} "
                 f"or a file shown equal to it")
    stock = drc_full_die.stock_rules(args.runs)
    drawn, run_die = placed_windows(args.runs, args.jobs)
    die, columns, rows, step_x, step_y = level_grid(layout, top, args.gds)
    if (round(run_die.width(), 3), round(run_die.height(), 3)) != (round(die.width(), 3), round(die.height(), 3)):
        fail(f"the runs' windows lie on a die of {run_die.width()} x {run_die.height()} um, not the GDS's")
    grid = (step_x, step_y)
    every = {(c, r) for c in range(columns) for r in range(rows)}
    by_draws = set().union(*drawn.values())
    placing_minutes = (time.monotonic() - start) / 60.0

    # Tiles
    if args.tile < 1 or (args.tile - 1) * max(step_x, step_y) > rule["reach"]:
        fail(f"a tile of {args.tile} windows reaches beyond the latch-up rule's {rule['reach']} um")
    own = sorted(every - by_draws)
    if args.only_cells and not args.cells:
        fail("--only-cells needs --cells")
    if args.cells:
        wanted = {tuple(int(v) for v in pair.split(",")) for pair in args.cells.split(";")}
        if args.only_cells:
            # The runs read the layout before an ECO, so their windows say nothing about this one.
            if wanted - every:
                fail(f"cells {sorted(wanted - every)} lie outside the die's grid")
            every, by_draws, drawn = wanted, set(), {run: set() for run in args.runs}
        elif wanted & by_draws:
            fail(f"cells {sorted(wanted & by_draws)} were checked by the runs already")
        own = sorted(wanted & every)
    if not own:
        fail("no window is left to check")
    tiles = make_tiles(own, args.tile)
    deck, dropped, setup = write_deck(args.deck, os.path.join(args.work, "deck.drc"))
    with open(deck, "rb") as handle:
        stamp = f"{gds_same.layout_digest(args.gds)} {hashlib.sha256(handle.read()).hexdigest()}"
    print(f"{len(by_draws)} of {len(every)} windows checked by the runs; {len(own)} left to the deck here "
          f"in {len(tiles)} tiles, {args.jobs} at a time")

    # Own check
    deck_start = time.monotonic()
    results = check_tiles((layout, top), tiles, grid, args.halo, deck, args.work, args.jobs, args.timeout,
                          stamp, args.resume)
    deck_minutes = (time.monotonic() - deck_start) / 60.0
    inside, checked_by, tile_failures, reports = {}, {}, {}, {}
    for index, members in enumerate(tiles):
        report, seconds, problem, _ = results[index]
        if problem is None:
            found = tile_markers(report, members, grid)
            if found is None:
                problem = f"{report} holds too few rule categories: the deck did not run"
        if problem:
            tile_failures[index] = problem
            continue
        for cell in members:
            inside[cell] = found[cell]
            checked_by[cell] = index
            reports[cell] = report

    # Latch-up
    latch_start = time.monotonic()
    suspects = {cell: (reports[cell], sum(1 for name, *_ in found if name == drc_latchup.RULE))
                for cell, found in inside.items() if any(name == drc_latchup.RULE for name, *_ in found)}
    context, verdicts, strays, latch_failures, clips = judge_latchup(rule, (layout, top), suspects, grid, args.halo,
                                                                     args.work, args.jobs, args.timeout)
    latch_minutes = (time.monotonic() - latch_start) / 60.0
    marks = [(cell, x, y, remains) for cell, found in verdicts.items() for x, y, remains in found]
    remaining = sum(1 for *_, remains in marks if remains)
    stray_total = sum(strays.values())

    per_rule, judged = {}, []
    for cell, markers in inside.items():
        for name, x, y in markers:
            per_rule[name] = per_rule.get(name, 0) + 1
            if name not in stock and name != drc_latchup.RULE:
                judged.append((name, x, y, cell))
    unchecked = sorted(every - by_draws - set(checked_by))
    total_minutes = (time.monotonic() - start) / 60.0
    draws_pct = 100.0 * len(by_draws) / len(every)

    lines = [f"# Generated by scripts/drc_own_windows.py from {args.gds}",
             f"level {level}: {columns * rows} windows ({columns} x {rows} on {die.width():.3f} x {die.height():.3f} um)"]
    if args.only_cells:
        lines.append(f"asked: {len(every)} windows; the runs give the stock rules only")
    union = set()
    for run in args.runs:
        new = drawn[run] - union
        union |= drawn[run]
        source = f"GDS sha256 {run_gds_hash(run, level)[:12]} ({hashes[run_gds_hash(run, level)]})"
        if args.only_cells:
            lines.append(f"draw {run}: stock rules only, {source}")
            continue
        lines.append(f"draw {run}: {len(drawn[run])} windows, {len(new)} not drawn before, {source}")
    met = "met" if draws_pct >= args.draws_pct else "not met"
    if not args.only_cells:
        lines.append(f"draws alone: {len(by_draws)} of {len(every)} windows, {draws_pct:.1f}%; "
                     f"asked {args.draws_pct:.1f}%, {met}")
    lines.append(f"stock rules (listed by sign-off runs that judged no violation): {' '.join(sorted(stock))}")
    lines.append(f"deck: {args.deck} with {'; '.join(dropped) or 'no run settings'} replaced by {'; '.join(setup)}")
    kept = sum(1 for result in results.values() if result[3])
    tile_minutes = sum(result[1] for result in results.values()) / 60.0
    lines.append(f"own check: {len(own)} windows in {len(tiles)} tiles of up to {args.tile} x {args.tile} windows "
                 f"with a halo of {args.halo} um, {args.jobs} at a time, {deck_minutes:.1f} min; "
                 f"{tile_minutes:.1f} min of deck runs in all, {kept} tiles kept from an earlier run")
    for name in sorted(per_rule):
        kind = "stock, not judged" if name in stock else (
            f"judged on clips with {context:.1f} um of context" if name == drc_latchup.RULE else "JUDGED")
        lines.append(f"rule {name} markers {per_rule[name]} inside the windows checked here ({kind})")
    lines.append(f"latch-up {drc_latchup.RULE}: {len(marks)} markers judged in {len(verdicts)} windows on clips with "
                 f"{context:.1f} um of context (the rule reaches {rule['reach']:.1f} um); {remaining} remain, "
                 f"{len(marks) - remaining} at the clip edge, {stray_total} only on the larger clips, "
                 f"{len(latch_failures)} windows not judged; {latch_minutes:.1f} min")
    lines.append(f"windows: {len(by_draws)} by the draws, {len(checked_by)} by the own check, "
                 f"{len(by_draws & set(checked_by))} by both, {len(unchecked)} unchecked; "
                 f"placing {placing_minutes:.1f} min, total {total_minutes:.1f} min")
    for index, problem in sorted(tile_failures.items()):
        lines.append(f"tile {index} {tiles[index][0]} to {tiles[index][-1]}: NOT CHECKED, {problem}")
    for cell, problem in sorted(latch_failures.items()):
        lines.append(f"latch-up window {cell}: NOT JUDGED, {problem}")
    for name, x, y, cell in sorted(judged):
        lines.append(f"marker {name} at ({x:.3f}, {y:.3f}) in window {cell}")
    for cell, x, y, remains in sorted(marks):
        path, box, rectilinear = clips[cell]
        kind = "REMAINS" if remains else "clip edge"
        rule_form = "staged" if rectilinear else "as written"
        lines.append(f"marker {drc_latchup.RULE} at ({x:.3f}, {y:.3f}) in window {cell}: {kind}, "
                     f"clip {os.path.basename(path)} ({box.left:.2f}, {box.bottom:.2f}; {box.right:.2f}, {box.top:.2f}), "
                     f"rule {rule_form}")
    for cell in sorted(cell for cell, count in strays.items() if count):
        lines.append(f"marker {drc_latchup.RULE} in window {cell} on the larger clip only: {strays[cell]}")
    for index, members in enumerate(tiles):
        report, seconds, problem, reused = results[index]
        lines.append(f"tile {index}: {len(members)} windows {members[0]} to {members[-1]}, {seconds:.1f} s"
                     + (", from an earlier run" if reused else ""))
    for cell in sorted(every, key=lambda cell: (cell[1], cell[0])):
        sources = [os.path.basename(run) for run in args.runs if cell in drawn[run]]
        if cell in checked_by:
            sources.append(f"own check, tile {checked_by[cell]}")
        lines.append(f"window {cell}: {', '.join(sources) or 'UNCHECKED'}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    shown = [line for line in lines if not line.startswith(("marker", "window "))
             and (not line.startswith("tile ") or "NOT CHECKED" in line)]
    print("\n".join(shown)[:6000])

    faults = []
    if judged:
        counts = {}
        for name, *_ in judged:
            counts[name] = counts.get(name, 0) + 1
        faults.append("markers of rules that are not stock: " + ", ".join(f"{r} {n}" for r, n in sorted(counts.items())))
    if remaining or stray_total:
        faults.append(f"latch-up markers remain on clips with {context:.1f} um of context: {remaining + stray_total}")
    if latch_failures:
        faults.append(f"latch-up markers not judged in {len(latch_failures)} windows")
    if tile_failures:
        faults.append(f"{len(tile_failures)} tiles not checked: {next(iter(sorted(tile_failures.items())))[1]}")
    if unchecked:
        faults.append(f"{len(unchecked)} windows unchecked, first {unchecked[0]}")
    if faults:
        fail("; ".join(faults) + f"; see {args.out}")
    print(f"DRC OWN WINDOWS PASS: {len(every)} of {len(every)} windows checked, {len(own)} of them here, "
          f"no marker of a judged rule, {len(marks)} latch-up markers all at the clip edge")


if __name__ == "__main__":
    main()
