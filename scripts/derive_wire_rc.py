#!/usr/bin/env python3
import argparse
import sys

import numpy as np

from wire_rc_lib import ratio_summary, read_def, read_lef, read_spef


def load(args):
    metals, vias = read_lef(args.lef)
    design, routed = read_def(args.def_file, vias, metals)
    extracted_design, extracted = read_spef(args.spef)
    if extracted_design != design:
        sys.exit(f'WIRE RC FAIL: {args.spef} is an extraction of {extracted_design}, and the layout is of {design}')
    names = [name for name, net in routed.items() if name in extracted and sum(net.length.values()) > 0]
    if len(names) < 0.9 * len(extracted):
        sys.exit(f'WIRE RC FAIL: only {len(names)} of the {len(extracted)} extracted nets are routed in {args.def_file}')
    layers = [layer for layer in metals if any(layer in routed[name].length for name in names)]
    cuts = sorted({cut for name in names for cut in routed[name].vias})
    return routed, extracted, names, layers, cuts


def summary_line(label, estimate, reference):
    summary = ratio_summary(estimate, reference)
    return (f'{label:24s} {summary["nets"]:6d} nets  median {summary["median"]:.3f}  '
            f'p10 {summary["p10"]:.3f}  p90 {summary["p90"]:.3f}  total {summary["total"]:.3f}')


# LAYERS
# Each net's extracted capacitance against its routed length per layer, and its resistance
# against the same lengths and its vias per cut layer. Weights of 1/length make the error of
# a net grow with its length, so that the long nets, which carry the delay, fix the values and
# every class keeps its total. The estimates carry no via capacitance, so the layers carry it.
def fit_layers(args):
    routed, extracted, names, layers, cuts = load(args)
    length = np.array([[routed[name].length.get(layer, 0.0) for layer in layers] for name in names])
    vias = np.array([[routed[name].via_equivalents.get(cut, 0.0) for cut in cuts] for name in names])
    capacitance = np.array([extracted[name].total for name in names])
    resistance = np.array([extracted[name].resistance for name in names])
    weight = 1.0 / np.sqrt(length.sum(axis=1))

    per_um_c, *_ = np.linalg.lstsq(length * weight[:, None], capacitance * weight, rcond=None)
    both = np.column_stack([length, vias])
    fitted, *_ = np.linalg.lstsq(both * weight[:, None], resistance * weight, rcond=None)
    per_um_r, per_via_r = fitted[:len(layers)], fitted[len(layers):]
    if min(per_um_c.min(), per_um_r.min(), per_via_r.min()) <= 0:
        sys.exit(f'WIRE RC FAIL: a fitted value is not positive: C {per_um_c}, R {per_um_r}, vias {per_via_r}')

    report = [f'nets {len(names)}, layers {" ".join(layers)}, cut layers {" ".join(cuts)}', '',
              'layer    ohm/um   fF/um   routed um']
    for index, layer in enumerate(layers):
        report.append(f'{layer:6s} {per_um_r[index]:8.2f} {per_um_c[index]:7.4f} {length[:, index].sum():11.0f}')
    report.append('')
    report.append('cut      ohm   vias')
    for index, cut in enumerate(cuts):
        report.append(f'{cut:6s} {per_via_r[index]:6.2f} {int(vias[:, index].sum()):6d}')
    report.append('')
    report.append('layer model against sign-off, model / sign-off per net')
    for use in ('SIGNAL', 'CLOCK'):
        chosen = np.array([routed[name].use == use for name in names])
        report.append(summary_line(f'{use.lower()} capacitance', length[chosen] @ per_um_c, capacitance[chosen]))
        report.append(summary_line(f'{use.lower()} resistance', both[chosen] @ fitted, resistance[chosen]))

    # Resistance in kohm and capacitance in fF, per um for layers, as the timer's units are.
    with open(args.out, 'w') as values:
        for index, layer in enumerate(layers):
            values.write(f'{layer} {{{per_um_r[index] / 1e3:.5e} {per_um_c[index]:.5e}}}\n')
    with open(args.vias_out, 'w') as values:
        for index, cut in enumerate(cuts):
            values.write(f'{cut} {{{per_via_r[index] / 1e3:.5e}}}\n')
    with open(args.report, 'w') as text:
        text.write('\n'.join(report) + '\n')
    print('\n'.join(report))


