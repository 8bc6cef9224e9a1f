#!/usr/bin/env python3
"""Time the assembled design flat across both levels, and propose partition port budgets."""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timer_session import ROOT, CheckError, prepare_netlists, run_timer, session_env, verdict  # noqa: E402

SCRIPT = os.path.join(ROOT, "flow", "lib", "flat_timing.tcl")
CHECKS = {"SS": ("setup", "hold"), "TT": ("hold",), "FF": ("hold",)}
MODES = ("func", "shift")
SETUP_UNCERTAINTY = 30.0
PLAN_OUTSIDE = 0.65
PORT_DRIVER = "BUFx2_ASAP7_75t_R"
PORT_LOAD_FF = 4.0
WORST_SHOWN = 3
# Clocks, resets and test controls have no clocked budget.
NOT_BUDGETED = {"clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode"}


def read_figures(path):
    if not os.path.isfile(path):
        raise CheckError(f"no timing summary {path}")
    figures = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "FIGURE" and len(words) == 3:
            try:
                figures[words[1]] = float(words[2])
            except ValueError:
                raise CheckError(f"{path}: unparsed figure '{line.strip()}'")
        elif words[0] != "GROUP":
            raise CheckError(f"{path}: unparsed line '{line.strip()}'")
    for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "setup_endpoints_failing",
                 "hold_endpoints_failing", "unannotated_loaded"):
        if name not in figures:
            raise CheckError(f"{path}: no figure {name}")
    return figures


