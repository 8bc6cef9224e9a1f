#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import Counter

LEF_DIR = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7', 'lef')
STANDARD_LEFS = ('asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_L_1x_220121a.lef',
                 'asap7sc7p5t_28_SL_1x_220121a.lef')
BLOCK_LEFS = ('fakeregfile_64x64.lef', 'fakeram7_128x64.lef')
PHYSICAL_ONLY = re.compile(r'^(FILLER|TAPCELL|DECAP)')
TIE = re.compile(r'^TIE(LO|HI)')
STATUSES = ('PLACED', 'FIXED', 'COVER', 'UNPLACED')
# Database orientation names against the DEF ones
ORIENTS = {'R0': 'N', 'R180': 'S', 'MX': 'FS', 'MY': 'FN', 'R90': 'W', 'R270': 'E', 'MXR90': 'FW', 'MYR90': 'FE'}
TURNED = {'W', 'E', 'FW', 'FE'}
TOLERANCE = 0.001
LISTED = 10


class InputError(Exception):
    pass


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ''
        self.width = self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (way, use) in self.pins.items() if way == direction and use not in ('POWER', 'GROUND')]


def read_lef(path, library):
    macro = pin = None
    found = 0
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == 'MACRO':
                    macro = library[words[1]] = Macro(words[1])
                    found += 1
                elif macro is None:
                    continue
                elif key == 'END' and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
                elif key == 'PIN':
                    pin = words[1]
                    macro.pins[pin] = ['', 'SIGNAL']
                elif pin is not None and key in ('DIRECTION', 'USE'):
                    macro.pins[pin][0 if key == 'DIRECTION' else 1] = words[1]
                elif pin is None and key == 'CLASS':
                    macro.kind = words[1]
                elif pin is None and key == 'SIZE':
                    macro.width, macro.height = float(words[1]), float(words[3])
    except OSError as error:
        raise InputError(f'cannot read LEF {path}: {error.strerror}')
    if not found:
        raise InputError(f'LEF {path} holds no MACRO')


# DEF

def placement(words):
    for index, word in enumerate(words):
        if word in STATUSES and word != 'UNPLACED' and index + 5 < len(words) and words[index + 1] == '(':
            return word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return 'UNPLACED', 0, 0, ''


def statements(stream, section, path):
    words = []
    for line in stream:
        if line.startswith(f'END {section}'):
            if words:
                raise InputError(f'{path}: {section} ends inside a statement')
            return
        words.extend(line.split())
        if words and words[-1].endswith(';'):
            if words[-1] != ';':
                words[-1] = words[-1][:-1]
            else:
                words.pop()
            if words[0] != '-':
                raise InputError(f'{path}: {section} holds "{" ".join(words[:4])}"')
            yield words[1:]
            words = []
    raise InputError(f'{path}: {section} has no END')


# Routing lines are only scanned for the closing semicolon, which keeps the top's DEF fast.
def net_statements(stream, path):
    connections = None
    for line in stream:
        if connections is None:
            stripped = line.strip()
            if not stripped:
                continue
            if stripped.startswith('END NETS'):
                return
            if not stripped.startswith('- '):
                raise InputError(f'{path}: NETS holds "{stripped[:40]}"')
            connections = []
            open_list = True
            depth = 0
        if open_list:
            for word in line.split():
                if word == '(':
                    depth += 1
                elif word == ')':
                    depth -= 1
                elif word in ('+', ';') and depth == 0:
                    open_list = False
                    break
                connections.append(word)
        if line.rstrip().endswith(';'):
            if connections[-1].endswith(';'):
                connections[-1] = connections[-1][:-1]
            yield connections[1], pairs(connections[2:], path)
            connections = None
    raise InputError(f'{path}: NETS has no END')


def pairs(words, path):
    found = []
    index = 0
    while index < len(words):
        if words[index] != '(' or index + 2 >= len(words):
            raise InputError(f'{path}: cannot read the pin list "{" ".join(words[:8])}"')
        found.append((words[index + 1], words[index + 2]))
        index = words.index(')', index) + 1
    return found


