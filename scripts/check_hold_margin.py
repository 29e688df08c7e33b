#!/usr/bin/env python3
"""Sign-off's worst hold at FF, in each mode, against the level's repair margin."""
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")


def repair_margin(settings):
    found = re.search(r"^set hold_margin\s+([0-9.]+)", Path(settings).read_text(), re.M)
    if not found:
        raise SystemExit(f"HOLD MARGIN FAIL: {settings} sets no hold_margin")
    return float(found.group(1))


def worst_hold(run, mode):
    path = Path(run) / "timing" / mode / "FF" / "sta.tsv"
    if not path.exists():
        raise SystemExit(f"HOLD MARGIN FAIL: {path} is missing")
    slacks = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and fields[1] == "min":
            slacks.append(float(fields[2]))
        elif fields[0] == "slack" and fields[1] == "min":
            slacks.append(float(fields[4]))
    if not slacks:
        raise SystemExit(f"HOLD MARGIN FAIL: {path} holds no hold slack")
    return min(slacks) * 1000.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="LEVEL:FOLDER",
                        help="a level and its sign-off run folder")
    args = parser.parse_args()

    missed = []
    for entry in args.run:
        level, run = entry.split(":", 1)
        margin = repair_margin(f"flow/{level}/settings.tcl")
        for mode in MODES:
            slack = worst_hold(run, mode)
            verdict = "met" if slack >= margin else "UNDER"
            print(f"{level} {mode} hold at FF {slack:+.2f} ps, repair margin {margin:g} ps: {verdict} ({run})")
            if slack < margin:
                missed.append(f"{level} {mode} {slack:+.2f} ps")
    if missed:
        print(f"HOLD MARGIN FAIL: under the repair margin at sign-off: {', '.join(missed)}")
        sys.exit(1)
    print("HOLD MARGIN PASS")


if __name__ == "__main__":
    main()
