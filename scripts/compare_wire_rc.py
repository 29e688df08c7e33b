#!/usr/bin/env python3
import argparse
import os
import sys

from wire_rc_lib import ratio_summary, read_def, read_lef, read_spef

LEVELS = ('jfu_bank', 'jfu_top')
CASES = ('platform', 'derived')
CORNERS = (('slow', 'SS'), ('fast', 'FF'))
STAGES = (('4_1_clock_tree', 'tree stage'), ('6_final', 'routed placement'))


def read_log(path):
    if not os.path.isfile(path):
        sys.exit(f'WIRE RC COMPARE FAIL: no log {path}')
    figures = {'registers': {}, 'sram': {}, 'bank': {}}
    with open(path) as log:
        for line in log:
            fields = line.split()
            if not fields or fields[0] != 'WIRE_RC':
                continue
            if fields[1] == 'registers':
                figures['registers'][fields[2]] = float(fields[7])
            elif fields[1] == 'sram':
                figures['sram'][(fields[2], fields[3])] = (float(fields[5]), float(fields[7]))
            elif fields[1] == 'bank':
                figures['bank'][(fields[2], fields[3])] = float(fields[9])
    if not figures['registers'] or not figures['sram']:
        sys.exit(f'WIRE RC COMPARE FAIL: {path} holds no clock figures')
    return figures


# PER NET
def per_net(args, lines):
    metals, vias = read_lef(args.lef)
    lines += ['PER-NET WIRES, placement estimate on the routed placement / sign-off extraction', '',
              f'{"level":9s}{"class":8s}{"value":7s}{"case":10s}{"nets":>7s}{"median":>8s}{"p10":>7s}{"p90":>7s}{"total":>7s}']
    for level in LEVELS:
        routed = read_def(os.path.join(args.build, level, '6_final.def'), vias, metals)[1]
        extracted = read_spef(os.path.join(args.build, 'signoff', level, 'parasitics', 'SS.spef'))[1]
        estimates = {case: read_spef(os.path.join(args.work, level, f'6_final_{case}_slow.spef'))[1] for case in CASES}
        for use in ('SIGNAL', 'CLOCK'):
            names = [name for name, net in routed.items() if net.use == use and name in extracted
                     and all(name in estimate for estimate in estimates.values())
                     and extracted[name].total > 0 and extracted[name].resistance > 0]
            for value in ('C', 'R'):
                for case in CASES:
                    if value == 'C':
                        estimate = [estimates[case][name].total for name in names]
                        reference = [extracted[name].total for name in names]
                    else:
                        estimate = [estimates[case][name].resistance for name in names]
                        reference = [extracted[name].resistance for name in names]
                    summary = ratio_summary(estimate, reference)
                    lines.append(f'{level:9s}{use.lower():8s}{value:7s}{case:10s}{summary["nets"]:7d}'
                                 f'{summary["median"]:8.3f}{summary["p10"]:7.3f}{summary["p90"]:7.3f}{summary["total"]:7.3f}')
    lines.append('')


# CLOCK ARRIVALS
# Estimate less routed, in ps, for each SRAM clock pin's arrival and its offset from the
# register mean, and for each partition's clock level at the top.
def clocks(args, lines):
    largest = []
    lines += ['CLOCK ARRIVALS, estimate less routed with sign-off extraction, ps', '']
    for level in LEVELS:
        routed = read_log(os.path.join(args.work, level, '6_final_routed.log'))
        for stage, stage_label in STAGES:
            for case in CASES:
                estimate = read_log(os.path.join(args.work, level, f'{stage}_{case}.log'))
                for corner, corner_label in CORNERS:
                    mean = estimate['registers'][corner] - routed['registers'][corner]
                    pins = sorted(pin for pin_corner, pin in routed['sram'] if pin_corner == corner)
                    arrivals = [estimate['sram'][(corner, pin)][0] - routed['sram'][(corner, pin)][0] for pin in pins]
                    offsets = [estimate['sram'][(corner, pin)][1] - routed['sram'][(corner, pin)][1] for pin in pins]
                    banks = sorted(bank for bank_corner, bank in routed['bank'] if bank_corner == corner)
                    levels = [estimate['bank'][(corner, bank)] - routed['bank'][(corner, bank)] for bank in banks]
                    key = f'{level:9s}{stage_label:17s}{case:10s}{corner_label:4s}'
                    lines.append(f'{key}register mean {mean:+6.1f}  SRAM arrival {min(arrivals):+6.1f} to {max(arrivals):+6.1f}'
                                 f'  SRAM offset {min(offsets):+6.1f} to {max(offsets):+6.1f}'
                                 + (f'  partition level {min(levels):+6.1f} to {max(levels):+6.1f}' if levels else ''))
                    if stage == '4_1_clock_tree':
                        largest.append((level, case, corner_label, max(map(abs, arrivals)), max(map(abs, offsets)),
                                        max(map(abs, levels)) if levels else None))
    lines += ['', 'LARGEST DIFFERENCE AT THE TREE STAGE, ps', '',
              f'{"level":9s}{"case":10s}{"corner":7s}{"SRAM arrival":>13s}{"SRAM offset":>12s}{"partition level":>16s}']
    for level, case, corner, arrival, offset, level_offset in largest:
        lines.append(f'{level:9s}{case:10s}{corner:7s}{arrival:13.1f}{offset:12.1f}'
                     + (f'{level_offset:16.1f}' if level_offset is not None else f'{"":>16s}'))

    lines += ['', 'ROUTED FIGURES WITH SIGN-OFF EXTRACTION, ps', '']
    for level in LEVELS:
        routed = read_log(os.path.join(args.work, level, '6_final_routed.log'))
        for corner, corner_label in CORNERS:
            lines.append(f'{level:9s}{corner_label:4s}register mean {routed["registers"][corner]:.1f}')
            for (pin_corner, pin), (arrival, offset) in sorted(routed['sram'].items()):
                if pin_corner == corner:
                    lines.append(f'{"":13s}{pin} arrival {arrival:.1f} offset {offset:+.1f}')
            for (bank_corner, bank), offset in sorted(routed['bank'].items()):
                if bank_corner == corner:
                    lines.append(f'{"":13s}{bank} clock level {offset:+.1f}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--work', required=True, help='folder of the comparison runs')
    parser.add_argument('--build', required=True, help='build folder of the routed layouts and sign-off')
    parser.add_argument('--lef', required=True, help='technology LEF')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    lines = []
    per_net(args, lines)
    clocks(args, lines)
    with open(args.out, 'w') as text:
        text.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
