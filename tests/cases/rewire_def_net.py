#!/usr/bin/env python3
"""Write a copy of a DEF with one pin moved from one net to another, neither of them named by
the post-route ECO's change list, for the test of the route comparison.

Usage: rewire_def_net.py IN.def CHANGES.txt OUT.def
"""
import re
import sys


def main():
    source, changes, target = sys.argv[1:4]
    named = set()
    for line in open(changes):
        if ' nets ' in line and not line.startswith('#'):
            named.update(line.split(' nets ', 1)[1].split())
    text = open(source).read()
    match = re.search(r'^NETS \d+ ;\n(.*?)^END NETS', text, re.S | re.M)
    if not match:
        raise SystemExit(f'{source} has no NETS section')
    entries = match.group(1).split(';\n')
    pin = re.compile(r'\( (?!PIN )\S+ \S+ \)')
    chosen = []
    for index, entry in enumerate(entries):
        head = re.match(r'\s*- (\S+)', entry)
        if head and head.group(1) not in named and len(pin.findall(entry.split(' + ')[0])) >= 3:
            chosen.append(index)
        if len(chosen) == 2:
            break
    if len(chosen) < 2:
        raise SystemExit('no two nets to rewire')
    first, second = chosen
    moved = pin.findall(entries[first].split(' + ')[0])[-1]
    entries[first] = entries[first].replace(moved + ' ', '', 1)
    entries[second] = re.sub(r'(- \S+ )', lambda m: m.group(1) + moved + ' ', entries[second], count=1)
    body = ';\n'.join(entries)
    open(target, 'w').write(text[:match.start(1)] + body + text[match.end(1):])
    print(f'moved {moved} to the second net')


if __name__ == '__main__':
    main()
