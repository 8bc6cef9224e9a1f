#!/usr/bin/env python3
"""Width of the channels between adjacent partitions in the top's final DEF."""
import argparse
import os
import re
import sys

LIMIT = 12.0
ORDER = ["u_lane0", "u_lane1", "u_coord", "u_lane2", "u_lane3"]
PARTITIONS = ("zfp_lane", "zfp_coord")
TURNED = {"E", "W", "FE", "FW"}


def read_lef_size(path, macro):
    if not os.path.isfile(path):
        raise ValueError(f"no LEF {path}")
    inside = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
            return float(words[1]), float(words[3].rstrip(";"))
        elif inside and words[:2] == ["END", macro]:
            break
    raise ValueError(f"{path}: no SIZE for {macro}")


def read_placements(path):
    if not os.path.isfile(path):
        raise ValueError(f"no DEF {path}")
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not section:
        raise ValueError(f"{path}: no units or no COMPONENTS section")
    scale = float(units.group(1))
    found = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match or match.group(1) not in ORDER:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            raise ValueError(f"{path}: {match.group(1)} is not placed")
        found[match.group(1)] = (match.group(2), float(place.group(1)) / scale, float(place.group(2)) / scale,
                                 place.group(3))
    missing = [name for name in ORDER if name not in found]
    if missing:
        raise ValueError(f"{path}: no partition instance {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default="build", help="folder with one folder a level")
    args = parser.parse_args()

    try:
        sizes = {name: read_lef_size(os.path.join(args.build, name, "views", f"{name}.lef"), name)
                 for name in PARTITIONS}
        placements = read_placements(os.path.join(args.build, "zfp_top", "final.def"))
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1

    boxes = {}
    for name, (master, x, y, orient) in placements.items():
        if master not in sizes:
            print(f"FAIL: {name} is a {master}, not a partition")
            return 1
        width, height = sizes[master]
        if orient in TURNED:
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)

    ok = True
    for left, right in zip(ORDER, ORDER[1:]):
        gap = boxes[right][0] - boxes[left][2]
        overlap_y = min(boxes[left][3], boxes[right][3]) - max(boxes[left][1], boxes[right][1])
        good = 0.0 <= gap <= LIMIT and overlap_y > 0
        print(f"channel {left} to {right}: {gap:.3f} um (x {boxes[left][2]:.3f} to {boxes[right][0]:.3f}, "
              f"facing {max(overlap_y, 0):.3f} um) limit 0 to {LIMIT:.0f} um {'PASS' if good else 'FAIL'}")
        ok &= good
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
