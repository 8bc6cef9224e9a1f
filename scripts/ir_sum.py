#!/usr/bin/env python3
"""Static IR drop summed over the levels, for each rail, from the sign-off reports."""
import argparse
import json
import os
import re
import sys

RAILS = ("VDD", "VSS")
SHARES = {"zfp_lane": 0.5, "zfp_coord": 0.5, "zfp_top": 2.5}
TOTAL = 3.0


def read_drops(path):
    """{rail: percent} from the items drop/RAIL of the ir check, held against the figure ir_drop_pct."""
    if not os.path.isfile(path):
        raise ValueError(f"no sign-off report {path}")
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        raise ValueError(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path}: the run has no ir check")
    figure = check.get("figures", {}).get("ir_drop_pct") or report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise ValueError(f"{path}: no figure ir_drop_pct")
    figure = figure["value"] if isinstance(figure, dict) else figure
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*(-?[0-9.]+(?:e-?\d+)?) %", item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: unparsed item {item.get('name')}: {item.get('text')!r}")
        drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{path}: no drop for {', '.join(missing)}")
    if abs(max(drops[rail] for rail in RAILS) - float(figure)) > 1e-3 * max(1.0, float(figure)):
        raise ValueError(f"{path}: ir_drop_pct {figure} is not the worst rail {drops}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", nargs="?", default="build/signoff", help="folder with each level's sign-off run")
    args = parser.parse_args()

    ok = True
    drops = {}
    for level in SHARES:
        path = os.path.join(args.signoff, level, "report.json")
        try:
            drops[level] = read_drops(path)
        except ValueError as error:
            print(f"{level}: FAIL: {error}")
            ok = False
    if not ok:
        return 1

    for rail in RAILS:
        for level, share in SHARES.items():
            good = drops[level][rail] <= share
            print(f"{rail} {level} {drops[level][rail]:.3f}% limit {share}% {'PASS' if good else 'FAIL'}")
            ok &= good
        total = sum(drops[level][rail] for level in SHARES)
        good = total <= TOTAL
        print(f"{rail} sum of levels {total:.3f}% limit {TOTAL}% {'PASS' if good else 'FAIL'}")
        ok &= good
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
