#!/usr/bin/env python3
import argparse
import collections
import re
import sys

MODULE = re.compile(r'^module\s+(\S+?)\s*\(', re.M)
INSTANCE = re.compile(r'^[ \t]+([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(', re.M)
KEYWORDS = {'input', 'output', 'inout', 'wire', 'assign', 'reg', 'module', 'endmodule', 'supply0', 'supply1'}


def unit_name(module):
    # copies built apart carry a suffix: name$1 or name__1a2b3c4d
    return re.sub(r'(\$\d+|__[0-9a-f]{8})$', '', module)


def read_modules(path):
    text = open(path).read()
    modules = {}
    starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        body = body[body.index(';') + 1:]
        modules[name] = [kind for kind, _ in INSTANCE.findall(body) if kind not in KEYWORDS]
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--macros', nargs='*', default=[], help='cell names that are not standard cells')
    parser.add_argument('--registers', nargs='*', default=['DFF', 'SDF', 'ASYNC_DFF'],
                        help='name prefixes of register cells')
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f'unit_cells: no module {args.top} in {args.netlist}')

    instances = collections.Counter()
    cells = collections.Counter()
    registers = collections.Counter()
    order = []

    def visit(module):
        unit = unit_name(module)
        if unit not in order:
            order.append(unit)
        instances[unit] += 1
        for kind in modules[module]:
            if kind in modules:
                visit(kind)
            elif kind not in args.macros:
                cells[unit] += 1
                if kind.startswith(tuple(args.registers)):
                    registers[unit] += 1

    visit(args.top)

    rows = [(unit, str(instances[unit]), f'{cells[unit]:,}', f'{registers[unit]:,}') for unit in order]
    rows.append(('total', '', f'{sum(cells.values()):,}', f'{sum(registers.values()):,}'))
    header = ('unit', 'copies', 'cells', 'registers')
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    rule = ' '.join('=' * width for width in widths)
    print(rule)
    print(' '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(' '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == '__main__':
    main()
