import re

import numpy as np


# TECHNOLOGY LEF
# Routing layers bottom up, and each via's cut layer, metals and cut count.
def read_lef(path):
    layers = []
    vias = {}
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r'^LAYER (\S+)\s*\n(.*?)^END \1', text, re.M | re.S):
        if re.search(r'TYPE\s+ROUTING', body):
            layers.append(name)
    cut_names = set(re.findall(r'^LAYER (\S+)\s*\n\s*TYPE\s+CUT', text, re.M))
    for name, body in re.findall(r'^VIA (\S+).*?\n(.*?)^END \1', text, re.M | re.S):
        shapes = re.findall(r'LAYER (\S+)\s*;\s*((?:\s*RECT[^;]*;)+)', body)
        metals = [layer for layer, _ in shapes if layer in layers]
        cuts = [(layer, len(re.findall('RECT', rects))) for layer, rects in shapes if layer in cut_names]
        if len(metals) == 2 and len(cuts) == 1:
            vias[name] = (cuts[0][0], metals, cuts[0][1])
    return layers, vias


# ROUTED DEF
# Per net: use, non-default rule, routed length per layer in um, and vias per cut layer,
# both as a count and as single-cut equivalents (a via of n cuts counts 1/n).
class RoutedNet:
    def __init__(self, name):
        self.name = name
        self.use = 'SIGNAL'
        self.rule = None
        self.length = {}
        self.vias = {}
        self.via_equivalents = {}


def def_vias(lines, metals):
    vias = {}
    for line in lines:
        match = re.match(r'\s*-\s+(\S+)\s+(.*)', line)
        if not match:
            continue
        name, body = match.groups()
        layered = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', body)
        if layered:
            bottom, cut, top = layered.groups()
            rows = re.search(r'\+ ROWCOL (\d+) (\d+)', body)
            count = int(rows.group(1)) * int(rows.group(2)) if rows else 1
            vias[name] = (cut, [bottom, top], count)
            continue
        rect_layers = re.findall(r'\+ RECT (\S+)', body)
        layer_metals = [layer for layer in dict.fromkeys(rect_layers) if layer in metals]
        cut_layers = [layer for layer in dict.fromkeys(rect_layers) if layer not in metals]
        if len(layer_metals) != 2 or len(cut_layers) != 1:
            raise ValueError(f'via {name} in the DEF has metals {layer_metals} and cuts {cut_layers}')
        vias[name] = (cut_layers[0], layer_metals, rect_layers.count(cut_layers[0]))
    return vias


ROUTE_KEYWORDS = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}


def parse_net(statement, vias, metals, dbu):
    tokens = statement.replace('(', ' ( ').replace(')', ' ) ').split()
    net = RoutedNet(tokens[1])
    position = 2
    while position < len(tokens):
        if tokens[position] != '+':
            position += 1
            continue
        keyword = tokens[position + 1]
        if keyword == 'USE':
            net.use = tokens[position + 2]
        elif keyword == 'NONDEFAULTRULE':
            net.rule = tokens[position + 2]
        if keyword not in ROUTE_KEYWORDS:
            position += 2
            continue
        position = parse_route(tokens, position + 2, net, vias, metals, dbu)
    return net