def pin_record(words):
    record = {'DIRECTION': '', 'ports': []}
    clauses = [[]]
    for word in words[1:]:
        if word == '+':
            clauses.append([])
        else:
            clauses[-1].append(word)
    for clause in clauses:
        if not clause:
            continue
        key = clause[0]
        if key == 'PORT':
            record['ports'].append({'shapes': [], 'place': None})
        elif key in ('LAYER', 'POLYGON', 'VIA') or key in STATUSES:
            if not record['ports']:
                record['ports'].append({'shapes': [], 'place': None})
            port = record['ports'][-1]
            if key in STATUSES:
                port['place'] = placement(clause)
            else:
                port['shapes'].append(' '.join(clause))
        elif key in ('DIRECTION', 'USE', 'NET'):
            record[key] = clause[1] if len(clause) > 1 else ''
    for port in record['ports']:
        port['shapes'].sort()
    return record


class Layout:
    def __init__(self, path, with_nets):
        self.design = ''
        self.units = None
        self.die = None
        self.cells = {}
        self.physical = 0
        self.pins = {}
        self.nets = {}
        declared = {}
        read = Counter()
        ended = False
        try:
            stream = open(path)
        except OSError as error:
            raise InputError(f'cannot read DEF {path}: {error.strerror}')
        with stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == 'DESIGN' and len(words) > 1 and not self.design:
                    self.design = words[1]
                elif key == 'UNITS':
                    self.units = int(words[3])
                elif key == 'DIEAREA':
                    self.die = tuple(int(word) for word in words[1:] if word not in ('(', ')', ';'))
                elif key == 'END' and len(words) > 1 and words[1] == 'DESIGN':
                    ended = True
                elif key in ('COMPONENTS', 'PINS', 'NETS') and len(words) > 1:
                    declared[key] = int(words[1])
                    if key == 'COMPONENTS':
                        for statement in statements(stream, key, path):
                            read[key] += 1
                            self.add_cell(statement)
                    elif key == 'PINS':
                        for statement in statements(stream, key, path):
                            read[key] += 1
                            self.pins[statement[0]] = pin_record(statement)
                    elif with_nets:
                        for name, connections in net_statements(stream, path):
                            read[key] += 1
                            if any(instance.startswith('spare_') for instance, _ in connections):
                                self.nets[name] = connections
                    else:
                        for line in stream:
                            if line.startswith('END NETS'):
                                break
                        read[key] = declared[key]
        needed = ['COMPONENTS', 'PINS'] + (['NETS'] if with_nets else [])
        for section in needed:
            if section not in declared:
                raise InputError(f'{path}: no {section} section')
            if read[section] != declared[section]:
                raise InputError(f'{path}: {section} declares {declared[section]} entries, {read[section]} were read')
        if self.units is None or self.die is None or not ended:
            raise InputError(f'{path}: no UNITS, DIEAREA or END DESIGN (cut short?)')

    def add_cell(self, words):
        if PHYSICAL_ONLY.match(words[1]):
            self.physical += 1
            return
        self.cells[words[0]] = (words[1],) + placement(words)

    def microns(self, value):
        return value / self.units


# SPARE LIST

def read_spares(path):
    spares = {}
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f'cannot read spare list {path}: {error.strerror}')
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            try:
                name, master, group = words[0], words[1], int(words[2])
                centre_x, centre_y, x, y = (float(word) for word in words[3:7])
                orient = words[7]
            except (IndexError, ValueError):
                raise InputError(f'{path}:{number}: cannot read "{line.strip()}"')
            # A metal-only change marks each line used or free; older lists have no mark.
            if len(words) not in (8, 9) or not name.startswith(f'spare_{group}_'):
                raise InputError(f'{path}:{number}: cannot read "{line.strip()}"')
            if len(words) == 9 and words[8] not in ('used', 'free'):
                raise InputError(f'{path}:{number}: {name} is marked "{words[8]}", not used or free')
            if name in spares:
                raise InputError(f'{path}:{number}: {name} is listed twice')
            spares[name] = {'master': master, 'group': group, 'target': (centre_x, centre_y),
                            'place': (x, y), 'orient': orient, 'used': words[8:] == ['used']}
    if not spares:
        raise InputError(f'spare list {path} is empty')
    return spares


