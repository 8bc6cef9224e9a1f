#!/usr/bin/env python3
"""Cell counts of a gate netlist, flattened through its own modules."""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r'^[ \t]*([A-Za-z_][\w$]*)[ \t]+(?:#\(.*?\)[ \t]*)?(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(', re.M)
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'reg'}


def parse(path):
    modules = {}
    for match in re.finditer(r'\bmodule\s+(\S+?)\s*\((.*?)\bendmodule', open(path).read(), re.S):
        name, body = match.group(1), match.group(2)
        body = body.split(');', 1)[1]
        modules[name] = Counter(cell for cell, _ in INSTANCE.findall(body) if cell not in KEYWORDS)
    return modules


def flatten(modules, name, cache={}):
    if name not in cache:
        total = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, number in flatten(modules, cell).items():
                    total[leaf] += number * count
            else:
                total[cell] += count
        cache[name] = total
    return cache[name]


def main():
    path, top = sys.argv[1], sys.argv[2]
    cells = flatten(parse(path), top)

    def count(test):
        return sum(number for cell, number in cells.items() if test(cell))

    total = sum(cells.values())
    macros = count(lambda cell: cell.startswith('fake'))
    standard = count(lambda cell: re.search(r'_ASAP7_75t_(R|L|SL)$', cell))
    partitions = total - macros - standard
    flops = count(lambda cell: re.match(r'(DFF|SDF)', cell))
    async_flops = count(lambda cell: cell.startswith('DFFASR'))
    latches = count(lambda cell: re.match(r'D[HL]L', cell))
    gates = count(lambda cell: cell.startswith('ICG'))
    buffers = count(lambda cell: cell.startswith('BUF'))
    inverters = count(lambda cell: cell.startswith('INV'))
    ties = count(lambda cell: cell.startswith('TIE'))
    shares = {vt: count(lambda cell, vt=vt: cell.endswith('_ASAP7_75t_' + vt)) for vt in ('R', 'L', 'SL')}

    rows = [
        ('cells', total),
        ('standard cells', standard),
        ('macros', macros),
        ('partitions', partitions),
        ('flops', flops),
        ('flops for the scan swap', flops - async_flops),
        ('flops with asynchronous controls', async_flops),
        ('latches', latches),
        ('clock gates', gates),
        ('buffers', buffers),
        ('inverters', inverters),
        ('tie cells', ties),
    ]
    for label, value in rows:
        print(f'{label:34s} {value:8d}')
    for vt, label in (('R', 'RVT'), ('L', 'LVT'), ('SL', 'SLVT')):
        share = 100.0 * shares[vt] / standard if standard else 0.0
        print(f'{label + " cells":34s} {shares[vt]:8d}  {share:5.1f}%')
    flop_vts = Counter(cell.rsplit('_', 1)[-1] for cell in cells.elements() if re.match(r'(DFF|SDF)', cell))
    print(f'{"flops by threshold":34s} ' + ' '.join(f'{vt}:{n}' for vt, n in sorted(flop_vts.items())))


if __name__ == '__main__':
    main()
