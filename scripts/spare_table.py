#!/usr/bin/env python3
"""Print the spare-cell groups of a build as an RST table, for the integration notes.

Usage: spare_table.py SPARES.txt

SPARES.txt is the list that flow/spares.tcl writes (group instance cell x_um y_um orientation).
Each group's row gives the lower-left corner of its row window and its cell count; the last
line counts the cells by type.
"""
import sys


def main():
    groups = {}
    counts = {}
    for line in open(sys.argv[1]):
        if line.startswith('#') or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f'unread line: {line.strip()}')
        group, _name, cell, x, y, _orient = fields
        x, y = float(x), float(y)
        entry = groups.setdefault(group, [x, y, 0])
        entry[0] = min(entry[0], x)
        entry[2] += 1
        counts[cell] = counts.get(cell, 0) + 1
    print('.. csv-table::')
    print('   :header: "Group", "x (um)", "y (um)", "Cells"')
    print('')
    for group in sorted(groups):
        x, y, cells = groups[group]
        print(f'   "{group}", "{x:.3f}", "{y:.3f}", "{cells}"')
    print('')
    print(', '.join(f'{count} ``{cell}``' for cell, count in counts.items()))


if __name__ == '__main__':
    main()
