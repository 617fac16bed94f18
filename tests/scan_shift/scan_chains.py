#!/usr/bin/env python3
"""
  scan_chains.py read NETLIST CELL_PINS CHAINS_JSON
  scan_chains.py compare CHAINS_JSON SIM_LOG LABEL
"""

import json
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 16

# kinds of cell on a scan path: entry pin, exit pin, shift stages, inversions
PATH_CELLS = [
    (re.compile(r'^SDF[HL]x'), 'SI', 'QN', 1, 1),
    (re.compile(r'^D[HL]Lx'), 'D', 'Q', 0, 0),
    (re.compile(r'^(BUF|HB\d)x'), 'A', 'Y', 0, 0),
    (re.compile(r'^(INV|CKINV)'), 'A', 'Y', 0, 1),
]
CLOCK_CELLS = [
    (re.compile(r'^(BUF|HB\d)x'), 'A', 0),
    (re.compile(r'^(INV|CKINV)'), 'A', 1),
    (re.compile(r'^ICGx'), 'CLK', 0),
]

failures = 0


def verdict(ok, rule, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")
    if not ok:
        failures += 1


def path_kind(cell):
    for pattern, entry, exit_pin, stages, inversions in PATH_CELLS:
        if pattern.match(cell):
            return entry, exit_pin, stages, inversions
    return None


def net_names(text):
    text = text.strip()
    if text.startswith('{'):
        return [name for name in (part.strip() for part in text[1:-1].split(',')) if name]
    return [text] if text else []


def read_netlist(path, pin_table):
    directions = {}
    with open(pin_table) as table:
        for line in table:
            cell, pin, direction = line.rstrip('\n').split('\t')
            directions[(cell, pin)] = direction
            directions[(cell, pin.split('[')[0])] = direction

    text = open(path).read()
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    if not module:
        sys.exit(f'no module in {path}')
    body = module.group(3)

    ports = {}
    for direction, bus, names in re.findall(r'^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.replace(',', ' ').split():
            if bus:
                high, low = map(int, bus[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction

    # an instance: CELL NAME ( .PIN(NET), ... );
    instance = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.S | re.M)
    connection = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]+)?\s*\)')
    cells = {}
    pins = {}
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for cell, name, connections in instance.findall(body):
        if cell in ('input', 'output', 'inout', 'wire', 'assign', 'module'):
            continue
        cells[name] = cell
        pins[name] = {}
        for pin, nets in connection.findall(connections):
            nets = net_names(nets or '')
            if len(nets) == 1:
                pins[name][pin] = nets[0]
            direction = directions.get((cell, pin))
            if direction is None:
                sys.exit(f'{cell}/{pin} of {name} is not in {pin_table}')
            for net in nets:
                (drivers if direction == 'output' else loads)[net].append((name, pin))
    if re.search(r'^\s*assign\b', body, re.M):
        sys.exit(f'{path} holds assign statements, which this reader does not follow')
    return ports, cells, pins, drivers, loads


def clock_of(net, cells, pins, drivers, ports):
    inverted = 0
    for _ in range(256):
        if ports.get(net) == 'input':
            return f"{net}/{'fall' if inverted else 'rise'}"
        driver = drivers.get(net, [])
        if len(driver) != 1:
            break
        name, _pin = driver[0]
        for pattern, entry, inversion in CLOCK_CELLS:
            if pattern.match(cells[name]):
                inverted ^= inversion
                net = pins[name].get(entry)
                break
        else:
            break
    return f'?({net})'


def scan_targets(net, cells, pins, loads, ports, seen=None):
    """Scan entries reached from a net through buffers and inverters, with inversions on the way."""
    seen = set() if seen is None else seen
    found = []
    if ports.get(net) == 'output' and net.startswith('scan_out['):
        found.append(('port', net, 0))
    for name, pin in loads.get(net, []):
        kind = path_kind(cells[name])
        if kind is None or pin != kind[0]:
            continue
        if cells[name].startswith(('BUF', 'HB', 'INV', 'CKINV')):
            if name in seen:
                continue
            seen.add(name)
            output = pins[name].get(kind[1])
            for target in scan_targets(output, cells, pins, loads, ports, seen):
                found.append((target[0], target[1], target[2] ^ kind[3]))
        else:
            found.append(('cell', name, 0))
    return found


