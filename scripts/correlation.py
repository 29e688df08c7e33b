#!/usr/bin/env python3
"""Flow against sign-off on one routed layout: wire capacitance and endpoint slacks by path class."""
import argparse
import gzip
import re
import statistics
import sys
from pathlib import Path

CLASSES = ["input ports", "partition pins", "output ports", "register to register", "SRAM inputs",
           "clock-gate enables", "scan"]
CASES = [("func", "SS", "slow", "max", "setup at SS, func"),
         ("func", "FF", "fast", "min", "hold at FF, func"),
         ("shift", "FF", "fast", "min", "hold at FF, shift")]


def fail(message):
    print(f"CORRELATION FAIL: {message}")
    sys.exit(1)


def spef_capacitance(path):
    """Total capacitance of every net in fF, from the *D_NET lines."""
    scale = None
    names = {}
    nets = {}
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                nets[names.get(name, name)] = float(total)
            elif line.startswith("*") and line[1:2].isdigit() and not nets:
                key, value = line.split(None, 1)
                names[key] = value.strip()
    if scale is None or not nets:
        fail(f"{path} holds no C_UNIT or no D_NET")
    return {name: total * scale for name, total in nets.items()}


def def_masters(path):
    """Instance name to master, from the COMPONENTS section of a DEF."""
    masters = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    masters[found.group(1).replace("\\", "")] = found.group(2)
    if not masters:
        fail(f"{path} has no COMPONENTS")
    return masters


def read_flow(paths):
    """{(mode, corner, side): {endpoint: (slack_ps, startpoint)}} from scripts/correlation.tcl."""
    slacks = {}
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            mode, corner, side, slack, end, start = fields
            slacks.setdefault((mode, corner, side), {})[end] = (float(slack), start)
    return slacks


def read_signoff(run, mode, corner, side):
    """{endpoint: (slack_ps, startpoint)} and the partition and SRAM pins, from sign-off's facts."""
    path = Path(run) / "timing" / mode / corner / "sta.tsv"
    if not path.exists():
        fail(f"{path} is missing")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side:
            if len(fields) != 7:
                fail(f"{path}: unparsed slack line")
            slacks[fields[5]] = (float(fields[4]) * 1000.0, fields[6])
    if not slacks:
        fail(f"{path} holds no {side} slack")
    return slacks


def path_class(end, start, masters):
    def master(pin):
        return masters.get(pin.rsplit("/", 1)[0], "") if "/" in pin else ""
    end_master = master(end)
    end_pin = end.rsplit("/", 1)[-1]
    if "/" not in end:
        return "output ports"
    if end_master.startswith("ICG"):
        return "clock-gate enables"
    if end_master.startswith("SDF") and end_pin in ("SI", "SE"):
        return "scan"
    if "/" not in start:
        return "input ports"
    if end_master.startswith("fakeram"):
        return "SRAM inputs"
    if end_master == "jfu_bank" or master(start) == "jfu_bank":
        return "partition pins"
    return "register to register"


def summary(differences):
    magnitudes = [abs(value) for value in differences]
    above = max(0.0, max(differences))
    return f"{statistics.median(differences):+.2f}", f"{max(magnitudes):.2f}", f"{above:.2f}", len(differences)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", nargs="+", required=True, help="endpoint files of scripts/correlation.tcl")
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--limit-ps", type=float, default=1.0)
    parser.add_argument("--limit-cap", type=float, default=1.0, help="per cent")
    parser.add_argument("--label", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"{args.level}: flow against sign-off on one routed layout{(', ' + args.label) if args.label else ''}", ""]
    missed = []

    # WIRE CAPACITANCE
    flow_caps = spef_capacitance(args.flow_spef)
    signoff_spef = Path(args.signoff) / "parasitics" / "SS.spef"
    signoff_caps = spef_capacitance(signoff_spef)
    common = set(flow_caps) & set(signoff_caps)
    if len(common) != len(signoff_caps):
        fail(f"{len(signoff_caps) - len(common)} nets of sign-off's extraction are not in the flow's")
    flow_total = sum(flow_caps[name] for name in common) / 1000.0
    signoff_total = sum(signoff_caps[name] for name in common) / 1000.0
    offset = 100.0 * (flow_total / signoff_total - 1.0)
    lines.append(f"wire capacitance: flow {flow_total:.2f} pF, sign-off {signoff_total:.2f} pF over "
                 f"{len(common)} nets, {offset:+.2f}% (limit {args.limit_cap:.1f}%)")
    if abs(offset) > args.limit_cap:
        missed.append(f"wire capacitance {offset:+.2f}%")
    lines.append("")

    # SLACKS
    masters = def_masters(args.def_file)
    flow = read_flow(args.flow)
    header = f"{'case':<20} {'class':<22} {'endpoints':>9} {'median ps':>10} {'largest ps':>10} {'above ps':>9}"
    lines += [f"Slack of the {args.count} worst sign-off endpoints, flow minus sign-off; 'above' is the most by",
              "which the flow reads more slack than sign-off", "", header, "-" * len(header)]
    for mode, corner, flow_corner, side, title in CASES:
        signoff = read_signoff(args.signoff, mode, corner, side)
        flow_case = flow.get((mode, flow_corner, side))
        if not flow_case:
            fail(f"the flow's files hold no {mode} {flow_corner} {side} slack")
        worst = sorted(signoff, key=lambda end: signoff[end][0])[:args.count]
        by_class = {name: [] for name in CLASSES}
        every = []
        for end in worst:
            if end not in flow_case:
                fail(f"{title}: the flow has no slack at {end}")
            difference = flow_case[end][0] - signoff[end][0]
            by_class[path_class(end, signoff[end][1], masters)].append(difference)
            every.append(difference)
        for name in CLASSES:
            if by_class[name]:
                median, largest, above, count = summary(by_class[name])
                lines.append(f"{title:<20} {name:<22} {count:>9} {median:>10} {largest:>10} {above:>9}")
        median, largest, above, count = summary(every)
        lines.append(f"{title:<20} {'all':<22} {count:>9} {median:>10} {largest:>10} {above:>9}")
        if max(abs(value) for value in every) > args.limit_ps:
            missed.append(f"{title} {max(abs(value) for value in every):.3f} ps")
        lines.append("")

    verdict = (f"CORRELATION PASS: within {args.limit_cap:.1f}% and {args.limit_ps:.1f} ps" if not missed
               else "CORRELATION MISS: " + ", ".join(missed))
    lines.append(verdict)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missed:
        sys.exit(1)


if __name__ == "__main__":
    main()
