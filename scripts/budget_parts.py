#!/usr/bin/env python3
"""Table of each partition budget's two parts: the delay of its worst path
outside the partition in ps, first from release 1.4's flat timing re-timed at
the new period and then from the speed grade's own, and what the committed
budget leaves each side of that path's slack on the speed grade's assembly."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import budgets, port_clock, read_committed  # noqa: E402
from timer_session import CheckError  # noqa: E402

INSTANCES = {"u_lane0": "zfp_lane", "u_lane1": "zfp_lane", "u_lane2": "zfp_lane", "u_lane3": "zfp_lane",
             "u_coord": "zfp_coord"}


def rows(first, final, committed, period_ps):
    """One row a committed budget: module, direction, bus, first budget and outside ps, final budget, outside ps,
    the parts of the slack left outside and inside."""
    found_first, _, _, _ = budgets(first, INSTANCES, {"clk": period_ps})
    found_final, _, _, periods = budgets(final, INSTANCES)
    table = []
    for module in ("zfp_lane", "zfp_coord"):
        budgets_committed = read_committed(os.path.join(committed, f"{module}_budgets.sdc"))
        for key, value in sorted(budgets_committed.items()):
            if port_clock(key[1].replace("[*]", "")) != "clk":
                continue
            if key not in found_final.get(module, {}):
                raise CheckError(f"{module} {key[0]} {key[1]}: not timed in {final}")
            period = periods["clk"]
            _, used, slack, _, _ = found_final[module][key]
            outside = (value - used) * period
            first = found_first.get(module, {}).get(key)
            table.append([module, key[0], key[1],
                          f"{first[0] * 100:.0f}%" if first else "-",
                          f"{first[1] * period:.0f}" if first else "-",
                          f"{value * 100:.0f}%", f"{used * period:.0f}", f"{outside:.1f}", f"{slack - outside:.1f}"])
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first", required=True, help="flat timing folder of release 1.4")
    parser.add_argument("--final", required=True, help="flat timing folder of the speed grade's assembly")
    parser.add_argument("--committed", required=True, help="folder of the speed grade's budgets")
    parser.add_argument("--period", type=float, required=True, help="the speed grade's clk period, ps")
    parser.add_argument("--rst", help="write the table here as reStructuredText")
    args = parser.parse_args()
    try:
        table = rows(args.first, args.final, args.committed, args.period)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    heads = ["Partition", "Port", "Bus", "First budget", "Outside, first (ps)", "Budget", "Outside (ps)",
             "Slack left outside (ps)", "Slack left inside (ps)"]
    for row in [heads] + table:
        print("  ".join(row))
    if args.rst:
        lines = [".. list-table::", "   :header-rows: 1", ""]
        for row in [heads] + table:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" for cell in row[1:]]
        open(args.rst, "w").write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
