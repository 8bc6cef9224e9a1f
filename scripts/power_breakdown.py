#!/usr/bin/env python3
"""Power of each level by class, and each macro's clock-pin power and access share, from sign-off power runs."""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

CLASSES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
HEADINGS = ["Total", "Internal", "Switching", "Leakage", "Clock", "Sequential", "Combinational", "Macro"]

# Clock pins and the enables that read or write, for each macro
MACROS = {
    "fakeregfile_64x64": {"clocks": ["rclk", "wclk"], "read": "ren_in", "write": "wen_in"},
    "fakeram7_128x64": {"clocks": ["clk"], "read": None, "write": "we_in", "enable": "ce_in"},
}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class InputError(Exception):
    pass


def read_run(folder):
    report = folder / "report.json"
    instances = folder / "power" / "instances.tsv"
    activity = folder / "activity" / "activity.tcl"
    for path in (report, instances, activity):
        if not path.is_file():
            raise InputError(f"{folder}: no {path.relative_to(folder)}")
    figures = json.loads(report.read_text()).get("figures", {})
    missing = [name for name in CLASSES if name not in figures]
    if missing:
        raise InputError(f"{report}: no figure {', '.join(missing)}")
    with open(instances) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "internal_w" not in rows[0]:
        raise InputError(f"{instances}: no instance rows")
    rates = {}
    for number, line in enumerate(activity.read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise InputError(f"{activity}:{number}: unparsed line: {line[:80]}")
        name = match.group(1).replace("\\", "")
        rates[name] = (float(match.group(2)), float(match.group(3)))
    return figures, rows, rates


def macro_rows(level, rows, rates, frequency, energy_pj):
    result = []
    for row in rows:
        plan = MACROS.get(row["cell"])
        if plan is None:
            continue
        name = row["instance"]

        def rate(pin):
            key = f"{name}.{pin}"
            if key not in rates:
                raise InputError(f"{level}: no activity on {key}")
            return rates[key]

        clock_rates = [rate(pin)[0] for pin in plan["clocks"]]
        edges = clock_rates[0] / 2.0 / frequency
        clock_mw = sum(clock_rates) * energy_pj * 1e-12 * 1e3
        write = rate(plan["write"])[1]
        if plan["read"]:
            read = rate(plan["read"])[1]
        else:
            read = rate(plan["enable"])[1] - write
        result.append({"level": level, "instance": name, "cell": row["cell"], "edges": edges, "read": read,
                       "write": write, "clock_mw": clock_mw, "internal_mw": float(row["internal_w"]) * 1e3})
    return result


def table(title, headings, lines):
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for line in [headings] + lines:
        out.append(f"   * - {line[0]}")
        out += [f"     - {cell}" for cell in line[1:]]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER",
                        help="a level and its sign-off output folder")
    parser.add_argument("--run", required=True, help="name of the run, for the tables' titles")
    parser.add_argument("--frequency-mhz", type=float, default=983.04)
    parser.add_argument("--edge-energy-pj", type=float, default=1.345,
                        help="the macros' Liberty energy on each edge of a clock pin")
    args = parser.parse_args()

    frequency = args.frequency_mhz * 1e6
    classes = []
    macros = []
    try:
        for entry in args.level:
            level, _, folder = entry.partition("=")
            if not folder:
                raise InputError(f"--level {entry}: give NAME=FOLDER")
            figures, rows, rates = read_run(Path(folder))
            classes.append([f"``{level}``"] + [f"{figures[name]:.2f}" for name in CLASSES])
            macros += macro_rows(level, rows, rates, frequency, args.edge_energy_pj)
    except (InputError, OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL: {error}")
        return 1

    print(table(f"Power by class in mW ({args.run})", ["Level"] + HEADINGS, classes))
    print(table(f"Macro clock pins and accesses ({args.run})",
                ["Level", "Macro", "Cycles with an edge", "Reads", "Writes", "Clock pins (mW)", "Internal (mW)"],
                [[f"``{m['level']}``", f"``{m['instance']}``", f"{100 * m['edges']:.1f}%", f"{100 * m['read']:.1f}%",
                  f"{100 * m['write']:.1f}%", f"{m['clock_mw']:.2f}", f"{m['internal_mw']:.2f}"] for m in macros]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