# WIRES
# The placement estimate prices a net by its estimated length and set_wire_rc of its class, and
# adds vias of its own. Both come from estimates of the routed placement: LENGTHS with every
# layer and wire at 1 kohm/um and no vias, and VIAS with the fitted vias and no wire
# resistance. Capacitance per um keeps the class's total. Resistance per um is fitted after
# the estimate's vias are taken off the extracted resistance, with each net's error weighted
# by its capacitance, because resistance costs delay in proportion to the capacitance it
# charges. Unweighted, the many short nets, whose vias the estimate undercounts, would set a
# value well above that of the long nets on the upper layers. The layout tool prices clock
# trunks by the layers and leaf clock nets as signals (tools/README.rst), so the clock value
# is fitted for OpenROAD and read by no stage of the layout tool.
def fit_wires(args):
    routed, extracted, names, layers, cuts = load(args)
    unit = read_spef(args.lengths)[1]
    vias = read_spef(args.vias)[1]
    names = [name for name in names if name in unit and name in vias and unit[name].resistance > 1.0]
    capacitance = np.array([extracted[name].total for name in names])
    resistance = np.array([extracted[name].resistance for name in names])
    length = np.array([unit[name].resistance for name in names]) / 1e3
    via_r = np.array([vias[name].resistance for name in names])
    use = np.array([routed[name].use for name in names])

    values = {}
    report = ['', 'class model against sign-off, model / sign-off per net']
    for label in ('signal', 'clock'):
        chosen = use == label.upper()
        if chosen.sum() < 20:
            sys.exit(f'WIRE RC FAIL: {chosen.sum()} {label} nets, too few to fit')
        per_um_c = capacitance[chosen].sum() / length[chosen].sum()
        weight = capacitance[chosen] ** 2
        per_um_r = ((weight * length[chosen] * (resistance[chosen] - via_r[chosen])).sum()
                    / (weight * length[chosen] ** 2).sum())
        values[label] = (per_um_r, per_um_c)
        routed_length = sum(sum(routed[name].length.values()) for name in np.array(names)[chosen])
        report.append(f'{label:8s} {per_um_r:7.2f} ohm/um {per_um_c:7.4f} fF/um over {chosen.sum()} nets, '
                      f'estimated {length[chosen].sum():.0f} um, routed {routed_length:.0f} um')
        report.append(summary_line(f'{label} capacitance', per_um_c * length[chosen], capacitance[chosen]))
        report.append(summary_line(f'{label} resistance', per_um_r * length[chosen] + via_r[chosen], resistance[chosen]))
        longest = chosen & (length >= np.percentile(length[chosen], 90))
        report.append(summary_line(f'{label} resistance, longest', per_um_r * length[longest] + via_r[longest],
                                   resistance[longest]))

    layer_values = {}
    for path in (args.layers, args.via_values):
        with open(path) as text:
            for line in text:
                name, value = line.split(None, 1)
                layer_values[name] = value.strip().strip('{}').split()

    lines = [f'# Generated by scripts/derive_wire_rc.py (make wire-rc). Fitted to the routed {args.level} of',
             f'# {args.run_name}, stage 6_final, as sign-off extracts it',
             f'# (signoff/{args.level}/parasitics/SS.spef). Values are in kohm and fF, per um for wires.',
             f'# The fit and its residuals are in build/wire_rc/{args.level}/fit.txt.']
    for layer in layers:
        resistance_value, capacitance_value = layer_values[layer]
        lines.append(f'set_layer_rc -layer {layer} -resistance {resistance_value} -capacitance {capacitance_value}')
    for cut in cuts:
        lines.append(f'set_layer_rc -via {cut} -resistance {layer_values[cut][0]}')
    for label in ('signal', 'clock'):
        per_um_r, per_um_c = values[label]
        lines.append(f'set_wire_rc -{label} -resistance {per_um_r / 1e3:.5e} -capacitance {per_um_c:.5e}')
    with open(args.out, 'w') as tcl:
        tcl.write('\n'.join(lines) + '\n')
    with open(args.report, 'a') as text:
        text.write('\n'.join(report) + '\n')
    print('\n'.join(report))


def main():
    parser = argparse.ArgumentParser()
    stages = parser.add_subparsers(dest='stage', required=True)
    for stage in ('layers', 'wires'):
        one = stages.add_parser(stage)
        one.add_argument('--def', dest='def_file', required=True, help='routed DEF')
        one.add_argument('--lef', required=True, help='technology LEF')
        one.add_argument('--spef', required=True, help="sign-off's extraction of that DEF")
        one.add_argument('--report', required=True)
        one.add_argument('--out', required=True)
    layers = stages.choices['layers']
    layers.add_argument('--vias-out', required=True)
    layers.set_defaults(run=fit_layers)
    wires = stages.choices['wires']
    wires.add_argument('--layers', required=True, help='layer values written by the layers stage')
    wires.add_argument('--via-values', required=True, help='via values written by the layers stage')
    wires.add_argument('--lengths', required=True, help='estimate with every wire at 1 kohm/um and no vias')
    wires.add_argument('--vias', required=True, help='estimate with the fitted vias alone')
    wires.add_argument('--level', required=True)
    wires.add_argument('--run', dest='run_name', required=True, help='the run whose layout is fitted')
    wires.set_defaults(run=fit_wires)
    args = parser.parse_args()
    args.run(args)


if __name__ == '__main__':
    main()
