#!/usr/bin/env python3
import csv
import re
import sys

PITCH = 10.8
RAIL_CENTRES = {'VDD': 2.7, 'VSS': 8.1}
STRAP_WIDTH = 1.6
STRAP_AXES = {'M8': 'y', 'M9': 'x'}
TOP_SIGNAL_LAYER = 'M7'
TOLERANCE = 0.0015
COLUMNS = ['name', 'direction', 'use', 'edge', 'layer', 'x_um', 'y_um', 'width_um', 'depth_um', 'partner']

failures = 0


def result(ok, rule, detail):
    global failures
    print(f'{"PASS" if ok else "FAIL"} {rule}: {detail}')
    if not ok:
        failures += 1


def listed(items):
    shown = list(items[:8])
    if len(items) > 8:
        shown.append(f'and {len(items) - 8} more')
    return '; '.join(shown)


class Unreadable(Exception):
    pass


def layer_order(path):
    layers = []
    with open(path) as lef:
        for line in lef:
            match = re.match(r'LAYER (\S+)\s*$', line.strip())
            if match and not line.startswith(' '):
                layers.append(match[1])
    if TOP_SIGNAL_LAYER not in layers:
        raise Unreadable(f'{path}: no layer {TOP_SIGNAL_LAYER}')
    return layers


def read_abstract(path):
    macro = None
    ended = False
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    section = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            if re.fullmatch(r'(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE MICRONS|FOREIGN|CLASS|ORIGIN|SYMMETRY|SITE|SHAPE) .*;'
                            r'|UNITS|END UNITS|END LIBRARY', text):
                continue
            match = re.fullmatch(r'MACRO (\S+)', text)
            if match:
                if macro:
                    raise Unreadable(f'{path}:{number}: a second macro {match[1]}')
                macro = match[1]
                continue
            match = re.fullmatch(r'SIZE (\S+) BY (\S+) ;', text)
            if match:
                size = (float(match[1]), float(match[2]))
                continue
            match = re.fullmatch(r'PIN (\S+)', text)
            if match:
                pin = {'name': match[1], 'direction': '', 'use': 'SIGNAL', 'shapes': []}
                pins[match[1]] = pin
                section = 'pin'
                continue
            match = re.fullmatch(r'(DIRECTION|USE) (\S+) ;', text)
            if match and section == 'pin':
                pin[match[1].lower()] = match[2]
                continue
            if text in ('PORT', 'OBS'):
                section = text.lower()
                layer = None
                continue
            match = re.fullmatch(r'LAYER (\S+) ;', text)
            if match and section in ('port', 'obs'):
                layer = match[1]
                continue
            match = re.fullmatch(r'RECT\s+(\S+) (\S+) (\S+) (\S+) ;', text)
            if match and layer and section in ('port', 'obs'):
                box = (layer, *map(float, match.groups()))
                (pin['shapes'] if section == 'port' else obstructions).append(box)
                continue
            match = re.fullmatch(r'END(?: (\S+))?', text)
            if match:
                if section == 'port':
                    section = 'pin'
                elif section == 'pin' and match[1] == pin['name']:
                    section = None
                elif section == 'obs' and not match[1]:
                    section = None
                elif section is None and match[1] == macro:
                    ended = True
                else:
                    raise Unreadable(f'{path}:{number}: unexpected {text}')
                continue
            raise Unreadable(f'{path}:{number}: unparsed line: {text}')
    if not macro or not size or not pins or not ended:
        raise Unreadable(f'{path}: no complete MACRO with a SIZE and pins')
    return macro, size, pins, obstructions


def read_table(path):
    with open(path, newline='') as table:
        reader = csv.DictReader(table)
        if reader.fieldnames != COLUMNS:
            raise Unreadable(f'{path}: columns {reader.fieldnames}, not {COLUMNS}')
        rows = list(reader)
    if not rows:
        raise Unreadable(f'{path}: no rows')
    for row in rows:
        for column in ('x_um', 'y_um', 'width_um', 'depth_um'):
            try:
                row[column] = float(row[column])
            except ValueError:
                raise Unreadable(f'{path}: {row["name"]} has {column} "{row[column]}"')
    return rows


