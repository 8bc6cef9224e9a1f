#!/usr/bin/env python3
"""Hold a rebuilt partition's clock tree to the mean flop arrival of the level it replaces.

Tree reports give the mean over every flop. Sign-off reports give the mean
over the port registers (clock_arrival_<clock>_func_<corner>_ns).
"""
import argparse
import json
import re
import sys

LINE = re.compile(r"^TREE\s+(\S+)\s+(\S+)\s+(flops|macros)\s+(\d+) pins\s+mean\s+(-?[\d.]+)\s+min\s+(-?[\d.]+)"
                  r"\s+max\s+(-?[\d.]+)\s+skew\s+(-?[\d.]+) ps\s*$")


def read_tree(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    for line in lines:
        if not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f"FAIL: {path}: unparsed line: {line}")
        clock, corner, kind, pins, mean, low, high, skew = match.groups()
        figures[(clock, corner, kind)] = {"pins": int(pins), "mean": float(mean), "skew": float(skew)}
    if not figures:
        sys.exit(f"FAIL: {path} holds no tree figures")
    return figures


def read_figures(path, clock):
    try:
        figures = json.load(open(path)).get("figures", {})
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    found = {}
    for corner in ("SS", "TT", "FF"):
        name = f"clock_arrival_{clock}_func_{corner}_ns"
        if name in figures:
            found[(clock, corner, "port registers")] = {"mean": 1000.0 * figures[name], "skew": 0.0}
    if not found:
        sys.exit(f"FAIL: {path} holds no clock_arrival_{clock}_func figure")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", action="append", default=[], help="tree report of the new partition")
    parser.add_argument("--reference", action="append", default=[], help="tree report of the level it replaces")
    parser.add_argument("--report", help="sign-off report of the new partition")
    parser.add_argument("--reference-report", help="sign-off report of the level it replaces")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest change of the flops' mean, ps")
    parser.add_argument("--skew", type=float, default=35.0, help="largest skew among the flops, ps")
    args = parser.parse_args()

    # --tree alone judges the skew only, for a tree whose mean is free
    if (args.reference and not args.tree) or bool(args.report) != bool(args.reference_report):
        sys.exit("FAIL: give --reference with --tree, and --report with --reference-report")
    if not args.tree and not args.report:
        sys.exit("FAIL: nothing to compare")
    new, old = {}, {}
    for path in args.tree:
        new.update(read_tree(path))
    for path in args.reference:
        old.update(read_tree(path))
    skew_only = bool(args.tree) and not args.reference
    kinds = ["flops"] if args.tree else []
    if args.report:
        new.update(read_figures(args.report, args.clock))
        old.update(read_figures(args.reference_report, args.clock))
        kinds.append("port registers")
    misses = []
    for kind in kinds:
        for corner in args.corners.split(","):
            key = (args.clock, corner, kind)
            if skew_only and kind == "flops":
                if key not in new:
                    misses.append(f"{args.clock} at {corner}: no {kind} figures in the tree reports")
                    continue
                good = new[key]["skew"] <= args.skew
                print(f"{args.clock} {corner} {kind}: mean {new[key]['mean']:.1f} ps, skew {new[key]['skew']:.1f} ps "
                      f"within {args.skew:g} {'ok' if good else 'FAIL'}")
                if not good:
                    misses.append(f"{args.clock} at {corner}: skew {new[key]['skew']:.1f} ps over {args.skew:g}")
                continue
            if key not in new or key not in old:
                misses.append(f"{args.clock} at {corner}: no {kind} figures in the {'new' if key not in new else 'reference'} reports")
                continue
            shift = new[key]["mean"] - old[key]["mean"]
            status = "ok" if abs(shift) <= args.tolerance else "FAIL"
            print(f"{args.clock} {corner} {kind}: mean {new[key]['mean']:.1f} ps against {old[key]['mean']:.1f} "
                  f"({shift:+.1f}, within {args.tolerance:g}), skew {new[key]['skew']:.1f} ps {status}")
            if status != "ok":
                misses.append(f"{args.clock} at {corner}: {kind} mean moved {shift:+.1f} ps")
            if new[key]["skew"] > args.skew:
                misses.append(f"{args.clock} at {corner}: skew {new[key]['skew']:.1f} ps over {args.skew:g}")
    for miss in misses:
        print(f"FAIL: {miss}")
    print("tree means: " + ("FAIL" if misses else "pass"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
