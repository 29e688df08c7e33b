#!/usr/bin/env python3
import argparse
import os
import re
import sys

# TARGETS
# The cell plan is the routed breakdown by unit with 5% for repair, as the specification
# derives it, and fails only when exceeded. The requirements' first estimates are reported
# beside it.
PARTITIONS = 4
SRAM = "fakeram_256x64"
BANK = "jfu_bank"
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = {"placed": 5.0, "routed": 2.0}
ASPECT = (1.4, 1.6)
CHANNEL_MAX_UM = 12.0
SLVT_MAX_PCT = 28.0
CELLS = {"jfu_bank": 16650, "jfu_top": 28530}
CELLS["all"] = PARTITIONS * CELLS["jfu_bank"] + CELLS["jfu_top"]
ESTIMATES = {"jfu_bank": 23000, "jfu_top": 16000, "all": 108000}
SRAMS = {"jfu_bank": 8, "jfu_top": 2, "all": 34}
TOP_LAYER = {"jfu_bank": "M5", "jfu_top": "M7"}
SUPPLY_TOP_LAYER = {"jfu_bank": "M5", "jfu_top": "M9"}

faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL {text}")


def report(text):
    print(f"TARGET {text}")


# LEF
def read_lefs(paths):
    masters = {}
    layers = []
    site = None
    for path in paths:
        if not os.path.isfile(path):
            fault(f"no LEF {path}")
            continue
        name = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif words[0] == "SITE" and len(words) == 2:
                    name = None
                    site = "next"
                elif words[0] == "LAYER" and len(words) == 2 and name is None:
                    layer = words[1]
                elif words[0] == "TYPE" and layer:
                    if words[1] == "ROUTING" and layer not in layers:
                        layers.append(layer)
                    layer = None
                elif words[0] == "CLASS" and name:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if name:
                        masters[name]["size"] = size
                    elif site == "next":
                        site = size
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
    return masters, layers, site


# DEF
def read_def(path):
    if not os.path.isfile(path):
        fault(f"no DEF {path}, so the stage that writes it has not run")
        return None
    design = {"path": path, "components": [], "pins": [], "special": [], "routes": 0,
              "signal_layers": set(), "rows": []}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif words[0] == "ROW":
                    row = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                   r"\s+STEP\s+(\d+)\s+(\d+)", line)
                    if not row:
                        fault(f"{path}: row not understood: {line.strip()[:80]}")
                        return None
                    design["rows"].append([int(value) for value in row.groups()])
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    design[section] = True
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            parse_statement(design, section, statement)
            statement = ""
    for key in ("name", "dbu", "die", "COMPONENTS", "PINS", "NETS"):
        if key not in design:
            fault(f"{path} has no {key} section")
            return None
    if not design["rows"]:
        fault(f"{path} has no rows")
        return None
    return design


def layers_of(statement):
    return set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD|LAYER)\s+(\S+)", statement))


def parse_statement(design, section, statement):
    if section == "COMPONENTS":
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?",
                         statement, re.S)
        if not match:
            fault(f"{design['path']}: component not understood: {statement.strip()[:80]}")
            return
        name, master, status, x, y, orient = match.groups()
        placed = status != "UNPLACED" and x is not None
        design["components"].append((name, master, placed, int(x or 0), int(y or 0), orient))
    elif section == "PINS":
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        design["pins"].append((statement.split()[1], use.group(1) if use else "SIGNAL", layers_of(statement)))
    elif section == "SPECIALNETS":
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        design["special"].append((statement.split()[1], use.group(1) if use else "SIGNAL", layers_of(statement)))
    elif section == "NETS":
        found = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", statement))
        if found:
            design["routes"] += 1
            design["signal_layers"] |= found


