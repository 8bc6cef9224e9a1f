#!/usr/bin/env python3
import argparse
import math
import os
import struct
import sys
import zlib

from spare_report import (BLOCK_LEFS, LEF_DIR, STANDARD_LEFS, TIE, TURNED, InputError, Layout, read_lef,
                          read_spares)

LONGER_SIDE = 500
MARGIN = 4
BACKGROUND = (0, 0, 0)
DIE = (255, 255, 255)
CELL = (150, 150, 150)
BLOCK = (60, 60, 60)
BLOCK_EDGE = (210, 210, 210)
SPARE = (255, 40, 40)
SPARE_TIE = (255, 220, 0)
SPARE_USED = (40, 220, 40)
CENTRE = (0, 230, 255)
CROSS_ARM = 5


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def fill(self, left, top, right, bottom, colour):
        left, right = max(left, 0), min(right, self.width)
        top, bottom = max(top, 0), min(bottom, self.height)
        if left >= right:
            return
        run = bytes(colour) * (right - left)
        for row in range(top, bottom):
            start = 3 * (row * self.width + left)
            self.pixels[start:start + len(run)] = run

    def frame(self, left, top, right, bottom, colour):
        self.fill(left, top, right, top + 1, colour)
        self.fill(left, bottom - 1, right, bottom, colour)
        self.fill(left, top, left + 1, bottom, colour)
        self.fill(right - 1, top, right, bottom, colour)

    def png(self, path):
        stride = 3 * self.width
        raw = b''.join(b'\x00' + self.pixels[row * stride:(row + 1) * stride] for row in range(self.height))

        def chunk(kind, data):
            return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data))

        header = struct.pack('>IIBBBBB', self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, 'wb') as out:
            out.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', zlib.compress(raw, 6))
                      + chunk(b'IEND', b''))


# DEF y grows upward and PNG rows grow downward, so rows count down from the die's top edge.
class Scale:
    def __init__(self, die, width):
        self.left, self.bottom, right, self.top = die
        span = max(right - self.left, self.top - self.bottom)
        if width:
            self.factor = (width - 2 * MARGIN) / (right - self.left)
        else:
            self.factor = (LONGER_SIDE - 2 * MARGIN) / span
        self.width = round((right - self.left) * self.factor) + 2 * MARGIN
        self.height = round((self.top - self.bottom) * self.factor) + 2 * MARGIN

    def column(self, x):
        return MARGIN + (x - self.left) * self.factor

    def row(self, y):
        return MARGIN + (self.top - y) * self.factor

    def box(self, left, bottom, right, top, least=1):
        boxed = []
        for low, high in ((self.column(left), self.column(right)), (self.row(top), self.row(bottom))):
            first, last = math.floor(low), math.ceil(high)
            if last - first < least:
                first = round((low + high) / 2) - least // 2
                last = first + least
            boxed += [first, last]
        return boxed[0], boxed[2], boxed[1], boxed[3]


def outline(macro, units, x, y, orient):
    width, height = round(macro.width * units), round(macro.height * units)
    if orient in TURNED:
        width, height = height, width
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser(description='Draws the spare cells of one level over its final placement.')
    parser.add_argument('--dir', required=True, help='build folder of the level')
    parser.add_argument('-o', '--out', required=True, help='PNG to write')
    parser.add_argument('--width', type=int, help=f'image width in pixels (default: {LONGER_SIDE} on the longer side)')
    args = parser.parse_args()
    if args.width is not None and args.width <= 2 * MARGIN + 10:
        parser.error(f'--width {args.width} is too small')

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
        layout = Layout(os.path.join(args.dir, 'final.def'), False)
        if len(layout.die) != 4:
            raise InputError(f'{args.dir}/final.def: the die area is no rectangle')

        # Partition views stand beside the level in the build folder.
        build = os.path.dirname(os.path.abspath(args.dir))
        standard = {name for name, macro in library.items() if macro.kind == 'CORE'}
        for master in sorted({cell[0] for cell in layout.cells.values()} - standard - set(blocks)):
            view = os.path.join(build, master, 'views', f'{master}.lef')
            if os.path.isfile(view):
                read_lef(view, blocks)
            if master not in blocks:
                raise InputError(f'master {master} of {args.dir}/final.def is in no LEF')
    except (InputError, ValueError, IndexError) as error:
        sys.exit(f'spare_picture: {error}')

    missing = [name for name in sorted(spares)
               if layout.cells.get(name, ('', 'UNPLACED'))[1] not in ('PLACED', 'FIXED')]
    if missing:
        sys.exit(f'spare_picture: {len(missing)} spares of the list are not placed in the final DEF, '
                 f'{missing[0]} first')
    unknown = sorted({spare['master'] for spare in spares.values()} - standard)
    if unknown:
        sys.exit(f'spare_picture: spare master {unknown[0]} is no standard cell of the LEFs')

    scale = Scale(layout.die, args.width)
    canvas = Canvas(scale.width, scale.height)
    units = layout.units

    # CELLS AND BLOCKS
    for master, status, x, y, orient in layout.cells.values():
        if master in standard and status in ('PLACED', 'FIXED'):
            canvas.fill(*scale.box(*outline(library[master], units, x, y, orient)), CELL)
    for master, status, x, y, orient in layout.cells.values():
        if master in blocks:
            box = scale.box(*outline(blocks[master], units, x, y, orient))
            canvas.fill(*box, BLOCK)
            canvas.frame(*box, BLOCK_EDGE)
    canvas.frame(*scale.box(*layout.die), DIE)

    # GROUP CENTRES
    centres = {spare['group']: spare['target'] for spare in spares.values()}
    for centre_x, centre_y in centres.values():
        column = round(scale.column(centre_x * units))
        row = round(scale.row(centre_y * units))
        canvas.fill(column - CROSS_ARM, row, column + CROSS_ARM + 1, row + 1, CENTRE)
        canvas.fill(column, row - CROSS_ARM, column + 1, row + CROSS_ARM + 1, CENTRE)

    # SPARES
    ties = sorted(name for name, spare in spares.items() if TIE.match(spare['master']))
    for name in sorted(set(spares) - set(ties)) + ties:
        master, _, x, y, orient = layout.cells[name]
        colour = SPARE_TIE if name in ties else SPARE_USED if spares[name]['used'] else SPARE
        canvas.fill(*scale.box(*outline(library[master], units, x, y, orient), least=2), colour)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    canvas.png(args.out)
    used = sum(1 for spare in spares.values() if spare['used'])
    print(f'{args.out}: {canvas.width} x {canvas.height} px, {len(spares) - len(ties)} spares ({used} used), '
          f'{len(ties)} tie cells, {len(centres)} groups')
    return 0


if __name__ == '__main__':
    sys.exit(main())
