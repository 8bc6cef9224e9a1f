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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="zfp_top")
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