# FIGURES
def level_figures(design, masters, site):
    dbu = design["dbu"]
    figures = {"cells": 0, "slvt": 0, "area": 0.0, "macros": {}, "unplaced": 0, "unknown": set()}
    for name, master, placed, x, y, orient in design["components"]:
        if master not in masters or masters[master]["size"] is None:
            figures["unknown"].add(master)
            continue
        kind = masters[master]["class"]
        width, height = masters[master]["size"]
        if not placed:
            figures["unplaced"] += 1
        if kind.startswith("CORE SPACER"):
            continue
        figures["area"] += width * height
        if kind.startswith("BLOCK"):
            figures["macros"][master] = figures["macros"].get(master, 0) + 1
        elif not kind.startswith("CORE WELLTAP") and not master.startswith("TAPCELL"):
            figures["cells"] += 1
            if master.endswith("_SL"):
                figures["slvt"] += 1

    # The core is the box around the rows, as the layout database takes it.
    boxes = []
    for row in design["rows"]:
        x, y, count_x, count_y, step_x, step_y = row
        boxes.append((x, y, x + (count_x - 1) * step_x + site[0] * dbu, y + (count_y - 1) * step_y + site[1] * dbu))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    figures["core_area"] = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    figures["utilization"] = 100.0 * figures["area"] / figures["core_area"]
    return figures


def check_level(level, design, masters, layers, site, stage):
    print(f"read {design['path']} ({design['name']}, {len(design['components'])} components, {stage})")
    if design["name"] != level:
        fault(f"{design['path']} holds {design['name']}, not {level}")
        return None
    figures = level_figures(design, masters, site)
    if figures["unknown"]:
        fault(f"{level}: masters missing from the LEFs: {' '.join(sorted(figures['unknown'])[:5])}")
        return None
    if figures["unplaced"]:
        fault(f"{level}: {figures['unplaced']} components are not placed")

    # Cells and SLVT
    cells = figures["cells"]
    report(f"{level} cells {cells} (plan {CELLS[level]}, first estimate {ESTIMATES[level]})")
    if cells > CELLS[level]:
        fault(f"{level} has {cells} placed cells, over the plan of {CELLS[level]}")
    slvt = 100.0 * figures["slvt"] / cells if cells else 0.0
    report(f"{level} slvt_pct {slvt:.1f} (at most {SLVT_MAX_PCT})")
    if not cells:
        fault(f"{level} has no cells")
    elif slvt > SLVT_MAX_PCT:
        fault(f"{level} has {slvt:.1f}% SLVT cells, over {SLVT_MAX_PCT}%")

    # Macros
    srams = figures["macros"].get(SRAM, 0)
    report(f"{level} srams {srams} (exactly {SRAMS[level]})")
    if srams != SRAMS[level]:
        fault(f"{level} has {srams} {SRAM}, not {SRAMS[level]}")

    # Routing layers
    rank = {name: index for index, name in enumerate(layers)}
    limit = rank[TOP_LAYER[level]]
    supply_limit = rank[SUPPLY_TOP_LAYER[level]]

    def span(found):
        found = sorted(found, key=lambda name: rank.get(name, 99))
        return " ".join(found) if found else "none"
    pins = set().union(*(found for name, use, found in design["pins"] if use not in ("POWER", "GROUND")))
    supply = set().union(*(found for name, use, found in design["special"]))
    report(f"{level} layers: signal wires {span(design['signal_layers'])} in {design['routes']} routed nets, "
           f"pins {span(pins)} (up to {TOP_LAYER[level]}), supply {span(supply)} (up to {SUPPLY_TOP_LAYER[level]})")

    high = [name for name in design["signal_layers"] if rank.get(name, -1) > limit]
    if high:
        fault(f"{level} routes signals on {span(high)}, above {TOP_LAYER[level]}")
    for name, use, found in design["pins"]:
        ceiling = supply_limit if use in ("POWER", "GROUND") else limit
        if any(rank.get(layer, -1) > ceiling for layer in found):
            fault(f"{level} pin {name} lies on {span(found)}")
    for name, use, found in design["special"]:
        ceiling = supply_limit if use in ("POWER", "GROUND") else limit
        above = [layer for layer in found if rank.get(layer, -1) > ceiling]
        if above:
            fault(f"{level} special net {name} ({use}) has wires on {span(above)}")
    if stage == "routed" and not design["routes"]:
        fault(f"{design['path']} has no signal routing, so it is not a routed DEF")
    return figures


# PARTITION
def check_bank(figures, stage):
    tolerance = UTILIZATION_TOLERANCE[stage]
    utilization = figures["utilization"]
    report(f"jfu_bank utilization_pct {utilization:.1f} (core {figures['core_area']:.0f} um2, "
           f"{UTILIZATION} within {tolerance} when {stage})")
    if abs(utilization - UTILIZATION) > tolerance:
        fault(f"jfu_bank utilization {utilization:.1f}% is more than {tolerance} from {UTILIZATION}%")