def worst_paths(path):
    """(slack, startpoint, endpoint, group) for each path of a report_checks report."""
    if not os.path.isfile(path):
        raise CheckError(f"no path report {path}")
    found = []
    start = end = group = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            start = line.split(None, 1)[1].strip()
        elif line.startswith("Endpoint:"):
            end = line.split(None, 1)[1].strip()
        elif line.startswith("Path Group:"):
            group = line.split(None, 2)[2].strip()
        else:
            match = re.match(r"\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if start is None or end is None:
                    raise CheckError(f"{path}: slack without its path")
                found.append((float(match.group(1)), start, end, group))
                start = end = group = None
    return sorted(found)


def judge(out, corner, mode):
    tag = f"{corner}_{mode}"
    figures = read_figures(os.path.join(out, f"timing_{tag}.txt"))
    ok = True
    if figures["unannotated_loaded"] != 0:
        print(f"{corner} {mode} loaded drivers without parasitics {figures['unannotated_loaded']:.0f} limit 0 FAIL")
        ok = False
    for side in CHECKS[corner]:
        wns = figures[f"{side}_wns"]
        good = wns >= 0
        print(f"{corner} {mode} {side} WNS {wns:.1f} ps TNS {figures[f'{side}_tns']:.1f} ps "
              f"failing endpoints {figures[f'{side}_endpoints_failing']:.0f} limit 0 {verdict(good)}")
        ok &= good
        for slack, start, end, group in worst_paths(os.path.join(out, f"paths_{side}_{tag}.rpt"))[:WORST_SHOWN]:
            print(f"    {slack:8.1f} ps  {start} -> {end}  [{group}]")
    return ok


def port_clock(port):
    return "ring_clk" if port.startswith("ring_") or re.match(r"scan_(in|out)\[1\]$", port) else "clk"


def bus_of(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def read_ports(path):
    if not os.path.isfile(path):
        raise CheckError(f"no port arrivals {path}")
    rows, means, periods, ended = [], {}, {}, False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        words = line.split()
        if line == "# end":
            ended = True
        elif line.startswith("# mean "):
            if words[4] == "-":
                raise CheckError(f"{path}:{number}: no flops of {words[2]} on {words[3]}")
            means[(words[2], words[3])] = float(words[4])
        elif line.startswith("# period "):
            periods[words[2]] = float(words[3])
        elif line.startswith("#"):
            continue
        else:
            fields = line.split("\t")
            if len(fields) != 7:
                raise CheckError(f"{path}:{number}: unparsed line '{line}'")
            rows.append(fields)
    if not ended:
        raise CheckError(f"{path} is cut short")
    return rows, means, periods


def budget_key(port):
    """Ports are budgeted by bus, but a scan chain's bits belong to different clocks."""
    return port if port.startswith("scan_") else bus_of(port)


def budgets(out, instances, retime=None):
    """{module: {(direction, key): [budget, used, slack, instance, port]}} in shares of the period, and the
    untimed ports.

    retime gives a new period in ps for some clocks: each path then keeps its delays, so the part outside
    the partition stays in ps, and its slack changes by the difference of the periods.

    used is the share of the period that the worst path through the port spends outside the partition.
    The budget adds half of that path's slack, so that the partition and the rest of the path each keep
    half of it; over the lane's four positions the tightest budget binds."""
    rows, means, periods = read_ports(os.path.join(out, "ports_SS_func.tsv"))
    shift = {}
    for clock, period in (retime or {}).items():
        if clock not in periods:
            raise CheckError(f"no clock {clock} in the flat reports")
        shift[clock] = periods[clock] - period
        periods[clock] = period
    found, untimed = {}, {}
    timed = set()
    for instance, port, direction, clock, late, slack, cells in rows:
        module = instances[instance]
        if port in NOT_BUDGETED or clock != port_clock(port):
            continue
        if late == "-" or not re.match(r"-?\d", slack):
            continue
        period = periods[clock]
        mean = means[(instance, clock)]
        slack = f"{float(slack) - shift.get(clock, 0.0):.3f}"
        if direction == "input":
            outside = float(late) - mean
        else:
            outside = period + mean - SETUP_UNCERTAINTY - (float(late) + float(slack))
        budget = (outside + float(slack) / 2) / period
        timed.add((module, port))
        key = (direction, budget_key(port))
        entry = found.setdefault(module, {}).get(key)
        if entry is None or budget > entry[0]:
            found[module][key] = [budget, outside / period, float(slack), instance, port]
    for instance, port, direction, clock, late, slack, cells in rows:
        module = instances[instance]
        if port not in NOT_BUDGETED and (module, port) not in timed:
            untimed.setdefault(module, set()).add((direction, port))
    return found, untimed, means, periods


# A committed budget stands while the flat path still leaves each side at least
# this share of its slack; only then does a new layout's timing move it.
KEEP_SHARE = 0.25
BUDGET_RE = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$\w+ -max \[expr \{([0-9.]+) \* \$\w+\}\] "
                       r"\[get_ports \{(.+)\}\]$")


def read_committed(path):
    """{(direction, key): budget} from a budgets SDC that this script wrote."""
    if not os.path.isfile(path):
        raise CheckError(f"no committed budgets {path}")
    committed = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = BUDGET_RE.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed budget line '{line}'")
        committed[(match.group(1), match.group(3))] = float(match.group(2))
    return committed


def settle(entries, committed, periods, held=False):
    """Keep each committed budget that leaves both sides a KEEP_SHARE of the slack, else re-centre it. With held,
    keep it while it holds as --hold-committed judges: the outside keeps a KEEP_SHARE and the partition meets it.
    Returns {(direction, key): (budget, decision)}."""
    settled = {}
    for key, (budget, used, slack, instance, port) in entries.items():
        period = periods[port_clock(port)]
        band = KEEP_SHARE * slack / period
        inside_band = 0.0 if held else band
        old = committed.get(key)
        if old is not None and slack > 0 and used + band <= old + 1e-9 and \
                old <= used + slack / period - inside_band + 1e-9:
            settled[key] = (old, "kept")
        else:
            settled[key] = (share(budget), "moved" if old is not None else "new")
    return settled


# A top that keeps its partitions can change only the part of each path
# outside the partition. A committed budget holds there while that part keeps
# a quarter of the path's slack and the partition's own part, fixed by its
# layout, still meets the budget.
def hold_committed(module, entries, committed, periods):
    held = 0
    for key, (budget, used, slack, instance, port) in sorted(entries.items()):
        period = periods[port_clock(port)]
        old = committed.get(key)
        if old is None:
            print(f"hold {module} {key[0]} {key[1]}: no committed budget FAIL")
            continue
        outside = (old - used) * period
        inside = slack - outside
        good = slack > 0 and outside >= KEEP_SHARE * slack - 1e-6 and inside >= -1e-6
        held += good
        print(f"hold {module} {key[0]} {key[1]} budget {old:.2f}: outside keeps {outside:.1f} ps "
              f"({100 * outside / slack if slack > 0 else 0:.0f}%), the partition {inside:.1f} ps of {slack:.1f} ps "
              f"(worst {instance} {port}) {verdict(good)}")
    return held


def share(fraction):
    """Budgets are rounded up to a whole percent: a larger delay outside is the tighter budget."""
    return max(0.0, math.ceil(fraction * 100 - 1e-9) / 100)


def write_budgets(sdc_folder, toml_folder, module, entries, settled, untimed, source):
    header = (f"# Generated by scripts/flat_timing.py from the flat timing of {source} (SS, functional mode).\n"
              "# Each bus leaves outside the partition the share of the period that its worst path used there,\n"
              "# plus half of that path's slack, rounded up to a whole percent; the worst of the lane's four\n"
              "# positions binds. A committed budget is kept while each side still has a quarter of the\n"
              "# slack. Regenerate with 'make budgets' after flat timing; do not edit.\n")
    os.makedirs(sdc_folder, exist_ok=True)
    os.makedirs(toml_folder, exist_ok=True)
    path = os.path.join(sdc_folder, f"{module}_budgets.sdc")
    with open(path, "w") as sdc:
        sdc.write(header)
        for (direction, key), (budget, used, slack, instance, port) in sorted(entries.items()):
            clock = port_clock(port)
            reference = "clk_ref" if clock == "clk" else "ring_ref"
            period = "clk_period" if clock == "clk" else "ring_period"
            command = "set_input_delay " if direction == "input" else "set_output_delay"
            sdc.write(f"# used {used:.3f}, slack {slack:.1f} ps at {instance} {port}\n")
            sdc.write(f"{command} {{*}}${reference} -max [expr {{{settled[(direction, key)][0]:.2f} * ${period}}}] "
                      f"[get_ports {{{key}}}]\n")
        if untimed:
            sdc.write("# Not timed at SS in the functional mode, so they keep the planned budget:\n")
            sdc.write("# " + " ".join(sorted(port for _, port in untimed)) + "\n")
    toml_path = os.path.join(toml_folder, f"{module}_budgets.toml")
    with open(toml_path, "w") as toml:
        toml.write(header)
        least = min(budget for budget, _ in settled.values())
        least = min(least, PLAN_OUTSIDE) if untimed else least
        toml.write("\n[[timing.port]]\nname = \"*\"\n"
                   f"input_pct = [0.0, {100 * least:.1f}]\noutput_pct = [0.0, {100 * least:.1f}]\n"
                   f"driver = \"{PORT_DRIVER}\"\nload_ff = {PORT_LOAD_FF}\n")
        # Sign-off names buses whole, so a scan chain's bits share the least of their budgets.
        by_name = {}
        for (direction, key), (budget, used, slack, instance, port) in entries.items():
            name = re.sub(r"\[.*\]$", "", key)
            side = "input_pct" if direction == "input" else "output_pct"
            by_name[(name, side)] = min(by_name.get((name, side), 1.0), settled[(direction, key)][0])
        for (name, side), budget in sorted(by_name.items()):
            toml.write(f"\n[[timing.port]]\nname = \"{name}\"\n{side} = [0.0, {100 * budget:.1f}]\n"
                       f"driver = \"{PORT_DRIVER}\"\nload_ff = {PORT_LOAD_FF}\n")
    return path, toml_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default="build", help="folder with one folder a level")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--timer", default=os.environ.get("TIMER", "sta"))
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse", action="store_true", help="judge the reports already in --out")
    parser.add_argument("--budgets-sdc", help="folder for the budgets' SDC files (default --out)")
    parser.add_argument("--budgets-toml", help="folder for the budgets' sign-off entries (default --out)")
    parser.add_argument("--source", default="this build", help="the run named in the budget files' header")
    parser.add_argument("--committed", help="folder of the committed budgets' SDC files, which are kept where they hold")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=PS",
                        help="with --reuse, derive the budgets at this period of the clock: each path keeps its "
                             "delays and gains or loses the difference in slack")
    parser.add_argument("--keep-held", action="store_true",
                        help="keep a committed budget while it holds as --hold-committed judges it")
    parser.add_argument("--hold-committed", action="store_true",
                        help="fail unless every committed budget still holds, as for a top that keeps its partitions")
    args = parser.parse_args()

    instances = {"u_lane0": "zfp_lane", "u_lane1": "zfp_lane", "u_lane2": "zfp_lane", "u_lane3": "zfp_lane",
                 "u_coord": "zfp_coord"}
    ok = True
    try:
        retime = {}
        for item in args.period:
            clock, _, value = item.partition("=")
            try:
                retime[clock] = float(value)
            except ValueError:
                raise CheckError(f"--period wants CLOCK=PS, not '{item}'")
        if retime and not args.reuse:
            raise CheckError("--period re-times reports already made: give --reuse")
        if not args.reuse:
            netlists = prepare_netlists(args.build, args.out)

        # SLACK
        for corner in CHECKS:
            for mode in MODES:
                if not args.reuse:
                    env = session_env("zfp_top", args.build, netlists, corner, mode, args.out)
                    run_timer(args.timer, args.threads, SCRIPT, env,
                              os.path.join(args.out, f"timing_{corner}_{mode}.log"), args.timeout)
                ok &= judge(args.out, corner, mode)

        # BUDGETS
        found, untimed, means, periods = budgets(args.out, instances, retime)
        for instance, module in instances.items():
            print(f"budget reference {instance} mean flop arrival clk {means[(instance, 'clk')]:.1f} ps "
                  f"ring_clk {means[(instance, 'ring_clk')]:.1f} ps")
        for module in ("zfp_lane", "zfp_coord"):
            if module not in found:
                raise CheckError(f"no timed port of {module}")
            committed = {}
            if args.committed:
                committed = read_committed(os.path.join(args.committed, f"{module}_budgets.sdc"))
            settled = settle(found[module], committed, periods, args.keep_held)
            moved = 0
            for (direction, key), (budget, used, slack, instance, port) in sorted(found[module].items()):
                chosen, decision = settled[(direction, key)]
                moved += decision != "kept"
                note = "within plan" if chosen <= PLAN_OUTSIDE else "over plan"
                print(f"budget {module} {direction} {key} outside {used:.3f} of the period, slack {slack:.1f} ps, "
                      f"centre {share(budget):.2f}, budget {chosen:.2f} {decision} (worst {instance} {port}) "
                      f"plan {PLAN_OUTSIDE:.2f} {note}")
            print(f"budget {module} {moved} of {len(settled)} budgets new or moved")
            if args.hold_committed:
                if not committed:
                    raise CheckError(f"--hold-committed needs the committed budgets of {module}")
                held = hold_committed(module, found[module], committed, periods)
                print(f"budget {module} committed budgets hold: {held} of {len(found[module])} "
                      f"{verdict(held == len(found[module]))}")
                ok &= held == len(found[module])
            written = write_budgets(args.budgets_sdc or args.out, args.budgets_toml or args.out, module, found[module],
                                    settled, untimed.get(module, set()), args.source)
            print(f"budget {module} written to {' and '.join(written)}")
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    print(f"flat timing {verdict(ok)}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
