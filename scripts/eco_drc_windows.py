import argparse
import math
import os
import re
import subprocess
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_own_windows  # noqa: E402

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
MARKER = re.compile(r"^marker (\S+) at \(([-\d.]+), ([-\d.]+)\) in window \((\d+), (\d+)\)")


def fail(message):
    print(f"ECO DRC WINDOWS FAIL: {message}")
    sys.exit(1)


# DEF READING

def statements(path, section):
    """The statements of one DEF section, each as its list of words up to the closing ';'."""
    found, words, inside = False, [], False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = found = True
                continue
            if line.startswith("END " + section):
                break
            words += line.split()
            if words and words[-1] == ";":
                yield words[:-1]
                words = []
    if not found:
        fail(f"{path} has no {section} section")
    if words:
        fail(f"{path}: the {section} section ends inside a statement")


def header(path):
    """Design name, database units per micron and die box from the lines before COMPONENTS."""
    design = units = die = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    fail(f"{path}: unparsed die area {line.strip()!r}")
                die = tuple(numbers)
            elif words[0] == "COMPONENTS":
                break
    if None in (design, units, die):
        fail(f"{path} gives no design, units or die area before its components")
    return design, units, die


def read_point(words, index, last):
    """A point '( x y [ext] )' at words[index], with '*' taken from the last point."""
    end = words.index(")", index)
    fields = words[index + 1:end]
    if len(fields) not in (2, 3):
        raise ValueError(f"point {' '.join(words[index:end + 1])}")
    x = last[0] if fields[0] == "*" else int(fields[0])
    y = last[1] if fields[1] == "*" else int(fields[1])
    extension = fields[2] if len(fields) == 3 else ""
    return (x, y), extension, end + 1


def read_wiring(words, start, special):
    """The routed shapes of one net from words[start], as a list of elements and the index after
    them. A wire is ('wire', layer, width, end points sorted, extensions), a via ('via', name,
    point) and a patch ('rect', layer, absolute box); the order of the writer does not count."""
    elements, index = [], start
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in ROUTING:
            index += 2
        elif word == "NEW":
            index += 1
        else:
            break
        layer = words[index]
        index += 1
        width = ""
        if special and re.fullmatch(r"\d+", words[index]):
            width = words[index]
            index += 1
        shape = ""
        while words[index] in ("+", "TAPER", "TAPERRULE", "STYLE", "MASK"):
            if words[index] == "+":
                shape += " ".join(words[index + 1:index + 3]) + " "
                index += 3
            elif words[index] == "TAPER":
                index += 1
            else:
                index += 2
        last, last_extension, drawn = None, "", False
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                point, extension, index = read_point(words, index, last or (0, 0))
                if last is not None and drawn:
                    ends = sorted([(last, last_extension), (point, extension)])
                    elements.append(("wire", layer, width + shape, ends[0][0], ends[1][0], ends[0][1], ends[1][1]))
                last, last_extension, drawn = point, extension, True
            elif word == "VIRTUAL":
                last, _, index = read_point(words, index + 1, last or (0, 0))
                drawn = False
            elif word == "RECT":
                end = words.index(")", index)
                offsets = [int(value) for value in words[index + 2:end]]
                if len(offsets) != 4 or last is None:
                    raise ValueError(f"patch {' '.join(words[index:end + 1])}")
                elements.append(("rect", layer, shape, (last[0] + offsets[0], last[1] + offsets[1]),
                                 (last[0] + offsets[2], last[1] + offsets[3])))
                index = end + 1
            elif word == "MASK":
                index += 2
            else:
                if last is None:
                    raise ValueError(f"via {word} before any point")
                elements.append(("via", word, shape, last))
                index += 1
        if last is None:
            raise ValueError(f"wiring on {layer} without a point")
    return elements, index


def read_nets(path, section):
    """Per net: its connections as (instance, pin) pairs and its routed shapes."""
    special = section == "SPECIALNETS"
    nets = {}
    for words in statements(path, section):
        if words[0] != "-":
            fail(f"{path}: unparsed {section} statement {' '.join(words[:6])!r}")
        name, index = words[1], 2
        connections, elements, attributes = [], [], []
        try:
            while index < len(words):
                if words[index] == "(":
                    end = words.index(")", index)
                    connections.append(tuple(words[index + 1:end]))
                    index = end + 1
                elif words[index] == "+" and words[index + 1] in ROUTING:
                    found, index = read_wiring(words, index, special)
                    elements += found
                elif words[index] == "+":
                    end = index + 1
                    while end < len(words) and words[end] != "+":
                        end += 1
                    attributes.append(" ".join(words[index + 1:end]))
                    index = end
                else:
                    raise ValueError(f"word {words[index]!r}")
        except (ValueError, IndexError) as error:
            fail(f"{path}: unparsed net {name} in {section}: {error}")
        if name in nets:
            fail(f"{path}: net {name} twice in {section}")
        nets[name] = (connections, elements, attributes)
    return nets


