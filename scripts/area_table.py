#!/usr/bin/env python3
"""Die, partition row, channels, edges, spine and the top's own cells of a top's DEF."""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef_sizes  # noqa: E402

ORDER = ["u_lane0", "u_lane1", "u_coord", "u_lane2", "u_lane3"]
NOT_LOGIC = ("FILLER", "TAPCELL", "DECAP")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    if not section:
        raise SystemExit(f"area_table: {path} has no components")
    comps = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", rest)
        comps[name.replace("\\", "")] = (master, float(place.group(1)) / units if place else None,
                                         float(place.group(2)) / units if place else None)
    return die, comps


# The spine is the core below the partitions' south edges. The top's cells
# count without fill, taps and decaps, with and without the spares.
def table(def_file, lefs, core_margin):
    die, comps = read_def(def_file)
    sizes, _ = read_lef_sizes(lefs)
    missing = [name for name in ORDER if name not in comps]
    if missing:
        raise SystemExit(f"area_table: {def_file} lacks the partitions {missing}")
    row = sorted((comps[name][1], name) for name in ORDER)
    if [name for _, name in row] != ORDER:
        raise SystemExit(f"area_table: partitions west to east are {[n for _, n in row]}")
    width, height = die[2] - die[0], die[3] - die[1]
    extents = []
    for x, name in row:
        master = comps[name][0]
        if master not in sizes:
            raise SystemExit(f"area_table: no LEF gives the size of {master}")
        extents.append((x, x + sizes[master][0], comps[name][2], sizes[master][1]))
    channels = [right[0] - left[1] for left, right in zip(extents, extents[1:])]
    south = min(e[2] for e in extents)
    spine = south - die[1] - core_margin
    spine_area = (width - 2 * core_margin) * spine
    cells = spares = 0.0
    for name, (master, _, _) in comps.items():
        if name in ORDER or master.startswith(NOT_LOGIC):
            continue
        if master not in sizes:
            raise SystemExit(f"area_table: no LEF gives the size of {master}")
        area = sizes[master][0] * sizes[master][1]
        cells += area
        if name.startswith("spare_"):
            spares += area
    partitions = sum(sizes[comps[name][0]][0] * sizes[comps[name][0]][1] for name in ORDER)
    return {
        "die_width_um": width, "die_height_um": height, "die_area_um2": width * height,
        "aspect": width / height,
        "row_width_um": extents[-1][1] - extents[0][0], "row_height_um": max(e[3] for e in extents),
        "partition_area_um2": partitions,
        "channels_um": channels, "west_edge_um": extents[0][0] - die[0], "east_edge_um": die[2] - extents[-1][1],
        "spine_height_um": spine, "spine_area_um2": spine_area,
        "top_cell_area_um2": cells, "top_cell_area_without_spares_um2": cells - spares,
        "spine_density_pct": 100.0 * cells / spine_area,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--core-margin", type=float, default=1.08)
    parser.add_argument("--json", help="also write the figures here")
    args = parser.parse_args()
    figures = table(args.def_file, args.lef, args.core_margin)
    print(f"AREA of {args.def_file}")
    print(f"  die               {figures['die_width_um']:.3f} x {figures['die_height_um']:.3f} um = "
          f"{figures['die_area_um2']:,.0f} um2, {figures['aspect']:.2f}:1")
    print(f"  partition row     {figures['row_width_um']:.3f} x {figures['row_height_um']:.3f} um, "
          f"partitions {figures['partition_area_um2']:,.0f} um2")
    print(f"  channels          {', '.join(f'{c:.3f}' for c in figures['channels_um'])} um")
    print(f"  edges             west {figures['west_edge_um']:.3f} um, east {figures['east_edge_um']:.3f} um")
    print(f"  spine             {figures['spine_height_um']:.3f} um high, {figures['spine_area_um2']:,.0f} um2")
    print(f"  top's cells       {figures['top_cell_area_um2']:,.1f} um2 "
          f"({figures['top_cell_area_without_spares_um2']:,.1f} um2 without spares), "
          f"{figures['spine_density_pct']:.1f}% of the spine")
    if args.json:
        with open(args.json, "w") as out:
            json.dump(figures, out, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
