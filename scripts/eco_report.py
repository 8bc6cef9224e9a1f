#!/usr/bin/env python3
import argparse
import re
import sys


# DEF

# The '- ... ;' statements of one section, each as a list of words
def statements(lines, section):
    inside = False
    words = []
    for line in lines:
        if not inside:
            if re.match(rf'{section}\s+\d+\s*;', line):
                inside = True
            continue
        if line.startswith(f'END {section}'):
            break
        words.extend(line.split())
        if words and words[-1] == ';':
            if words[0] == '-':
                yield words[1:-1]
            words = []


def placement(words):
    for index, word in enumerate(words):
        if word in ('PLACED', 'FIXED', 'FIRM', 'COVER') and words[index + 1] == '(':
            return word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return 'UNPLACED', 0, 0, ''


class Layout:
    def __init__(self, path):
        self.path = path
        lines = open(path).read().splitlines()
        self.die = None
        self.rows = []
        for line in lines:
            if line.startswith('DIEAREA'):
                self.die = ' '.join(line.split())
            elif line.startswith('ROW '):
                self.rows.append(' '.join(line.split()[2:]))
            elif line.startswith('COMPONENTS'):
                break
        self.rows.sort()
        self.cells = {}
        for words in statements(lines, 'COMPONENTS'):
            self.cells[words[0]] = (words[1],) + placement(words)
        self.pins = {}
        for words in statements(lines, 'PINS'):
            text = ' '.join(words)
            shapes = sorted(re.findall(r'LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text))
            self.pins[words[0]] = (tuple(shapes), placement(words))
        self.nets = {}
        for words in statements(lines, 'NETS'):
            text = ' '.join(words[1:])
            head, _, routing = text.partition('+ ROUTED')
            pins = tuple(sorted(re.findall(r'\( (\S+) (\S+) \)', head.split(' + ')[0])))
            self.nets[words[0]] = (pins, routing.strip())
        self.special = {}
        for words in statements(lines, 'SPECIALNETS'):
            self.special[words[0]] = ' '.join(words[1:])

    def macros(self, block_masters):
        return {name: cell for name, cell in self.cells.items() if cell[0] in block_masters}


# Ports by edge, in order along it
def pin_order(layout):
    die = [int(value) for value in re.findall(r'-?\d+', layout.die)]
    x0, y0, x1, y1 = die
    edges = {}
    for name, (shapes, (status, x, y, orient)) in layout.pins.items():
        if not shapes:
            continue
        edge = min((abs(y - y0), 'south', x), (abs(y - y1), 'north', x), (abs(x - x0), 'west', y), (abs(x - x1), 'east', y))
        edges.setdefault(edge[1], []).append((edge[2], name))
    return {edge: [name for _, name in sorted(members)] for edge, members in edges.items()}


def main():
    parser = argparse.ArgumentParser(description='Compares an ECO layout with the frozen one and writes the ECO report.')
    parser.add_argument('--frozen', required=True, help='DEF of the frozen layout')
    parser.add_argument('--eco', required=True, help='DEF of the layout after the ECO')
    parser.add_argument('--floorplan', help='DEF of the frozen floorplan, for its spare regions')
    parser.add_argument('--block-master', action='append', default=[], help='master of the macros that must not move')
    parser.add_argument('--fill', default='FILLER', help='name start of the fill cells')
    parser.add_argument('--cones', help='report of the netlist comparison')
    parser.add_argument('--timing', nargs=2, action='append', default=[], metavar=('FROZEN', 'ECO'),
                        help='slack reports of the same corner')
    parser.add_argument('--frozen-except', help='TOML file for the sign-off [frozen] table: the cells that the ECO '
                        'removed and the flops and clock buffers that it added to the clock tree')
    parser.add_argument('--frozen-start', default='build/zfp_lane/final.def',
                        help='start layout named in the [frozen] table')
    parser.add_argument('--frozen-keep', default='pins,pin_order,outline,placement,clock_tree',
                        help='what the [frozen] table keeps, with commas between')
    parser.add_argument('-o', '--out', required=True)
    args = parser.parse_args()

    frozen = Layout(args.frozen)
    eco = Layout(args.eco)
    lines = []
    failures = []

    # FROZEN FEATURES
    if frozen.die != eco.die or frozen.rows != eco.rows:
        failures.append(f'outline: die "{frozen.die}" became "{eco.die}"' if frozen.die != eco.die else 'outline: the rows changed')
    moved_pins = sorted(name for name in frozen.pins if eco.pins.get(name) != frozen.pins[name])
    new_pins = sorted(set(eco.pins) - set(frozen.pins))
    if moved_pins:
        failures.append(f'pins: {len(moved_pins)} changed shape or place, first {moved_pins[0]}')
    if new_pins:
        failures.append(f'pins: {len(new_pins)} new, first {new_pins[0]}')
    if pin_order(frozen) != pin_order(eco):
        failures.append('pin order: the ports stand in another order along an edge')
    frozen_macros = frozen.macros(set(args.block_master))
    eco_macros = eco.macros(set(args.block_master))
    if not frozen_macros and args.block_master:
        failures.append(f'macros: none of {", ".join(args.block_master)} in {args.frozen}')
    for name, cell in frozen_macros.items():
        if eco_macros.get(name) != cell:
            failures.append(f'macros: {name} moved from {cell[1:]} to {eco_macros.get(name, ("missing",))[1:]}')
    if frozen.special != eco.special:
        failures.append('supply grid: the special nets changed')

    # FIGURES
    def placed(layout):
        return {name: cell for name, cell in layout.cells.items() if not cell[0].startswith(args.fill)}

    before = placed(frozen)
    after = placed(eco)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][2:5] != after[name][2:5])
    fill_before = len(frozen.cells) - len(before)
    fill_after = len(eco.cells) - len(after)
    rerouted = sorted(name for name in set(frozen.nets) & set(eco.nets) if frozen.nets[name][1] != eco.nets[name][1])
    repinned = sorted(name for name in set(frozen.nets) & set(eco.nets) if frozen.nets[name][0] != eco.nets[name][0])
    new_nets = sorted(set(eco.nets) - set(frozen.nets))
    gone_nets = sorted(set(frozen.nets) - set(eco.nets))

    regions = []
    if args.floorplan:
        for line in open(args.floorplan):
            match = re.search(r'PLACEMENT \+ PARTIAL \S+ RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)', line)
            if match:
                regions.append(tuple(int(value) for value in match.groups()))

    def region_distance(x, y):
        return min(max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1) for x0, y0, x1, y1 in regions) / 1000

    lines.append('ECO REPORT')
    lines.append(f'frozen layout  {args.frozen}')
    lines.append(f'ECO layout     {args.eco}')
    lines.append('')
    lines.append('FIGURES (fill cells left out)')
    for label, value in (('cells_added', len(added)), ('cells_removed', len(removed)), ('cells_resized', len(resized)),
                         ('cells_moved', len(moved)), ('nets_rerouted', len(rerouted) + len(new_nets) + len(gone_nets)),
                         ('  frozen nets rewired', len(rerouted)), ('  nets added', len(new_nets)),
                         ('  nets removed', len(gone_nets)), ('frozen nets with other pins', len(repinned)),
                         ('fill cells', f'{fill_before} -> {fill_after}')):
        lines.append(f'  {label:<28} {value}')
    lines.append('')
    lines.append('FROZEN FEATURES')
    checks = (('outline (die and rows)', not any(f.startswith('outline') for f in failures)),
              ('pin shapes and places', not moved_pins and not new_pins),
              ('pin order along each edge', not any(f.startswith('pin order') for f in failures)),
              (f'macro placement ({len(frozen_macros)} macros)', not any(f.startswith('macros') for f in failures)),
              ('supply grid', not any(f.startswith('supply') for f in failures)))
    for label, good in checks:
        lines.append(f'  {label:<32} {"same" if good else "CHANGED"}')
    for failure in failures:
        lines.append(f'  FAIL {failure}')

    if args.timing:
        lines.append('')
        lines.append('TIMING (frozen -> ECO)')
        for frozen_report, eco_report in args.timing:
            pattern = re.compile(r'^(SLACK \S+|SLACK all groups|HOLD all groups)\s+wns\s+(-?[\d.]+)', re.M)
            old = dict(pattern.findall(open(frozen_report).read()))
            new = dict(pattern.findall(open(eco_report).read()))
            corner = re.search(r'_([A-Z]+)\.rpt$', eco_report).group(1)
            for key in old:
                lines.append(f'  {corner} {key:<18} {old[key]:>9} -> {new.get(key, "missing"):>9} ps')

    lines.append('')
    lines.append('CELLS ADDED (x, y in um)')
    distances = []
    for name in added:
        master, status, x, y, orient = after[name]
        where = ''
        if regions:
            distances.append(region_distance(x, y))
            where = '  in a spare region' if distances[-1] == 0 else f'  {distances[-1]:.3f} um from a spare region'
        lines.append(f'  {name} {master} {x / 1000:.3f} {y / 1000:.3f}{where}')
    if distances:
        inside = sum(1 for distance in distances if distance == 0)
        lines.append(f'  {inside} of {len(added)} in the spare regions, the rest at most {max(distances):.3f} um away')
    for label, names, layout in (('CELLS REMOVED', removed, before), ('CELLS RESIZED', resized, None),
                                 ('CELLS MOVED', moved, None)):
        lines.append('')
        lines.append(label)
        for name in names:
            if layout is not None:
                lines.append(f'  {name} {layout[name][0]}')
            else:
                lines.append(f'  {name} {before[name][0]} {before[name][2:4]} -> {after[name][0]} {after[name][2:4]}')
    lines.append('')
    lines.append('FROZEN NETS REWIRED')
    for name in rerouted:
        lines.append(f'  {name}')

    if args.cones:
        lines.append('')
        lines.append('NETLIST COMPARISON')
        for line in open(args.cones):
            if line.startswith('endpoint ') or line.startswith('cell ') or not line.strip():
                continue
            lines.append('  ' + line.rstrip())

    if args.frozen_except:
        clocked = [name for name in added if not name.startswith('spare_')
                   and (re.match(r'(DFF|SDF|DHL|DLL|ICG)', after[name][0])
                        or re.match(r'(BUF|CKBUF)', after[name][0]) and name.startswith('eco_clock'))]
        spares = [name for name in added if name.startswith('spare_')]
        names = [name.replace('\\', '') for name in removed + clocked] + (['spare_*'] if spares else [])
        with open(args.frozen_except, 'w') as out:
            keep = ', '.join(f'"{item}"' for item in args.frozen_keep.split(','))
            out.write(f'# Generated by scripts/eco_report.py from the ECO layout: {len(removed)} cells removed, '
                      f'{len(clocked)} flops and clock buffers added. Regenerate with make eco-frozen; do not edit.\n')
            out.write(f'[frozen]\nstart = "{args.frozen_start}"\nkeep = [{keep}]\n')
            out.write('reason = "an ECO on the frozen routed lane: pins, their order, the outline, every placed cell (the macros '
                      'among them) and the clock tree stay, except the gates of the changed cones that drive nothing, which '
                      'the ECO removes, and the new flops and their leaf buffers, which it adds to the clock tree'
                      + (', and the spare cells (spare_*), whose flops have their clock pins tied low and count as added '
                         'clock-tree cells' if spares else '') + '"\nexcept = [\n')
            out.write(''.join(f'    "{name}",\n' for name in names))
            out.write(']\n')

    lines.append('')
    lines.append('ECO FAIL' if failures else 'ECO PASS: outline, pins and macros as frozen')
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    for failure in failures:
        print(f'ECO-FAIL {failure}')
    print(f'ECO {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved, '
          f'{len(rerouted) + len(new_nets) + len(gone_nets)} nets rerouted')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