# NETLIST

def read_netlist(path):
    nets = {}
    instances = {}
    ports = set()
    text = []
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f'cannot read netlist {path}: {error.strerror}')
    with stream:
        for line in stream:
            stripped = line.strip()
            if not stripped or stripped.startswith('//') or stripped == 'endmodule':
                continue
            text.append(stripped)
            if not stripped.endswith(';'):
                continue
            statement = ' '.join(text)
            text = []
            key = statement.split(None, 1)[0]
            if key in ('module', 'wire', 'supply0', 'supply1'):
                continue
            if key in ('input', 'output', 'inout'):
                for name in statement[len(key):-1].split(','):
                    ports.add(identifier(name.split()[-1]))
                continue
            if key == 'assign':
                left, _, right = statement[len(key):-1].partition('=')
                for this, other in ((left, right), (right, left)):
                    nets.setdefault(identifier(this.strip()), []).append(('assign', identifier(other.strip())))
                continue
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$', statement)
            if not match:
                raise InputError(f'{path}: cannot read "{statement[:60]}"')
            master, instance = match.group(1), identifier(match.group(2))
            instances[instance] = master
            for pin, net in re.findall(r'\.(\\\S+\s|[\w$]+)\s*\(\s*([^()]*?)\s*\)', match.group(3)):
                if net:
                    nets.setdefault(identifier(net), []).append((instance, identifier(pin)))
    if text or not instances:
        raise InputError(f'{path}: no instances, or the file is cut short')
    for net in nets:
        if net.split('[')[0] in ports:
            nets[net].append(('PIN', net))
    spare_nets = {net: connections for net, connections in nets.items()
                  if any(instance.startswith('spare_') for instance, _ in connections)}
    return instances, spare_nets


def identifier(name):
    return name[1:].strip() if name.startswith('\\') else name.strip()


# CHECKS

def check_ties(nets, spares, library, source):
    failures = []
    on_net = {}
    for net, connections in nets.items():
        for connection in connections:
            on_net.setdefault(connection, []).append(net)

    # Every input is tied low by its own group's tie cell.
    ties = {name for name, spare in spares.items() if TIE.match(spare['master'])}
    tie_nets = set()
    group_net = {}
    for tie in ties:
        macro = library.get(spares[tie]['master'])
        if not spares[tie]['master'].startswith('TIELO'):
            failures.append(f'{source}: tie cell {tie} is a {spares[tie]["master"]}, not a TIELO')
        for pin in macro.signal_pins('OUTPUT') if macro else []:
            for net in on_net.get((tie, pin), []):
                tie_nets.add(net)
                group_net[spares[tie]['group']] = net

    inputs = 0
    for name in sorted(spares):
        if name in ties or spares[name]['used']:
            continue
        macro = library.get(spares[name]['master'])
        if macro is None:
            continue
        for pin in sorted(macro.signal_pins('INPUT')):
            inputs += 1
            net = on_net.get((name, pin))
            if not net:
                failures.append(f'{source}: {name} {pin} is on no net')
            elif net[0] not in tie_nets:
                failures.append(f'{source}: {name} {pin} is on {net[0]}, which no spare tie cell drives')
            elif net[0] != group_net.get(spares[name]['group']):
                failures.append(f'{source}: {name} {pin} is on {net[0]}, not on the tie net of its group')
        for pin in sorted(macro.signal_pins('OUTPUT')):
            for net in on_net.get((name, pin), []):
                failures.append(f'{source}: output {name} {pin} is connected to {net}')

    for net in sorted(tie_nets):
        for instance, pin in nets[net]:
            spare = spares.get(instance)
            macro = library.get(spare['master']) if spare else None
            if macro is None or pin not in macro.pins:
                failures.append(f'{source}: tie net {net} also connects {instance} {pin}')
    return failures, len(tie_nets), inputs


