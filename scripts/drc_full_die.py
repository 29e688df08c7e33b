"""DRC of a whole die with the flow's KLayout deck, judged against sign-off's stock rules.

Sign-off's DRC checks a draw of a level's 10 um windows, and its draws favour some windows
(runs/drc_coverage_1_2.rst). This check stands in for the windows that no draw reached: the
flow's own deck (the one sign-off runs on each window) is run once on the whole GDS, and its
report is read here.

A rule is stock when a sign-off run of the same level listed its markers in
drc/violations.txt and still judged no DRC violation (drc_violations 0 in its report.json):
sign-off does not judge rules that stock blocks break. Every marker of any other rule fails
this check. Markers of stock rules are counted per rule and left unjudged, as sign-off leaves
them. The report also counts the markers that lie in windows no sign-off run checked
(DRC_RUNS folders' drc/windowN.gds, placed as in scripts/drc_coverage.py).

Fails on: a missing or unreadable report, a report with fewer than 200 rule categories (the
deck did not run), no sign-off run, a run whose DRC did not pass or that lists no
violations.txt, or any marker of a rule that is not stock.

Usage: $PYTHON_EXE scripts/drc_full_die.py --lyrdb FULL.lyrdb --out REPORT [--runs RUN_FOLDER...]
"""
import argparse
import glob
import json
import math
import os
import re
import sys
import xml.etree.ElementTree as ET

MIN_CATEGORIES = 200
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def fail(message):
    print(f"DRC FULL DIE FAIL: {message}")
    sys.exit(1)


def read_lyrdb(path):
    """Categories of the report and its markers as (rule, x, y) at the marker box centre (um)."""
    if not os.path.isfile(path):
        fail(f"no report {path}")
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        fail(f"{path} does not parse: {error}")
    top = root.find("categories")
    # A category's rule is its name, or where the deck left the name blank the first word of
    # its description ("M1.S.2 : Min. spacing ..."), as sign-off's violations.txt names it.
    rule_of = {}
    for category in (top if top is not None else []):
        name = category.findtext("name", "")
        description = category.findtext("description", "")
        rule = name.strip() or description.split(" : ")[0].strip()
        # The deck's output call of LIG.LISD.S.7 has no comma between the rule and its
        # description, so the report names that category with the rule twice and the
        # description; sign-off's violations.txt lists it under the rule alone.
        if " : " in rule:
            rule = rule.split(" : ")[0].strip()
            half = len(rule) // 2
            if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
                rule = rule[:half]
        rule_of[name] = rule
    categories = list(rule_of)
    markers = []
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in rule_of:
            fail(f"{path}: a marker names the category {name!r}, which the report does not define")
        rule = rule_of[name]
        numbers = [float(n) for value in item.iter("value") for n in NUMBER.findall(value.text or "")]
        if len(numbers) < 2:
            fail(f"{path}: a marker of {rule} has no readable shape")
        xs, ys = numbers[0::2], numbers[1::2]
        markers.append((rule, sum(xs) / len(xs), sum(ys) / len(ys)))
    return categories, markers


def stock_rules(runs):
    rules = set()
    for run in runs:
        report = os.path.join(run, "report.json")
        if not os.path.isfile(report):
            fail(f"no report.json in {run}")
        with open(report) as handle:
            data = json.load(handle)
        drc = data.get("checks", {}).get("drc", {})
        if drc.get("status") != "pass":
            fail(f"{run}: sign-off's DRC did not pass ({drc.get('status')})")
        if drc.get("figures", {}).get("drc_violations", {}).get("value") != 0:
            fail(f"{run}: drc_violations is not 0")
        listing = os.path.join(run, "drc", "violations.txt")
        if not os.path.isfile(listing):
            fail(f"{run}: no drc/violations.txt")
        with open(listing) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 5:
                    fail(f"{listing}: unparsed line {line.strip()!r}")
                rules.add(fields[0])
    return rules


def checked_windows(runs):
    """Grid cells checked by any run, placed by scripts/drc_coverage.py, and the die's grid."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import drc_coverage  # noqa: E402
    paths = []
    for run in runs:
        windows = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if not windows:
            fail(f"{run} holds no drc/window*.gds")
        paths += windows
    cells, grid = set(), None
    for die, cell in drc_coverage.place_all(paths, 8).values():
        grid = (die.width() / math.ceil(die.width() / 10.0), die.height() / math.ceil(die.height() / 10.0),
                math.ceil(die.width() / 10.0), math.ceil(die.height() / 10.0))
        cells.add(cell)
    return cells, grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", nargs="*", default=[])
    args = parser.parse_args()

    if not args.runs:
        fail("no sign-off run given, so no rule is known to be stock")
    categories, markers = read_lyrdb(args.lyrdb)
    if len(categories) < MIN_CATEGORIES:
        fail(f"{args.lyrdb} holds {len(categories)} rule categories, fewer than {MIN_CATEGORIES}: the deck did not run")
    stock = stock_rules(args.runs)
    cells, grid = checked_windows(args.runs)

    per_rule = {}
    outside = {}
    for rule, x, y in markers:
        per_rule[rule] = per_rule.get(rule, 0) + 1
        if grid is not None:
            step_x, step_y, columns, rows = grid
            cell = (min(int(x / step_x), columns - 1), min(int(y / step_y), rows - 1))
            if cell not in cells:
                outside[rule] = outside.get(rule, 0) + 1
    judged = {rule: count for rule, count in per_rule.items() if rule not in stock}

    lines = [f"# Generated by scripts/drc_full_die.py from {args.lyrdb}",
             f"deck categories {len(categories)}, markers {len(markers)} in {len(per_rule)} rules",
             f"stock rules (listed by sign-off runs that judged no violation): {' '.join(sorted(stock))}",
             f"windows checked by the sign-off runs: {len(cells)}"]
    for rule in sorted(per_rule):
        kind = "stock, not judged" if rule in stock else "JUDGED"
        lines.append(f"rule {rule} markers {per_rule[rule]} ({kind}), {outside.get(rule, 0)} in windows no run checked")
    for rule, x, y in markers:
        if rule in judged:
            lines.append(f"marker {rule} at ({x:.3f}, {y:.3f})")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("marker"))[:4000])
    if judged:
        worst = ", ".join(f"{rule} {count}" for rule, count in sorted(judged.items()))
        fail(f"markers of rules that are not stock: {worst}; see {args.out}")
    print(f"DRC FULL DIE PASS: {len(markers)} markers, all in stock rules")


if __name__ == "__main__":
    main()
