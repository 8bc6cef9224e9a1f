#!/usr/bin/env python3
"""Count the wires that cross each cut of the top's partition row, from its netlist."""
import argparse
import re
import sys

ORDER = ["u_lane0", "u_lane1", "u_coord", "u_lane2", "u_lane3"]
SOUTH_PORTS = ("ch_", "wt_", "clk")
PARTITION_MASTERS = ("zfp_lane", "zfp_coord")


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def split_bits(expression):
    """The nets of one connection: a name, a bit, or a {concatenation}."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [bit for part in inner.split(",") for bit in split_bits(part)]
    if re.fullmatch(r"\d+'[bhd][0-9a-fA-FxzXZ_]+", expression):
        return []
    return [expression]


def read_top(path, top):
    text = strip_comments(open(path).read())
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not match:
        raise SystemExit(f"cut_wires: no module {top} in {path}")
    body = match.group(2)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = name
            else:
                ports[name] = name
    if not ports:
        raise SystemExit(f"cut_wires: module {top} in {path} declares no ports")
    instances = []
    for master, name, connections in re.findall(
            r"^\s*(\\?\S+)\s+(\\?\S+)\s*\((.*?)\)\s*;", body, re.S | re.M):
        if master in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = split_bits(expression)
        instances.append((master, name.lstrip("\\"), pins))
    return ports, instances


def port_side(port_bit):
    return "south" if port_bit.startswith(SOUTH_PORTS) else "west"


# A net crosses a cut when it joins a partition pin on one side to anything on
# the other. The top's own cells have no place in a netlist, so each side's
# count takes them on the far side, and tie nets are left out, since a tie
# cell sits beside its load. The smaller of the two counts is the bound.
def count_cuts(ports, instances):
    partitions = {name: (master, pins) for master, name, pins in instances
                  if master in PARTITION_MASTERS}
    missing = [name for name in ORDER if name not in partitions]
    if missing:
        raise SystemExit(f"cut_wires: partitions {missing} are not in the netlist")
    ties = set()
    # endpoints of each net: ('part', index), ('cell', name), ('port', side)
    endpoints = {}
    for master, name, pins in instances:
        if master.startswith(("TIELO", "TIEHI")):
            for bits in pins.values():
                ties.update(bits)
        if name in partitions:
            where = ("part", ORDER.index(name))
        else:
            where = ("cell", name)
        for bits in pins.values():
            for bit in bits:
                endpoints.setdefault(bit, set()).add(where)
    # The stream ports and clk lie on the south edge beside the coordinator
    for bit in ports:
        if port_side(bit) == "south":
            endpoints.setdefault(bit, set()).add(("part", ORDER.index("u_coord")))
        else:
            endpoints.setdefault(bit, set()).add(("port", "west"))
    cuts = []
    for cut in range(len(ORDER) - 1):
        # West count: top cells and south ports taken as east of the cut;
        # east count: top cells and west ports taken as west of it.
        west_count, east_count = {}, {}
        for net, where in endpoints.items():
            if net in ties:
                continue
            parts = [index for kind, index in where if kind == "part"]
            if not parts:
                continue
            west_parts = [index for index in parts if index <= cut]
            east_parts = [index for index in parts if index > cut]
            cells = any(kind == "cell" for kind, _ in where)
            west_port = ("port", "west") in where
            if west_parts and (east_parts or cells):
                west_count[net] = west_parts
            if east_parts and (west_parts or cells or west_port):
                east_count[net] = east_parts
        cuts.append((ORDER[cut], ORDER[cut + 1], len(west_count), len(east_count)))
    return cuts


# A routed net crosses a cut where one of its horizontal wires spans the
# middle of the channel below the partitions' south edge.
def routed_crossings(def_file):
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    nets = re.search(r"\nNETS \d+ ;(.*?)END NETS", text, re.S)
    if not section or not nets:
        raise SystemExit(f"cut_wires: {def_file} has no components or no nets")
    boxes = {}
    for name, master, x, y in re.findall(r"-\s+(u_lane\d|u_coord)\s+(\S+)\s+\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)",
                                         section.group(1)):
        boxes[name] = (int(x), int(y), master)
    missing = [name for name in ORDER if name not in boxes]
    if missing:
        raise SystemExit(f"cut_wires: {def_file} lacks the partitions {missing}")
    return text, units, boxes, nets.group(1)


def count_routed(def_file, widths):
    text, units, boxes, nets = routed_crossings(def_file)
    south = min(y for _, y, _ in boxes.values())
    cuts = []
    for west, east in zip(ORDER, ORDER[1:]):
        west_edge = boxes[west][0] + widths[boxes[west][2]] * units
        cuts.append((west, east, (west_edge + boxes[east][0]) / 2))
    counts = [dict() for _ in cuts]
    for entry in nets.split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = None
        for line in entry.splitlines():
            wire = re.search(r"(?:ROUTED|NEW) (M\d)\s+(?:\d+\s+)?\( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)", line)
            if not wire:
                continue
            layer, x0, y0, x1, y1 = wire.groups()
            if x1 == "*" or y1 != "*":
                continue
            low, high = sorted((int(x0), int(x1)))
            if int(y0) >= south:
                continue
            for index, (_, _, x) in enumerate(cuts):
                if low < x < high:
                    counts[index].setdefault(name.group(1), set()).add(layer)
    return [(west, east, found) for (west, east, _), found in zip(cuts, counts)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="zfp_top")
    parser.add_argument("--def", dest="def_file", help="also count the routed wires across each cut of this DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files giving the partitions' widths")
    args = parser.parse_args()
    ports, instances = read_top(args.netlist, args.top)
    cuts = count_cuts(ports, instances)
    print(f"CUT WIRES of {args.top} in {args.netlist}")
    print(f"  {'cut':24s} {'top cells east':>15s} {'top cells west':>15s} {'bound':>6s}")
    worst = None
    for west, east, west_count, east_count in cuts:
        bound = min(west_count, east_count)
        print(f"  {west + ' | ' + east:24s} {west_count:15d} {east_count:15d} {bound:6d}")
        if worst is None or bound > worst[2]:
            worst = (west, east, bound)
    print(f"worst cut {worst[0]} | {worst[1]}: {worst[2]} wires")
    if args.def_file:
        widths = {}
        for path in args.lef:
            macro = None
            for line in open(path):
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    widths[macro] = float(words[1])
        missing = [master for master in PARTITION_MASTERS if master not in widths]
        if missing:
            raise SystemExit(f"cut_wires: no LEF gives the width of {missing}")
        print(f"ROUTED CROSSINGS in {args.def_file}")
        for west, east, found in count_routed(args.def_file, widths):
            layers = {}
            for used in found.values():
                for layer in used:
                    layers[layer] = layers.get(layer, 0) + 1
            text = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
            print(f"  {west + ' | ' + east:24s} {len(found):5d} nets ({text})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