# TOP
def check_top(design, figures, masters):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    aspect = width / height
    report(f"jfu_top outline {width:.3f} x {height:.3f} um, aspect {aspect:.2f} (from {ASPECT[0]} to {ASPECT[1]})")
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        fault(f"jfu_top outline is {aspect:.2f} times as wide as tall, not about 3:2")

    banks = figures["macros"].get(BANK, 0)
    report(f"jfu_top partitions {banks} (exactly {PARTITIONS})")
    if banks != PARTITIONS:
        fault(f"jfu_top has {banks} partitions, not {PARTITIONS}")
        return
    bank_width, bank_height = masters[BANK]["size"]
    boxes = []
    for name, master, placed, x, y, orient in design["components"]:
        if master == BANK:
            boxes.append((name, x / dbu, y / dbu, x / dbu + bank_width, y / dbu + bank_height))

    # Channels
    # The gap between the two partitions of a row must hold no cell and be at most 12 um.
    cells = [(x / dbu, y / dbu, x / dbu + masters[m]["size"][0], y / dbu + masters[m]["size"][1])
             for name, m, placed, x, y, orient in design["components"]
             if not masters[m]["class"].startswith("BLOCK")]
    rows = 0
    for west in boxes:
        for east in boxes:
            overlap = min(west[4], east[4]) - max(west[2], east[2])
            if overlap <= 0 or east[1] <= west[1]:
                continue
            if any(other[1] > west[1] and other[1] < east[1] and min(other[4], west[4]) > max(other[2], west[2])
                   for other in boxes):
                continue
            rows += 1
            gap = east[1] - west[3]
            inside = sum(1 for c in cells if c[0] < east[1] and c[2] > west[3]
                         and c[1] < min(west[4], east[4]) and c[3] > max(west[2], east[2]))
            report(f"jfu_top channel {west[0]} to {east[0]} {gap:.3f} um, {inside} cells "
                   f"(at most {CHANNEL_MAX_UM} um, no cell)")
            if gap > CHANNEL_MAX_UM:
                fault(f"channel between {west[0]} and {east[0]} is {gap:.3f} um wide, over {CHANNEL_MAX_UM} um")
            if inside:
                fault(f"channel between {west[0]} and {east[0]} is not plain: {inside} instances inside")
    if rows != 2:
        fault(f"jfu_top has {rows} rows of two partitions, not 2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=("placed", "routed"), required=True)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    masters, layers, site = read_lefs(args.lef)
    for name in (SRAM, BANK):
        if name not in masters:
            fault(f"no LEF view of {name}")
    if not isinstance(site, tuple) or not {"M5", "M7", "M9"} <= set(layers):
        fault("the LEFs give no placement site or no routing layers")

    results = {}
    if not faults:
        for level, path in (("jfu_bank", args.bank_def), ("jfu_top", args.top_def)):
            design = read_def(path)
            figures = design and check_level(level, design, masters, layers, site, args.stage)
            if not figures:
                continue
            results[level] = (design, figures)
            if level == "jfu_bank":
                check_bank(figures, args.stage)
            else:
                check_top(design, figures, masters)

    # Both levels
    if len(results) == 2:
        bank = results["jfu_bank"][1]
        top = results["jfu_top"][1]
        cells = PARTITIONS * bank["cells"] + top["cells"]
        srams = PARTITIONS * bank["macros"].get(SRAM, 0) + top["macros"].get(SRAM, 0)
        slvt = 100.0 * (PARTITIONS * bank["slvt"] + top["slvt"]) / cells
        report(f"all cells {cells} (plan {CELLS['all']}, first estimate {ESTIMATES['all']}), "
               f"srams {srams} (exactly {SRAMS['all']}), slvt_pct {slvt:.1f}")
        if cells > CELLS["all"]:
            fault(f"{cells} placed cells in all, over the plan of {CELLS['all']}")
        if srams != SRAMS["all"]:
            fault(f"{srams} {SRAM} in all, not {SRAMS['all']}")
    else:
        fault("the figures for both levels together need both DEFs")

    if faults:
        print(f"TARGET CHECK FAILED: {len(faults)} faults")
        sys.exit(1)
    print("TARGET CHECK PASSED")


if __name__ == "__main__":
    main()