def edge_of(shape, size):
    _layer, x0, y0, x1, y1 = shape
    touched = [name for name, touches in (('west', x0 <= 0), ('east', x1 >= size[0]),
                                          ('south', y0 <= 0), ('north', y1 >= size[1])) if touches]
    return touched[0] if len(touched) == 1 else 'none'


def placement(shape, size):
    layer, x0, y0, x1, y1 = shape
    edge = edge_of(shape, size)
    if edge in ('west', 'east'):
        offset, width = (y0 + y1) / 2, y1 - y0
    else:
        offset, width = (x0 + x1) / 2, x1 - x0
    return {'edge': edge, 'layer': layer, 'offset': offset, 'width': width}


def near(a, b):
    return abs(a - b) <= TOLERANCE


def check_signal_pins(pins, size, table):
    rows = {row['name']: row for row in table if row['use'] == 'signal'}
    signals = {name: pin for name, pin in pins.items() if pin['use'] not in ('POWER', 'GROUND')}
    missing = sorted(set(rows) - set(signals))
    extra = sorted(set(signals) - set(rows))
    result(not missing and not extra, 'pin_names',
           f'{len(signals)} signal pins in the abstract, {len(rows)} in the table'
           + (f'; only in the table: {listed(missing)}' if missing else '')
           + (f'; only in the abstract: {listed(extra)}' if extra else ''))

    differences = []
    off_edge = []
    for name in sorted(set(rows) & set(signals)):
        pin = signals[name]
        if len(pin['shapes']) != 1:
            differences.append(f'{name} has {len(pin["shapes"])} shapes')
            continue
        found = placement(pin['shapes'][0], size)
        row = rows[name]
        table_offset = row['y_um'] if row['edge'] in ('west', 'east') else row['x_um']
        if found['edge'] == 'none':
            off_edge.append(name)
        if found['edge'] != row['edge'] or found['layer'] != row['layer']:
            differences.append(f'{name} on {found["edge"]} {found["layer"]}, table {row["edge"]} {row["layer"]}')
        elif not near(found['offset'], table_offset):
            differences.append(f'{name} offset {found["offset"]:.3f} um, table {table_offset:.3f}')
        elif not near(found['width'], row['width_um']):
            differences.append(f'{name} width {found["width"]:.3f} um, table {row["width_um"]:.3f}')
    result(not differences, 'signal_pins',
           f'edge, layer, offset and width of {len(set(rows) & set(signals))} pins against the table'
           + (f'; {len(differences)} differ: {listed(differences)}' if differences else ''))
    result(not off_edge, 'pin_edges', f'{len(signals) - len(off_edge)} signal pins touch one edge'
           + (f'; off the edges: {listed(off_edge)}' if off_edge else ''))

    unmatched = []
    pairs = 0
    for name in sorted(signals):
        if not name.startswith('west_'):
            continue
        partner = 'east_' + name[5:]
        if partner not in signals or len(signals[name]['shapes']) != 1 or len(signals[partner]['shapes']) != 1:
            unmatched.append(f'{name} has no single-shape partner {partner}')
            continue
        pairs += 1
        west = placement(signals[name]['shapes'][0], size)
        east = placement(signals[partner]['shapes'][0], size)
        if (west['edge'], east['edge']) != ('west', 'east') or west['layer'] != east['layer'] \
                or not near(west['offset'], east['offset']) or not near(west['width'], east['width']):
            unmatched.append(f'{name} {west["edge"]} {west["layer"]} at {west["offset"]:.3f}, '
                             f'{partner} {east["edge"]} {east["layer"]} at {east["offset"]:.3f}')
    result(pairs > 0 and not unmatched, 'pin_pairs',
           f'{pairs} west pins against their east partners'
           + (f'; unmatched: {listed(unmatched)}' if unmatched else ''))


