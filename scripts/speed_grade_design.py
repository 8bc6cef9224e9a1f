#!/usr/bin/env python3
"""Write a speed grade's design description: a level's description with a
clock's period and target in ns from a period in ps, and the level's own
constraints. The clock and the constraints must already be in it."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the level's design description")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=PS", help="a clock's new period in ps")
    parser.add_argument("--sdc", required=True, help="the speed grade's constraints, relative to the project")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = json.load(open(args.design))
    except (OSError, ValueError) as error:
        print(f"speed_grade_design: {error}")
        return 1
    if not os.path.isfile(args.sdc):
        print(f"speed_grade_design: no constraints {args.sdc}")
        return 1
    clocks = {clock.get("port"): clock for clock in design.get("clocks") or []}
    for item in args.period:
        port, _, value = item.partition("=")
        if port not in clocks:
            print(f"speed_grade_design: {args.design} has no clock {port}")
            return 1
        try:
            period_ns = round(float(value) / 1000.0, 5)
        except ValueError:
            print(f"speed_grade_design: --period wants PORT=PS, not '{item}'")
            return 1
        clocks[port]["period_ns"] = period_ns
        clocks[port]["target_ns"] = period_ns
    flow = design.get("flow")
    if not isinstance(flow, dict) or "sdc" not in flow:
        print(f"speed_grade_design: {args.design} names no constraints")
        return 1
    flow["sdc"] = [args.sdc]
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