def where(layout, place):
    status, x, y, orient = place
    return f'({layout.microns(x):.3f}, {layout.microns(y):.3f}) {orient} {status}'


def outline(layout):
    return ' '.join(f'{layout.microns(value):g}' for value in layout.die) + ' um'


def places(layout, pin):
    return ', '.join(where(layout, port['place']) if port['place'] else 'unplaced' for port in pin['ports'])


def cell_centre(layout, library, master, x, y, orient):
    macro = library[master]
    width = round(macro.width * layout.units)
    height = round(macro.height * layout.units)
    if orient in TURNED:
        width, height = height, width
    return layout.microns(x + width / 2), layout.microns(y + height / 2)


def main():
    parser = argparse.ArgumentParser(description='Checks the spare cells of one level against the spare stage\'s '
                                     'list, the final DEF and netlist, and the frozen level\'s DEF.')
    parser.add_argument('--dir', required=True, help='build folder of the level')
    parser.add_argument('--frozen', required=True, help='final DEF of the frozen level')
    parser.add_argument('--radius', type=float, required=True, help='largest distance to a group centre, um')
    parser.add_argument('--fraction', type=float, required=True, help='least share of spares among the placed cells')
    parser.add_argument('-o', '--out', required=True)
    args = parser.parse_args()

    lines = [f'SPARE CELLS of {args.dir}',
             f'  frozen DEF {args.frozen}, radius {args.radius:g} um, fraction {args.fraction:g}']
    failures = []

    def fail(messages):
        failures.extend(messages[:LISTED])
        if len(messages) > LISTED:
            failures.append(f'{messages[LISTED].split(":")[0]}: {len(messages) - LISTED} more like these')

    def finish():
        lines.append('')
        lines.append('RESULT FAIL' if failures else 'RESULT PASS')
        lines.extend(f'  FAIL {failure}' for failure in failures)
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, 'w') as out:
            out.write('\n'.join(lines) + '\n')
        print('\n'.join(lines))
        return 1 if failures else 0

    # INPUTS
    library = {}
    blocks = {}
    try:
        if not os.environ.get('FLOW_HOME'):
            raise InputError('FLOW_HOME is not set, so the cell LEFs cannot be found')
        for name in STANDARD_LEFS:
            read_lef(os.path.join(LEF_DIR, name), library)
        for name in BLOCK_LEFS:
            read_lef(os.path.join(LEF_DIR, name), blocks)
        spares = read_spares(os.path.join(args.dir, 'reports', 'spares.txt'))
        final = Layout(os.path.join(args.dir, 'final.def'), True)
    except InputError as error:
        failures.append(str(error))
        return finish()
    lines[0] += f' ({final.design})'
    standard = {name for name, macro in library.items() if macro.kind == 'CORE'}

    # Partition masters come from the views beside the level or beside the frozen level.
    builds = (os.path.dirname(os.path.abspath(args.dir)),
              os.path.dirname(os.path.dirname(os.path.abspath(args.frozen))))
    for master in sorted({cell[0] for cell in final.cells.values()} - standard - set(blocks)):
        for build in builds:
            view = os.path.join(build, master, 'views', f'{master}.lef')
            if master not in blocks and os.path.isfile(view):
                try:
                    read_lef(view, blocks)
                except InputError as error:
                    failures.append(str(error))
        if master not in blocks:
            users = sorted(name for name, cell in final.cells.items() if cell[0] == master)
            failures.append(f'master {master} of {len(users)} components ({users[0]}) is in no LEF')

    # COUNT
    placed = {}
    unplaced = []
    spare_cells = {}
    for name, (master, status, x, y, orient) in final.cells.items():
        if name.startswith('spare_'):
            spare_cells[name] = (master, status, x, y, orient)
        elif master not in standard:
            continue
        elif status in ('PLACED', 'FIXED'):
            placed[name] = cell_centre(final, library, master, x, y, orient)
        else:
            unplaced.append(name)
    fail([f'count: {name} ({spares[name]["master"]}) of the list is not in the final DEF'
          for name in sorted(set(spares) - set(spare_cells))])
    fail([f'count: {name} ({spare_cells[name][0]}) is in the final DEF but not in the list'
          for name in sorted(set(spare_cells) - set(spares))])
    fail([f'count: {name} is {spare_cells[name][0]} in the final DEF, {spares[name]["master"]} in the list'
          for name in sorted(set(spares) & set(spare_cells)) if spares[name]['master'] != spare_cells[name][0]])
    spare_masters = {spare['master'] for spare in spares.values()} | {cell[0] for cell in spare_cells.values()}
    fail([f'count: spare master {master} is no standard cell of the LEFs'
          for master in sorted(spare_masters - standard)])
    if unplaced:
        failures.append(f'count: {len(unplaced)} standard cells are not placed, {sorted(unplaced)[0]} first')

    listed = Counter(spare['master'] for spare in spares.values())
    found = Counter(cell[0] for cell in spare_cells.values())
    groups = {spare['group'] for spare in spares.values()}
    in_place = [name for name, cell in spare_cells.items() if cell[1] in ('PLACED', 'FIXED')]
    working = sum(1 for name in in_place if name in spares and not TIE.match(spare_cells[name][0]))
    share = working / len(placed) if placed else 0.0
    if share < args.fraction:
        failures.append(f'count: {working} spares are {100 * share:.2f}% of {len(placed)} placed cells, '
                        f'{100 * args.fraction:.2f}% needed')
    used = sorted(name for name, spare in spares.items() if spare['used'])
    used_masters = Counter(spares[name]['master'] for name in used)
    lines.append('')
    lines.append('COUNT')
    lines.append(f'  {"master":<24} {"list":>6} {"DEF":>6} {"used":>6} {"left":>6}')
    for master in sorted(set(listed) | set(found)):
        lines.append(f'  {master:<24} {listed[master]:>6} {found[master]:>6} {used_masters[master]:>6} '
                     f'{listed[master] - used_masters[master]:>6}')
    lines.append(f'  groups in the list {len(groups)}, placed spares {working} and tie cells {len(in_place) - working}')
    lines.append(f'  placed cells without spares {len(placed)}, '
                 f'with spares and tie cells {len(placed) + len(in_place)}')
    lines.append(f'  not counted: {final.physical} fill, tap and decap cells, '
                 f'{sum(1 for cell in final.cells.values() if cell[0] not in standard)} blocks')
    lines.append(f'  spares {100 * share:.2f}% of the placed cells without spares '
                 f'(at least {100 * args.fraction:.2f}%)')
    if used:
        left = working - sum(1 for name in used if name in in_place)
        lines.append(f'  used by the change {len(used)}, left {left} '
                     f'({100 * left / len(placed) if placed else 0.0:.2f}% of the placed cells)')

    # DISTANCE
    members = {}
    targets = {}
    for name, spare in spares.items():
        targets[spare['group']] = spare['target']
        cell = spare_cells.get(name)
        if cell and cell[0] in standard and cell[1] in ('PLACED', 'FIXED'):
            master, _, x, y, orient = cell
            members.setdefault(spare['group'], []).append(cell_centre(final, library, master, x, y, orient))
    centres = [(group, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for group, points in sorted(members.items())]
    shift = max((math.hypot(x - targets[group][0], y - targets[group][1]) for group, x, y in centres), default=0.0)
    lines.append('')
    lines.append('DISTANCE')
    if centres:
        worst = (0.0, '', None)
        far = []
        for name, (x, y) in placed.items():
            distance, group = min((math.hypot(x - centre_x, y - centre_y), group)
                                  for group, centre_x, centre_y in centres)
            if distance > worst[0]:
                worst = (distance, name, group)
            if distance > args.radius + 1e-9:
                far.append((distance, name))
        fail([f'distance: {name} is {distance:.3f} um from the nearest group centre, over {args.radius:g} um'
              for distance, name in sorted(far, reverse=True)])
        lines.append(f'  groups {len(centres)}, each centred on the mean of its cells\' centres in the final DEF')
        lines.append(f'  largest distance {worst[0]:.3f} um (at most {args.radius:g}), '
                     f'cell {worst[1]}, group {worst[2]}')
        lines.append(f'  cells over the radius {len(far)}')
        lines.append(f'  largest shift of a group centre from the stage\'s target {shift:.3f} um')
    else:
        failures.append('distance: no group has a placed cell')
        lines.append('  no group has a placed cell')

    # TIES
    tie_failures, tie_nets, inputs = check_ties(final.nets, spares, library, 'ties')
    fail(tie_failures)
    lines.append('')
    lines.append('TIES')
    lines.append(f'  tie nets {tie_nets}, spare inputs {inputs}, faults {len(tie_failures)}')

    # USED
    # Each used spare must reach a cell outside its group, and the distance to
    # the farthest one is reported.
    if used:
        lines.append('')
        lines.append('USED')
        lines.append(f'  {"spare":<24} {"master":<24} {"group":>5} {"cells":>5} {"farthest, um":>13}')
        used_failures = []
        tie_net_names = {net for net, connections in final.nets.items()
                         if any(item in spares and TIE.match(spares[item]['master']) for item, _ in connections)}
        for name in used:
            cell = spare_cells.get(name)
            if cell is None or cell[0] not in standard:
                continue
            master, _, x, y, orient = cell
            spare_x, spare_y = cell_centre(final, library, master, x, y, orient)
            reached = set()
            for net, connections in final.nets.items():
                if net in tie_net_names or name not in {item for item, _ in connections}:
                    continue
                reached |= {item if item != 'PIN' else f'PIN {pin}' for item, pin in connections if item != name}
            distances = []
            for other in sorted(reached):
                other_cell = final.cells.get(other)
                if other_cell and other_cell[0] in library and other_cell[1] in ('PLACED', 'FIXED'):
                    other_x, other_y = cell_centre(final, library, other_cell[0], *other_cell[2:])
                    distances.append(math.hypot(other_x - spare_x, other_y - spare_y))
            if not reached:
                used_failures.append(f'used: {name} is marked used but is on no net outside its tie net')
            farthest = f'{max(distances):.3f}' if distances else '-'
            lines.append(f'  {name:<24} {master:<24} {spares[name]["group"]:>5} {len(reached):>5} {farthest:>13}')
        fail(used_failures)

    # PLACE
    kept = 0
    place_failures = []
    for name in sorted(set(spares) & set(spare_cells)):
        spare = spares[name]
        if spare['used']:
            continue
        master, status, x, y, orient = spare_cells[name]
        wanted = ORIENTS.get(spare['orient'])
        faults = []
        if master != spare['master']:
            faults.append(f'is {master}, not {spare["master"]}')
        if status not in ('PLACED', 'FIXED'):
            faults.append(f'is {status}')
        if any(abs(final.microns(value) - listed_value) > TOLERANCE + 1e-9
               for value, listed_value in zip((x, y), spare['place'])):
            faults.append(f'stands at ({final.microns(x):.3f}, {final.microns(y):.3f}), '
                          f'not at ({spare["place"][0]:.3f}, {spare["place"][1]:.3f})')
        if wanted is None:
            faults.append(f'has the orientation {spare["orient"]} in the list, which is no database name')
        elif orient != wanted:
            faults.append(f'is {orient}, not {wanted} ({spare["orient"]})')
        if faults:
            place_failures.append(f'place: {name} ' + ', '.join(faults))
        else:
            kept += 1
    fail(place_failures)
    lines.append('')
    lines.append('PLACE')
    lines.append(f'  spare and tie cells at their place, orientation and master {kept} of {len(spares) - len(used)}'
                 + (f', {len(used)} used spares not checked' if used else ''))

    # NETLIST
    lines.append('')
    lines.append('NETLIST')
    try:
        instances, netlist_nets = read_netlist(os.path.join(args.dir, 'final.v'))
        netlist_spares = {name: master for name, master in instances.items() if name.startswith('spare_')}
        netlist_failures = [f'netlist: {name} of the list is not in the netlist'
                            for name in sorted(set(spares) - set(netlist_spares))]
        netlist_failures += [f'netlist: {name} is in the netlist but not in the list'
                             for name in sorted(set(netlist_spares) - set(spares))]
        netlist_failures += [f'netlist: {name} is {netlist_spares[name]}, not {spares[name]["master"]}'
                             for name in sorted(set(spares) & set(netlist_spares))
                             if netlist_spares[name] != spares[name]['master']]
        tie_failures, tie_nets, inputs = check_ties(netlist_nets, spares, library, 'netlist')
        netlist_failures += tie_failures
        fail(netlist_failures)
        lines.append(f'  spare instances {len(netlist_spares)}, tie nets {tie_nets}, spare inputs {inputs}, '
                     f'faults {len(netlist_failures)}')
    except InputError as error:
        failures.append(str(error))
        lines.append('  not read')

    # FROZEN
    lines.append('')
    lines.append('FROZEN')
    try:
        frozen = Layout(args.frozen, False)
    except InputError as error:
        failures.append(str(error))
        lines.append('  not read')
        return finish()
    if frozen.units != final.units:
        failures.append(f'frozen: {final.units} DEF units per um, {frozen.units} in the frozen DEF')
    if frozen.die != final.die:
        failures.append(f'frozen: die area {outline(final)}, {outline(frozen)} in the frozen DEF')

    pin_failures = []
    for name in sorted(frozen.pins):
        before, after = frozen.pins[name], final.pins.get(name)
        if after is None:
            pin_failures.append(f'frozen: pin {name} is gone')
            continue
        for key in ('DIRECTION', 'USE'):
            if before.get(key) != after.get(key):
                pin_failures.append(f'frozen: pin {name} {key} {after.get(key)}, {before.get(key)} before')
        if [port['shapes'] for port in before['ports']] != [port['shapes'] for port in after['ports']]:
            pin_failures.append(f'frozen: pin {name} has other shapes')
        if [port['place'] for port in before['ports']] != [port['place'] for port in after['ports']]:
            pin_failures.append(f'frozen: pin {name} moved from {places(frozen, before)} to {places(final, after)}')
    pin_failures += [f'frozen: pin {name} is new' for name in sorted(set(final.pins) - set(frozen.pins))]
    fail(pin_failures)

    def block_cells(layout):
        return {name: cell for name, cell in layout.cells.items()
                if cell[0] not in standard and not name.startswith('spare_')}

    frozen_blocks = block_cells(frozen)
    final_blocks = block_cells(final)
    block_failures = []
    for name, cell in sorted(frozen_blocks.items()):
        now = final_blocks.get(name)
        if now is None:
            block_failures.append(f'frozen: block {name} ({cell[0]}) is gone')
        elif now[0] != cell[0] or now[2:5] != cell[2:5]:
            block_failures.append(f'frozen: block {name} is {now[0]} at {where(final, now[1:])}, '
                                  f'was {cell[0]} at {where(frozen, cell[1:])}')
    block_failures += [f'frozen: block {name} ({final_blocks[name][0]}) is new'
                       for name in sorted(set(final_blocks) - set(frozen_blocks))]
    fail(block_failures)
    masters = Counter(cell[0] for cell in frozen_blocks.values())
    kinds = ', '.join(f'{count} {master}' for master, count in sorted(masters.items()))
    lines.append(f'  die area {outline(final)} {"as frozen" if frozen.die == final.die else "CHANGED"}')
    lines.append(f'  pins {len(frozen.pins)} frozen, {len(final.pins)} final, faults {len(pin_failures)}')
    lines.append(f'  blocks {len(frozen_blocks)} frozen ({kinds}), {len(final_blocks)} final, '
                 f'faults {len(block_failures)}')
    return finish()


if __name__ == '__main__':
    sys.exit(main())