def check_supply_pins(pins, size, table):
    supplies = {name: pin for name, pin in pins.items() if pin['use'] in ('POWER', 'GROUND')}
    found = sorted((name, shape[0], round((shape[1] + shape[3]) / 2, 3), round((shape[2] + shape[4]) / 2, 3))
                   for name, pin in supplies.items() for shape in pin['shapes'])
    listed_rows = sorted((row['name'], row['layer'], round(row['x_um'], 3), round(row['y_um'], 3))
                         for row in table if row['use'] in ('power', 'ground'))
    only_abstract = [' '.join(map(str, shape)) for shape in found if shape not in listed_rows]
    only_table = [' '.join(map(str, shape)) for shape in listed_rows if shape not in found]
    result(bool(found) and found == listed_rows, 'supply_shapes',
           f'{len(found)} supply shapes in the abstract, {len(listed_rows)} in the table'
           + (f'; only in the abstract: {listed(only_abstract)}' if only_abstract else '')
           + (f'; only in the table: {listed(only_table)}' if only_table else ''))

    for layer, axis in STRAP_AXES.items():
        for name, centre in RAIL_CENTRES.items():
            pin = supplies.get(name)
            straps = [shape for shape in (pin['shapes'] if pin else []) if shape[0] == layer]
            faults = []
            positions = set()
            for _layer, x0, y0, x1, y1 in straps:
                low, high = (y0, y1) if axis == 'y' else (x0, x1)
                start, end = (x0, x1) if axis == 'y' else (y0, y1)
                middle = (low + high) / 2
                pitch_index = round((middle - centre) / PITCH)
                positions.add(pitch_index)
                if not near(middle, centre + pitch_index * PITCH):
                    faults.append(f'centre {middle:.3f} um off the grid')
                if not near(high - low, STRAP_WIDTH):
                    faults.append(f'width {high - low:.3f} um at {middle:.3f}')
                if start > TOLERANCE or end < (size[0] if axis == 'y' else size[1]) - TOLERANCE:
                    faults.append(f'strap at {middle:.3f} spans {start:.3f} to {end:.3f} only')
            extent = size[1] if axis == 'y' else size[0]
            expected = {index for index in range(int(extent / PITCH) + 1)
                        if centre + index * PITCH + STRAP_WIDTH / 2 <= extent + TOLERANCE}
            absent = sorted(expected - positions)
            if absent:
                faults.append('no strap at ' + ', '.join(f'{centre + index * PITCH:.1f}' for index in absent))
            result(bool(straps) and not faults, f'grid_{name}_{layer}',
                   f'{len(straps)} straps of {STRAP_WIDTH} um centred at {centre} um + n x {PITCH} um in {axis}'
                   + (f'; {listed(faults)}' if faults else ''))


def check_upper_layers(pins, obstructions, layers):
    allowed = set(layers[:layers.index(TOP_SIGNAL_LAYER) + 1])
    unknown = sorted({shape[0] for shape in obstructions} - set(layers))
    above = sorted({shape[0] for shape in obstructions if shape[0] in layers and shape[0] not in allowed})
    detail = f'{len(obstructions)} shapes on {", ".join(sorted({shape[0] for shape in obstructions}))}'
    if unknown:
        detail += f'; not in the technology: {", ".join(unknown)}'
    if above:
        detail += f'; above {TOP_SIGNAL_LAYER}: {", ".join(above)}'
    result(bool(obstructions) and not unknown and not above, 'obstructions', detail)

    stray = []
    for name, pin in sorted(pins.items()):
        for shape in pin['shapes']:
            if shape[0] in allowed:
                continue
            if pin['use'] in ('POWER', 'GROUND') and shape[0] in STRAP_AXES:
                continue
            stray.append(f'{name} on {shape[0]}')
    result(not stray, 'pins_above_' + TOP_SIGNAL_LAYER,
           f'only the supply pins on {" and ".join(STRAP_AXES)} above {TOP_SIGNAL_LAYER}'
           + (f'; also {listed(sorted(set(stray)))}' if stray else ''))


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: check_lef_pins.py ABSTRACT_LEF PIN_TABLE_CSV TECHNOLOGY_LEF')
    abstract, table_path, technology = sys.argv[1:]
    try:
        macro, size, pins, obstructions = read_abstract(abstract)
        table = read_table(table_path)
        layers = layer_order(technology)
    except (OSError, Unreadable, ValueError) as error:
        result(False, 'inputs', str(error))
        print('abstract check: 1 failed')
        sys.exit(1)
    result(True, 'inputs', f'{abstract}: macro {macro}, {size[0]:g} x {size[1]:g} um, {len(pins)} pins; '
           f'{table_path}: {len(table)} rows')

    check_signal_pins(pins, size, table)
    check_supply_pins(pins, size, table)
    check_upper_layers(pins, obstructions, layers)
    print(f'abstract check: {failures} failed')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
