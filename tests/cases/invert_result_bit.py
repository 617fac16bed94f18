# deliberate fault for gatesim-900-case: the gate that drives one east_res bit gives its complement
import re
import sys

OPPOSITE = {'INV': 'BUFx2', 'BUF': 'INVx1'}


def main(netlist, port, out_path):
    text = open(netlist).read()
    output = re.escape(port) + r'\s*\)'
    statement = re.search(r'^ (INV|BUF)\w*?_(ASAP7_75t_\w+) (\S+) +\(\.A\([^)]*\),\s*\.Y\(' + output + r'\);',
                          text, re.M)
    if not statement:
        sys.exit(f'no inverter or buffer drives {port} in {netlist}')
    family, kit, instance = statement.groups()
    cell = f'{OPPOSITE[family]}_{kit}'
    text = text[:statement.start()] + f' {cell} ' + text[statement.start(3):]
    with open(out_path, 'w') as out:
        out.write(text)
    print(f'{instance} drives {port} as {cell}')


if __name__ == '__main__':
    if len(sys.argv) != 4:
        sys.exit('usage: invert_result_bit.py NETLIST PORT OUT')
    main(*sys.argv[1:])
