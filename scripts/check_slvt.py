#!/usr/bin/env python3
"""Share of SLVT standard cells in each level's final netlist and across the assembled design."""
import argparse
import os
import re
import sys

LIMIT = 32.0
LEVELS = ("zfp_lane", "zfp_coord", "zfp_top")
COPIES = {"zfp_lane": 4, "zfp_coord": 1, "zfp_top": 1}
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
# Fill, taps and decap carry no logic and are not counted.
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "module", "endmodule"}
PARTITIONS = {"zfp_lane", "zfp_coord"}
MACROS = re.compile(r"^fake")


def count_cells(path):
    """{'R': n, 'L': n, 'SL': n} of the standard cells; anything unknown is an error."""
    if not os.path.isfile(path):
        raise ValueError(f"no netlist {path}")
    counts = {"R": 0, "L": 0, "SL": 0}
    modules = 0
    for number, line in enumerate(open(path), 1):
        if line.startswith("module "):
            modules += 1
            continue
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        if PHYSICAL_ONLY.match(master) or MACROS.match(master) or master in PARTITIONS:
            continue
        flavour = CELL.match(master)
        if not flavour:
            raise ValueError(f"{path}:{number}: unknown master {master}")
        counts[flavour.group(1)] += 1
    if modules != 1 or sum(counts.values()) == 0:
        raise ValueError(f"{path}: expected one module with standard cells, found {modules} modules "
                         f"and {sum(counts.values())} cells")
    return counts


def line(label, counts):
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total
    ok = share <= LIMIT
    print(f"{label}: SLVT {counts['SL']} of {total} cells (RVT {counts['R']}, LVT {counts['L']}) "
          f"{share:.1f}% limit {LIMIT:.0f}% {'PASS' if ok else 'FAIL'}")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default="build", help="folder with one folder a level")
    args = parser.parse_args()

    ok = True
    assembled = {"R": 0, "L": 0, "SL": 0}
    try:
        for level in LEVELS:
            counts = count_cells(os.path.join(args.build, level, "final.v"))
            ok &= line(level, counts)
            for flavour, count in counts.items():
                assembled[flavour] += COPIES[level] * count
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1
    ok &= line("assembled (4 lanes, coordinator, top)", assembled)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
