#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with one scan fault, on which the scan shift check must fail.

  scan_netlist_fault.py swap NETLIST CELL_PINS OUT   SI of the 100th flops of chains 3 and 12 swapped
  scan_netlist_fault.py tie NETLIST CELL_PINS OUT    SI of the 100th flop of chain 7 tied to 0
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scan_shift'))
import scan_chains  # noqa: E402

POSITION = 100


def nth_flop(index, ports, cells, pins, loads):
    net = f'scan_in[{index}]'
    count = 0
    while True:
        targets = scan_chains.scan_targets(net, cells, pins, loads, ports)
        if len(targets) != 1 or targets[0][0] != 'cell':
            sys.exit(f'chain {index} ends or forks before flop {POSITION}')
        name = targets[0][1]
        _entry, exit_pin, stages, _inversions = scan_chains.path_kind(cells[name])
        count += stages
        if stages and count == POSITION:
            return name
        net = pins[name][exit_pin]


def set_scan_input(text, instance, net):
    statement = re.search(r'^\s*\S+\s+' + re.escape(instance) + r'\s*\(.*?\);', text, re.S | re.M)
    if not statement:
        sys.exit(f'instance {instance} not found')
    old = statement.group(0)
    new, count = re.subn(r'\.SI\(\s*(\\\S+|[^\s()]+)\s*\)', lambda _: f'.SI({net} )', old)
    if count != 1:
        sys.exit(f'instance {instance} has {count} SI connections')
    return text[:statement.start()] + new + text[statement.end():]


def main(mode, netlist, pin_table, out_path):
    ports, cells, pins, _drivers, loads = scan_chains.read_netlist(netlist, pin_table)
    text = open(netlist).read()
    if mode == 'swap':
        first = nth_flop(3, ports, cells, pins, loads)
        second = nth_flop(12, ports, cells, pins, loads)
        text = set_scan_input(text, first, pins[second]['SI'])
        text = set_scan_input(text, second, pins[first]['SI'])
        print(f'swapped the scan inputs of {first} (chain 3) and {second} (chain 12)')
    elif mode == 'tie':
        flop = nth_flop(7, ports, cells, pins, loads)
        text = set_scan_input(text, flop, "1'b0")
        print(f'tied the scan input of {flop} (chain 7) to 0')
    else:
        sys.exit(__doc__)
    with open(out_path, 'w') as out:
        out.write(text)


if __name__ == '__main__':
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
