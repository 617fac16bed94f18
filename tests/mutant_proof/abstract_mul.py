import json
import sys
from collections import defaultdict

source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
design = json.load(open(source))
module = design['modules'][top]
cells = module['cells']

last = 1
for net in module['netnames'].values():
    last = max([last] + [b for b in net['bits'] if isinstance(b, int)])
for cell in cells.values():
    for bits in cell['connections'].values():
        last = max([last] + [b for b in bits if isinstance(b, int)])


def new_bits(width):
    global last
    bits = list(range(last + 1, last + 1 + width))
    last += width
    return bits


def param(value):
    return format(value, '032b')


def binary(kind, a, b, y):
    return {'hide_name': 1, 'type': kind, 'attributes': {},
            'parameters': {'A_SIGNED': param(0), 'A_WIDTH': param(len(a)),
                           'B_SIGNED': param(0), 'B_WIDTH': param(len(b)), 'Y_WIDTH': param(len(y))},
            'port_directions': {'A': 'input', 'B': 'input', 'Y': 'output'},
            'connections': {'A': a, 'B': b, 'Y': y}}


def unary(kind, a, y):
    return {'hide_name': 1, 'type': kind, 'attributes': {},
            'parameters': {'A_SIGNED': param(0), 'A_WIDTH': param(len(a)), 'Y_WIDTH': param(len(y))},
            'port_directions': {'A': 'input', 'Y': 'output'},
            'connections': {'A': a, 'Y': y}}


# The two products of each multiplier pair (the same source line in both lane copies) become
# free values that are assumed equal whenever the inputs are equal. Every multiplier meets that
# assumption, so a proof on the result holds for the lanes as written.
groups = defaultdict(list)
for name, cell in cells.items():
    if cell['type'] == '$mul':
        groups[cell['attributes'].get('src', name)].append(name)

replaced = 0
for src, names in sorted(groups.items()):
    if len(names) == 1:
        continue
    if len(names) != 2:
        sys.exit(f'{src}: {len(names)} multipliers, expected two')
    first, second = (cells[n] for n in names)
    if any(first['parameters'][p] != second['parameters'][p] for p in first['parameters']):
        sys.exit(f'{src}: the two multipliers differ in their parameters')
    same = []
    for port in 'ABY':
        flag = new_bits(1)
        cells[f'$abstract_mul_eq_{port}_{replaced}'] = binary(
            '$eq', first['connections'][port], second['connections'][port], flag)
        same.append(flag)
    inputs_same = new_bits(1)
    inputs_differ = new_bits(1)
    holds = new_bits(1)
    cells[f'$abstract_mul_and_{replaced}'] = binary('$logic_and', same[0], same[1], inputs_same)
    cells[f'$abstract_mul_not_{replaced}'] = unary('$logic_not', inputs_same, inputs_differ)
    cells[f'$abstract_mul_or_{replaced}'] = binary('$logic_or', inputs_differ, same[2], holds)
    cells[f'$abstract_mul_assume_{replaced}'] = {
        'hide_name': 1, 'type': '$assume', 'attributes': {}, 'parameters': {},
        'port_directions': {'A': 'input', 'EN': 'input'},
        'connections': {'A': holds, 'EN': ['1']}}
    for name in names:
        del cells[name]
    print(f'{src}: {names[0]} and {names[1]} replaced')
    replaced += 1

if replaced == 0:
    sys.exit('no pair of multipliers found')
json.dump(design, open(target, 'w'))