def parse_route(tokens, position, net, vias, metals, dbu):
    layer = None
    point = None
    while position < len(tokens) and tokens[position] not in ('+', ';'):
        token = tokens[position]
        if token == 'NEW':
            layer = None
            point = None
            position += 1
        elif layer is None:
            layer = token
            if layer not in metals:
                raise ValueError(f'net {net.name} routes on {layer}, which is no routing layer')
            position += 1
        elif token in ('TAPER', 'NOSHIELD'):
            position += 1
        elif token in ('TAPERRULE', 'STYLE', 'MASK'):
            position += 2
        elif token == 'RECT':
            position += 7
        elif token == 'VIRTUAL':
            point = None
            position += 5
        elif token == '(':
            end = tokens.index(')', position)
            values = tokens[position + 1:end]
            x = point[0] if values[0] == '*' else int(values[0])
            y = point[1] if values[1] == '*' else int(values[1])
            if point is not None:
                net.length[layer] = net.length.get(layer, 0.0) + (abs(x - point[0]) + abs(y - point[1])) / dbu
            point = (x, y)
            position = end + 1
        elif token in vias:
            cut, pair, cuts = vias[token]
            net.vias[cut] = net.vias.get(cut, 0) + 1
            net.via_equivalents[cut] = net.via_equivalents.get(cut, 0.0) + 1.0 / cuts
            layer = pair[1] if layer == pair[0] else pair[0]
            position += 1
        else:
            raise ValueError(f'net {net.name}: cannot read "{token}" in its route')
    return position


def read_def(path, lef_vias, metals):
    nets = {}
    design = None
    dbu = None
    section = None
    via_lines = []
    statement = []
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith('DESIGN '):
                    design = line.split()[1]
                elif line.startswith('UNITS DISTANCE MICRONS'):
                    dbu = float(line.split()[3])
                elif line.startswith('VIAS '):
                    section = 'vias'
                elif line.startswith('NETS '):
                    section = 'nets'
                    vias = dict(lef_vias)
                    vias.update(def_vias(' '.join(via_lines).replace(' ;', ';\n').splitlines(), metals))
                continue
            if section == 'vias':
                if line.startswith('END VIAS'):
                    section = None
                else:
                    via_lines.append(line.strip())
                continue
            if line.startswith('END NETS'):
                break
            statement.append(line)
            if line.rstrip().endswith(';'):
                net = parse_net(' '.join(statement), vias, metals, dbu)
                nets[normal_name(net.name)] = net
                statement = []
    if dbu is None or not nets:
        raise ValueError(f'{path} holds no units or no routed nets')
    return design, nets


# SPEF
# Per net: total, grounded and coupling capacitance in fF, and the sum of its resistors in ohm.
class ExtractedNet:
    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0


UNIT_SCALE = {'F': 1e15, 'PF': 1e3, 'FF': 1.0, 'NF': 1e6, 'OHM': 1.0, 'KOHM': 1e3}


def normal_name(name):
    return name.replace('\\', '')


def read_spef(path):
    design = None
    names = {}
    nets = {}
    scale = {'C': 1.0, 'R': 1.0}
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*DESIGN '):
                design = line.split()[1].strip('"')
            elif line.startswith('*C_UNIT') or line.startswith('*R_UNIT'):
                _, value, unit = line.split()
                scale[line[1]] = float(value) * UNIT_SCALE[unit.upper()]
            elif line.startswith('*NAME_MAP'):
                section = 'names'
            elif line.startswith('*D_NET'):
                _, key, total = line.split()[:3]
                current = ExtractedNet(float(total) * scale['C'])
                nets[normal_name(names.get(key, key))] = current
                section = None
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*CONN') or line.startswith('*END'):
                section = None
            elif section == 'names' and line.startswith('*'):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                else:
                    section = None
            elif section == 'cap':
                fields = line.split()
                if len(fields) == 3:
                    current.ground += float(fields[2]) * scale['C']
                elif len(fields) == 4:
                    current.coupling += float(fields[3]) * scale['C']
            elif section == 'res':
                fields = line.split()
                if len(fields) >= 4:
                    current.resistance += float(fields[3]) * scale['R']
    if not nets:
        raise ValueError(f'{path} holds no net')
    return design, nets


# STATISTICS
def ratio_summary(estimate, reference):
    ratio = np.asarray(estimate) / np.asarray(reference)
    low, median, high = np.percentile(ratio, [10, 50, 90])
    return {'nets': len(ratio), 'median': median, 'p10': low, 'p90': high,
            'total': float(np.sum(estimate) / np.sum(reference))}
