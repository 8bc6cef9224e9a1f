#!/usr/bin/env python3
# Bumps on a 50 um grid for each rail, VDD and VSS half a pitch apart in both
# directions, each centred on a strap of its rail and modelled as feed points
# along the rail's M9 straps under its 16 um pad.
import argparse
import re
import sys

PITCH = 50.0
PAD = 16.0
STEP = 2.0
LAYER = "M9"


def read_straps(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"{path}: no units, die area or special nets")
    scale = float(units.group(1))
    die = [int(v) / scale for v in die.groups()]
    straps = {}
    net = None
    for line in section.group(0).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        wire = re.search(rf"\b{LAYER} (\d+) .*?\( (-?\d+) (-?\d+) \) \( (-?\S+) (-?\S+) \)", line)
        if net and wire:
            x0, y0 = int(wire.group(2)), int(wire.group(3))
            x1 = x0 if wire.group(4) == "*" else int(wire.group(4))
            y1 = y0 if wire.group(5) == "*" else int(wire.group(5))
            if x0 != x1:
                sys.exit(f"{path}: {LAYER} strap of {net} is not vertical")
            straps.setdefault(net, []).append((x0 / scale, min(y0, y1) / scale, max(y0, y1) / scale))
    return die, straps


def bump_points(die, straps, first_x, first_y):
    points = []
    bumps = 0
    x = first_x
    while x + PAD / 2 <= die[2]:
        y = first_y
        while y + PAD / 2 <= die[3]:
            under = [s for s in straps if abs(s[0] - x) <= PAD / 2]
            if under:
                bumps += 1
            for strap_x, low, high in under:
                step = 0
                while step * STEP <= PAD:
                    point_y = y - PAD / 2 + step * STEP
                    if low <= point_y <= high:
                        points.append((strap_x, point_y))
                    step += 1
            y += PITCH
        x += PITCH
    return bumps, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, straps = read_straps(args.def_file)
    for net in ("VDD", "VSS"):
        if net not in straps:
            sys.exit(f"{args.def_file}: no {LAYER} straps on {net}")

    # VDD's grid starts on its first strap a quarter pitch in, VSS's half a pitch later
    vdd_x = min(x for x, _, _ in straps["VDD"] if x >= PITCH / 2 - PAD / 2)
    vss_x = min(x for x, _, _ in straps["VSS"] if x >= vdd_x + PITCH / 2 - PAD / 2)
    grids = {"VDD": (vdd_x, PITCH / 2), "VSS": (vss_x, PITCH)}

    lines = ["[power.sources]"]
    for net, (first_x, first_y) in grids.items():
        bumps, points = bump_points(die, straps[net], first_x, first_y)
        if not points:
            sys.exit(f"no feed point on {net}")
        print(f"{net}: {bumps} bumps, {len(points)} feed points on {LAYER}")
        body = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"{net} = [{body}]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