def read_chains(netlist, pin_table, out_path):
    ports, cells, pins, drivers, loads = read_netlist(netlist, pin_table)
    flops = sorted(name for name, cell in cells.items() if path_kind(cell) and path_kind(cell)[2])
    print(f'netlist {netlist}: {len(cells)} cells, {len(flops)} scan flops')

    chains = []
    on_chain = {}
    structure_faults = []
    for index in range(CHAIN_COUNT):
        start = f'scan_in[{index}]'
        chain = {'index': index, 'length': 0, 'inversions': 0, 'latches': 0, 'end': None,
                 'domains': [], 'fault': None}
        chains.append(chain)
        if ports.get(start) != 'input':
            chain['fault'] = f'no input port {start}'
            continue
        net = start
        while True:
            targets = scan_targets(net, cells, pins, loads, ports)
            if len(targets) != 1:
                where = f"after {chain['length']} flops, net {net}"
                chain['fault'] = (f'{where} reaches no scan input' if not targets else
                                  f"{where} reaches {len(targets)} scan inputs: "
                                  + ', '.join(t[1] for t in targets[:3]))
                break
            kind, name, inversions = targets[0]
            chain['inversions'] += inversions
            if kind == 'port':
                chain['end'] = name
                break
            if name in on_chain:
                chain['fault'] = f"meets {name} a second time (first on chain {on_chain[name]})"
                break
            on_chain[name] = index
            _entry, exit_pin, stages, inversions = path_kind(cells[name])
            chain['length'] += stages
            chain['inversions'] += inversions
            if stages:
                domain = clock_of(pins[name].get('CLK'), cells, pins, drivers, ports)
                if chain['domains'] and chain['domains'][-1][0] == domain:
                    chain['domains'][-1][1] += 1
                else:
                    chain['domains'].append([domain, 1])
            else:
                chain['latches'] += 1
            net = pins[name].get(exit_pin)
        if chain['fault'] is None and chain['end'] != f'scan_out[{index}]':
            chain['fault'] = f"ends at {chain['end']}"
        if chain['fault']:
            structure_faults.append(f"chain {index} {chain['fault']}")

        runs = ', '.join(f'{count} {domain}' for domain, count in chain['domains'])
        print(f"chain {index:2d}: {chain['length']:5d} flops, {chain['latches']} latches, "
              f"{chain['inversions']:5d} inversions, {chain['end'] or '-'}; {runs}")

    with open(out_path, 'w') as out:
        json.dump({'netlist': netlist, 'flops': len(flops), 'chains': chains}, out, indent=1)

    verdict(not structure_faults, 'chain_ends', 'scan_in[i] reaches scan_out[i] on every chain'
            if not structure_faults else '; '.join(structure_faults[:4]))
    # spare flops (flow/spares.tcl) stay off the chains until a fix wires them in
    spares = [name for name in flops if name.startswith('spare_')]
    chained_spares = [name for name in spares if name in on_chain]
    missing = [name for name in flops if name not in on_chain and name not in spares]
    verdict(bool(flops) and not missing and not chained_spares, 'chain_coverage',
            f'{len(flops) - len(spares) - len(missing)} of {len(flops) - len(spares)} scan flops on a chain, '
            f'{len(spares)} spare flops off the chains'
            + (f", missing {', '.join(missing[:3])}" if missing else '')
            + (f", spares on a chain {', '.join(chained_spares[:3])}" if chained_spares else ''))
    return failures


def compare(chains_path, log_path, label):
    chains = json.load(open(chains_path))['chains']
    inputs = []
    outputs = []
    done = False
    for line in open(log_path):
        match = re.match(r'^SHIFT\s+(\d+)\s+([01xzXZ]{16})\s+([01xzXZ]{16})\s*$', line)
        if match:
            if int(match.group(1)) != len(inputs):
                sys.exit(f'{log_path}: cycle {match.group(1)} out of order')
            # the first character is bit 15
            inputs.append(match.group(2)[::-1].lower())
            outputs.append(match.group(3)[::-1].lower())
        done = done or line.startswith('SHIFT DONE')
    cycles = len(inputs)
    longest = max(chain['length'] for chain in chains)
    if not done or cycles <= longest + 16:
        verdict(False, f'shift ({label})', f'{cycles} cycles in {log_path}, '
                f"{'finished' if done else 'unfinished'}, longest chain {longest}")
        return failures

    def follows(out_bit, in_bit, delay, inverted):
        return all(outputs[t][out_bit] in '01' and inputs[t - delay][in_bit] in '01'
                   and (outputs[t][out_bit] != inputs[t - delay][in_bit]) == inverted
                   for t in range(delay, cycles))

    def explain(index):
        for source in [index] + [i for i in range(CHAIN_COUNT) if i != index]:
            for delay in range(1, cycles - 16):
                for inverted in (False, True):
                    if follows(index, source, delay, inverted):
                        return (f'it follows scan_in[{source}] after {delay} cycles'
                                f"{', inverted' if inverted else ''}")
        values = ''.join(outputs[t][index] for t in range(cycles - 16, cycles))
        return f'it follows no scan input (last cycles {values})'

    passed = []
    for chain in chains:
        index = chain['index']
        delay = chain['length']
        inverted = chain['inversions'] % 2 == 1
        if delay > 0 and follows(index, index, delay, inverted):
            passed.append(delay)
        else:
            verdict(False, f'shift ({label})', f"scan_out[{index}] should follow scan_in[{index}] after "
                    f"{delay} cycles{', inverted' if inverted else ''}, but {explain(index)}")
    if len(passed) == len(chains):
        lengths = f'{min(passed)}' if min(passed) == max(passed) else f'{min(passed)} to {max(passed)}'
        verdict(True, f'shift ({label})', f'{len(chains)} chains of {lengths} flops, each scan_out '
                f'follows its scan_in after exactly the chain length, with the inversions counted, '
                f'over {cycles} cycles')
    return failures


if __name__ == '__main__':
    if len(sys.argv) == 5 and sys.argv[1] == 'read':
        sys.exit(1 if read_chains(*sys.argv[2:]) else 0)
    if len(sys.argv) == 5 and sys.argv[1] == 'compare':
        sys.exit(1 if compare(*sys.argv[2:]) else 0)
    sys.exit(__doc__)
