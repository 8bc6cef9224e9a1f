#!/usr/bin/env python3
"""Add the routing layers and vias of a metal-only change's rewired nets to its report."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="reports/metal_eco.rpt of the stage")
    parser.add_argument("def_file", help="final DEF of the stage")
    args = parser.parse_args()

    text = open(args.report).read()
    found = re.search(r"^nets rewired \((\d+)\): (.*)$", text, re.M)
    if not found:
        sys.exit(f"metal_layers: {args.report} has no line of rewired nets")
    nets = set(found.group(2).split())
    if len(nets) != int(found.group(1)):
        sys.exit(f"metal_layers: {args.report} counts {found.group(1)} rewired nets and names {len(nets)}")

    design = open(args.def_file).read()
    start, end = design.find("\nNETS "), design.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"metal_layers: {args.def_file} has no NETS section")
    layers, vias, seen = set(), set(), set()
    for entry in re.finditer(r"\n\s*-\s+(\S+)(.*?);", design[start:end], re.S):
        name = entry.group(1).replace("\\", "")
        if name not in nets:
            continue
        seen.add(name)
        layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry.group(2)))
        vias.update(re.findall(r"\)\s+(VIA\w+)", entry.group(2)))
    missing = nets - seen
    if missing:
        sys.exit(f"metal_layers: {len(missing)} rewired nets are not in {args.def_file}: {' '.join(sorted(missing)[:5])}")

    order = lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]
    line = (f"layers routed by the rewired nets: {' '.join(sorted(layers, key=order))}; "
            f"vias: {' '.join(sorted(vias, key=order))}\n")
    text = re.sub(r"^layers routed by the rewired nets: .*\n", "", text, flags=re.M)
    open(args.report, "w").write(text + line)
    sys.stdout.write(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
