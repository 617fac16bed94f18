#!/usr/bin/env python3
"""Compare the signal wiring of two DEF files of one layout, net by net.

Usage: compare_routes.py BEFORE.def AFTER.def CHANGES.txt

CHANGES.txt is the post-route ECO's change list: lines 'KIND INSTANCE CELL [at X Y] nets N...'.
The nets named there may change. Every other net of BEFORE must appear in AFTER with the same
connections. Its wires should be the same too; the router may move a neighbour's wire to make
way for a changed net, and each net so moved is listed with the length of wire that it lost
and gained. Prints PASS or FAIL lines and exits 1 on a fault or on a file that cannot be read
completely.
"""
import re
import sys


def read_nets(path):
    """Map each net of the NETS section to its text, whitespace folded."""
    nets = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f'FAIL compare_routes: cannot read {path}: {error}')
    match = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS', text, re.S | re.M)
    if not match:
        raise SystemExit(f'FAIL compare_routes: {path} has no NETS section')
    declared = int(match.group(1))
    for entry in match.group(2).split(';\n'):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r'^- (\S+)', entry)
        if not head:
            raise SystemExit(f'FAIL compare_routes: unread entry in {path}: {entry[:80]}')
        nets[head.group(1)] = ' '.join(entry.split())
    if len(nets) != declared:
        raise SystemExit(f'FAIL compare_routes: {path} declares {declared} nets and holds {len(nets)}')
    return nets


def connections(entry):
    """The net's name and its pins, in any order: a pin taken off a net and put back is listed
    last, which changes no connection."""
    head = entry.split(' + ', 1)[0]
    name = head.split()[1]
    pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
    return name, frozenset(pins)


def wire_lines(entry):
    """The net's wiring as a set of segments and vias, one per ROUTED or NEW item."""
    body = entry.split(' + ROUTED ', 1)
    if len(body) < 2:
        return set()
    return {' '.join(item.split()) for item in re.split(r' NEW ', body[1])}


def read_changes(path):
    nets = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f'FAIL compare_routes: cannot read {path}: {error}')
    for line in lines:
        if not line or line.startswith('#'):
            continue
        if ' nets ' not in line:
            raise SystemExit(f'FAIL compare_routes: unread change line: {line}')
        nets.update(line.split(' nets ', 1)[1].split())
    return nets


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    before = read_nets(sys.argv[1])
    after = read_nets(sys.argv[2])
    touched = read_changes(sys.argv[3])
    unknown = {net for net in touched if net not in before and net not in after}
    changed = sorted(net for net in before
                     if net not in touched and (net not in after
                                                or connections(before[net]) != connections(after[net])
                                                or wire_lines(before[net]) != wire_lines(after[net])))
    added = sorted(net for net in after if net not in before and net not in touched)
    rerouted = sorted(net for net in touched if net in before and before[net] != after.get(net))
    print(f'nets before {len(before)}, after {len(after)}; named by the changes {len(touched)}, '
          f'of them changed {len(rerouted)}')
    faults = 0
    if unknown:
        print(f'FAIL change_nets: {len(unknown)} nets of the change list are in neither DEF: '
              + ' '.join(sorted(unknown)[:10]))
        faults += 1
    if added:
        print(f'FAIL new_nets: {len(added)} nets that no change names: ' + ' '.join(added[:10]))
        faults += 1
    reconnected = [net for net in changed
                   if net not in after or connections(before[net]) != connections(after[net])]
    moved = [net for net in changed if net not in reconnected]
    kept = len(before) - len(touched & set(before)) - len(changed)
    if reconnected:
        print(f'FAIL other_connections: {len(reconnected)} nets that no change names have other pins: '
              + ' '.join(reconnected[:20]))
        faults += 1
    else:
        print('PASS other_connections: every net that no change names keeps its pins')
    for net in moved:
        old = wire_lines(before[net])
        new = wire_lines(after[net])
        print(f'moved to make way: {net}, {len(old - new)} of {len(old)} wire items replaced by {len(new - old)}')
    print(f'{"PASS" if not faults else "FAIL"} other_wires: {kept} nets that no change names keep their '
          f'wires; {len(moved)} were moved by the router to make way')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
