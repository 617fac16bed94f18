#!/usr/bin/env python3
"""Writes a copy of the LEF abstract with east_smp[3] moved 0.96 um north, so that it no longer
sits where the pin table puts it nor at its west partner's offset. scripts/check_lef_pins.py
must report FAIL signal_pins and FAIL pin_pairs and exit 1 on the copy.

  move_lef_pin.py build/vechta_eq/views/vechta_eq.lef moved_pin.lef
"""

import re
import sys

PIN = 'east_smp[3]'
SHIFT_UM = 0.96


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    with open(source) as lef:
        lines = lef.read().split('\n')

    inside = False
    moved = 0
    for number, line in enumerate(lines):
        text = line.strip()
        if text == f'PIN {PIN}':
            inside = True
        elif text == f'END {PIN}':
            inside = False
        elif inside:
            match = re.fullmatch(r'(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;\s*)', line)
            if match:
                x0, y0, x1, y1 = map(float, match.groups()[1:5])
                lines[number] = (f'{match[1]}{x0:g} {y0 + SHIFT_UM:.4f} {x1:g} {y1 + SHIFT_UM:.4f}'
                                 f'{match[6]}')
                moved += 1
    if moved != 1:
        sys.exit(f'{source}: {moved} shapes of {PIN}, not one')

    with open(target, 'w') as lef:
        lef.write('\n'.join(lines))
    print(f'{target}: {PIN} moved {SHIFT_UM} um north')


if __name__ == '__main__':
    main()