def read_components(path):
    components = {}
    for words in statements(path, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unparsed component {' '.join(words[:6])!r}")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
        components[words[1]] = (words[2], place)
    return components


def read_sizes(lefs):
    sizes, macro = {}, None
    for path in lefs:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                    macro = None
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# DIFFERENCE

def changed_nets(base, eco):
    """Nets whose routed shapes differ, with the reason."""
    changed = {}
    for name in sorted(set(base) | set(eco)):
        if name not in base:
            changed[name] = "added"
        elif name not in eco:
            changed[name] = "removed"
        elif sorted(base[name][1]) != sorted(eco[name][1]) or base[name][2] != eco[name][2]:
            changed[name] = "rerouted"
    return changed


def pin_map(nets):
    pins = {}
    for net, (connections, _, _) in nets.items():
        for connection in connections:
            if len(connection) == 2 and connection[0] != "PIN" and connection[0] != "*":
                pins.setdefault(connection[0], set()).add((connection[1], net))
    return pins


def element_box(element):
    """Bounding box of a shape in database units, before the margin."""
    if element[0] in ("wire", "rect"):
        (x1, y1), (x2, y2) = element[3], element[4]
    else:
        (x1, y1) = (x2, y2) = element[3]
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def instance_box(component, sizes, units):
    master, place = component
    if place is None:
        return None
    if master not in sizes:
        fail(f"no LEF gives the size of {master}")
    width, height = sizes[master]
    if place[3] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return place[1], place[2], place[1] + round(width * units), place[2] + round(height * units)


def touched(box, grid, margin):
    """Windows that a box, grown by the margin, reaches into."""
    step_x, step_y, columns, rows = grid
    left, bottom, right, top = box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin
    first_column, last_column = max(0, math.floor(left / step_x)), min(columns - 1, math.floor(right / step_x))
    first_row, last_row = max(0, math.floor(bottom / step_y)), min(rows - 1, math.floor(top / step_y))
    return {(c, r) for c in range(first_column, last_column + 1) for r in range(first_row, last_row + 1)}


# REPORT

def main():
    parser = argparse.ArgumentParser(description="DRC of every window that an ECO changed")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--gds", required=True, help="the ECO's GDS")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=1.0, help="um around every changed shape")
    parser.add_argument("--list", required=True, help="window list written here")
    parser.add_argument("--only", default="", help="check these listed windows alone, as C,R;C,R")
    parser.add_argument("--list-only", action="store_true")
    parser.add_argument("own_check", nargs=argparse.REMAINDER,
                        help="after --: arguments of scripts/drc_own_windows.py")
    args = parser.parse_args()
    start = time.monotonic()

    for path in (args.base_def, args.eco_def, args.gds):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # Both layouts
    base_header, eco_header = header(args.base_def), header(args.eco_def)
    if base_header != eco_header:
        fail(f"the DEFs differ in design, units or die: {base_header} against {eco_header}")
    design, units, die = eco_header
    if die[:2] != (0, 0):
        fail(f"the die of {args.eco_def} does not start at the origin, as the window grid does")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top.name != design:
        fail(f"{args.gds} holds {top.name}, not {design}")
    gds_die, columns, rows, step_x, step_y = drc_own_windows.level_grid(layout, top, args.gds)
    if abs(gds_die.width() - die[2] / units) > 0.001 or abs(gds_die.height() - die[3] / units) > 0.001:
        fail(f"the GDS die is {gds_die.width()} x {gds_die.height()} um, the DEF die {die[2] / units} x {die[3] / units}")
    grid = (step_x * units, step_y * units, columns, rows)
    margin = round(args.margin * units)
    sizes = read_sizes(args.lef)

    # Wiring and connections
    base_nets, eco_nets = read_nets(args.base_def, "NETS"), read_nets(args.eco_def, "NETS")
    base_special, eco_special = read_nets(args.base_def, "SPECIALNETS"), read_nets(args.eco_def, "SPECIALNETS")
    changed = changed_nets(base_nets, eco_nets)
    changed_special = changed_nets(base_special, eco_special)
    base_pins, eco_pins = pin_map(base_nets), pin_map(eco_nets)
    reconnected = sorted(name for name in set(base_pins) | set(eco_pins)
                         if base_pins.get(name, set()) != eco_pins.get(name, set()))
    base_cells, eco_cells = read_components(args.base_def), read_components(args.eco_def)
    moved = sorted(name for name in set(base_cells) | set(eco_cells) if base_cells.get(name) != eco_cells.get(name))
    moved_connected = [name for name in moved if name in base_pins or name in eco_pins]
    moved_free = {}
    for name in moved:
        if name not in base_pins and name not in eco_pins:
            master = (eco_cells.get(name) or base_cells.get(name))[0]
            moved_free[master] = moved_free.get(master, 0) + 1
    if not changed and not changed_special and not reconnected:
        fail(f"{args.base_def} and {args.eco_def} hold the same wiring and connections")

    # Windows
    windows = {}
    for name in list(changed) + list(changed_special):
        nets = eco_nets if name in changed else eco_special
        for element in (nets[name][1] if name in nets else []):
            for cell in touched(element_box(element), grid, margin):
                windows.setdefault(cell, [set(), set()])[0].add(name)
    for name in sorted(set(reconnected) | set(moved_connected)):
        if name not in eco_cells:
            continue
        box = instance_box(eco_cells[name], sizes, units)
        if box is None:
            fail(f"{name} has no place in {args.eco_def}")
        for cell in touched(box, grid, margin):
            windows.setdefault(cell, [set(), set()])[1].add(name)
    logic = {}
    for name in eco_pins:
        box = instance_box(eco_cells[name], sizes, units) if name in eco_cells else None
        if box is None:
            continue
        cell = (min(int((box[0] + box[2]) / 2 / grid[0]), columns - 1),
                min(int((box[1] + box[3]) / 2 / grid[1]), rows - 1))
        logic[cell] = logic.get(cell, 0) + 1
    if not windows:
        fail("the changed nets and instances have no shape in the ECO DEF")
    empty = sorted(cell for cell in windows if not logic.get(cell))

    counts = {}
    for reason in changed.values():
        counts[reason] = counts.get(reason, 0) + 1
    lines = [f"# Generated by scripts/eco_drc_windows.py from {args.base_def} and {args.eco_def}",
             f"level {design}: {columns * rows} windows ({columns} x {rows}), ECO GDS {args.gds}",
             f"nets with other wiring: {len(changed)} ({', '.join(f'{n} {r}' for r, n in sorted(counts.items()))}); "
             f"supply nets: {len(changed_special)}",
             f"instances with other connections: {len(reconnected)}; connected instances added, moved or "
             f"resized: {len(moved_connected)}",
             "instances without connections added, removed or moved (no window listed): "
             + (", ".join(f"{master} {count}" for master, count in sorted(moved_free.items())) or "none"),
             f"windows touched within {args.margin} um: {len(windows)} of {columns * rows}, "
             f"{len(empty)} of them without a logic cell; read in {(time.monotonic() - start) / 60.0:.1f} min"]
    for name, reason in sorted(changed.items()):
        lines.append(f"net {name}: {reason}")
    for name, reason in sorted(changed_special.items()):
        lines.append(f"supply net {name}: {reason}")
    for name in reconnected:
        before = ", ".join(f"{pin}={net}" for pin, net in sorted(base_pins.get(name, set()))) or "nothing"
        after = ", ".join(f"{pin}={net}" for pin, net in sorted(eco_pins.get(name, set()))) or "nothing"
        master = (eco_cells.get(name) or base_cells.get(name) or ("?",))[0]
        lines.append(f"instance {name} ({master}): {before} -> {after}")
    for cell in sorted(windows, key=lambda cell: (cell[1], cell[0])):
        nets, instances = windows[cell]
        lines.append(f"window {cell}: {logic.get(cell, 0)} logic cells; nets {' '.join(sorted(nets)) or '-'}; "
                     f"instances {' '.join(sorted(instances)) or '-'}")
    os.makedirs(os.path.dirname(os.path.abspath(args.list)), exist_ok=True)
    with open(args.list, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines[:6]))
    if args.list_only:
        return

    # Own check
    cells = sorted(windows, key=lambda cell: (cell[1], cell[0]))
    if args.only:
        asked = [tuple(int(value) for value in pair.split(",")) for pair in args.only.split(";")]
        missing = [cell for cell in asked if cell not in windows]
        if missing:
            fail(f"windows {missing} are not on the list of changed windows")
        cells = asked
    own = [argument for argument in args.own_check if argument != "--"]
    for option in ("--out", "--work", "--runs", "--deck"):
        if option not in own:
            fail(f"the own check needs {option}")
    report = own[own.index("--out") + 1]
    if os.path.exists(report):
        os.remove(report)
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "drc_own_windows.py"),
               "--gds", args.gds, "--only-cells", "--cells", ";".join(f"{c},{r}" for c, r in cells)] + own
    print(f"own check on {len(cells)} windows of {args.gds}", flush=True)
    check_start = time.monotonic()
    status = subprocess.run(command).returncode
    check_minutes = (time.monotonic() - check_start) / 60.0
    if not os.path.isfile(report):
        fail(f"the own check wrote no report {report} (status {status})")
    with open(report) as handle:
        markers = [MARKER.match(line) for line in handle]
    judged = [match for match in markers if match and match.group(1) != "ACTIVE.LUP.1"]
    with open(args.list, "a") as handle:
        handle.write(f"own check: {len(cells)} windows, status {status}, {check_minutes:.1f} min, "
                     f"total {(time.monotonic() - start) / 60.0:.1f} min; report {report}\n")
    for match in judged:
        cell = (int(match.group(4)), int(match.group(5)))
        nets = " ".join(sorted(windows.get(cell, [set()])[0])) or "-"
        print(f"window {cell}: {match.group(1)} at ({match.group(2)}, {match.group(3)}); changed nets there: {nets}")
    if status != 0:
        fail(f"the own check refused {len(cells)} ECO windows ({len(judged)} markers of judged rules); "
             f"see {report} and {args.list}")
    print(f"ECO DRC WINDOWS PASS: {len(cells)} windows touched by the ECO checked, no marker of a judged rule; "
          f"{check_minutes:.1f} min")


if __name__ == "__main__":
    main()
