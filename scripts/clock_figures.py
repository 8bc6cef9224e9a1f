#!/usr/bin/env python3
"""Clock insertion delay and skew across both levels, and each partition's own tree."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timer_session import ROOT, CheckError, prepare_netlists, run_timer, session_env, verdict  # noqa: E402

INSERTION_LIMIT = 590.0
SKEW_LIMIT = 100.0
PARTITION_WINDOW = (265.0, 295.0)
PARTITION_SKEW = 35.0
CLOCKS = ("clk", "ring_clk")
SCRIPT = os.path.join(ROOT, "flow", "lib", "flat_clock.tcl")


# SPARE FLOPS
# A spare flop's clock pin is tied low until a fix wires it to the tree, so
# it has no arrival. Only the flops of the levels' spare lists are excused.
PARTITION_RE = re.compile(r"^\s*(zfp_lane|zfp_coord)\s+(\S+)\s*\(")


def spare_flops(build, level):
    path = os.path.join(build, level, "reports", "spares.txt")
    if not os.path.isfile(path):
        return set()
    names = set()
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) not in (8, 9) or words[8:] not in ([], ["used"], ["free"]):
            raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
        # A flop that a metal-only change used is on the clock tree now.
        if re.match(r"(SDF|DFF)", words[1]) and words[8:] != ["used"]:
            names.add(words[0])
    return names


def spare_clock_pins(build, level):
    """Clock pins of the spare flops as the session of LEVEL names them."""
    pins = {f"{name}/CLK" for name in spare_flops(build, level)}
    inner = {partition: spare_flops(build, partition) for partition in ("zfp_lane", "zfp_coord")}
    if level == "zfp_top" and any(inner.values()):
        netlist = os.path.join(build, "zfp_top", "final.v")
        if not os.path.isfile(netlist):
            raise CheckError(f"no netlist {netlist}")
        for line in open(netlist):
            match = PARTITION_RE.match(line)
            if match:
                instance = match.group(2).lstrip("\\")
                pins |= {f"{instance}/{name}/CLK" for name in inner[match.group(1)]}
    return pins


def read_arrivals(path, excused=frozenset()):
    """{clock: [(pin, kind, mid)]}; any gap in the file is an error, but for
    the excused pins, which must have none."""
    if not os.path.isfile(path):
        raise CheckError(f"no arrivals in {path}")
    found = {}
    ended = False
    missing = None
    without = set()
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line == "# end":
            ended = True
            continue
        if line.startswith("# unannotated_loaded"):
            words = line.split()
            if words[2] != "0":
                raise CheckError(f"{path}: {words[2]} loaded drivers without parasitics")
            missing = int(words[6])
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        pin, clock, kind, early, late = fields
        if pin in excused:
            if clock != "-" or early != "-":
                raise CheckError(f"{path}:{number}: spare flop pin {pin} has a clock")
            without.add(pin)
            continue
        try:
            middle = (float(early) + float(late)) / 2
        except ValueError:
            raise CheckError(f"{path}:{number}: no arrival at {pin}")
        found.setdefault(clock, []).append((pin, kind, middle))
    if not ended:
        raise CheckError(f"{path} is cut short")
    if missing is None:
        raise CheckError(f"{path} has no count of pins without arrival")
    if missing != len(without) or without != set(excused):
        raise CheckError(f"{path}: {missing} clock pins without arrival, {len(without)} of {len(excused)} "
                         f"listed spare flops among them")
    return found


def spread(entries):
    low = min(entries, key=lambda entry: entry[2])
    high = max(entries, key=lambda entry: entry[2])
    return low, high


def judge_flat(path, label, excused):
    ok = True
    arrivals = read_arrivals(path, excused)
    for clock in CLOCKS:
        entries = arrivals.get(clock)
        if not entries:
            print(f"{label} {clock}: no register clock pins FAIL")
            ok = False
            continue
        low, high = spread(entries)
        skew = high[2] - low[2]
        macros = sum(1 for entry in entries if entry[1] == "macro")
        good = high[2] <= INSERTION_LIMIT
        print(f"{label} {clock} insertion {high[2]:.1f} ps at {high[0]} ({len(entries)} pins, {macros} on macros) "
              f"limit {INSERTION_LIMIT:.0f} {verdict(good)}")
        ok &= good
        good = skew <= SKEW_LIMIT
        print(f"{label} {clock} skew {skew:.1f} ps ({low[2]:.1f} at {low[0]} to {high[2]:.1f}) "
              f"limit {SKEW_LIMIT:.0f} {verdict(good)}")
        ok &= good
    return ok


def judge_partition(path, label, excused, window=PARTITION_WINDOW):
    ok = True
    arrivals = read_arrivals(path, excused)
    for clock in CLOCKS:
        entries = arrivals.get(clock)
        flops = [entry for entry in entries or [] if entry[1] == "flop"]
        if not flops:
            print(f"{label} {clock}: no flops FAIL")
            ok = False
            continue
        mean = sum(entry[2] for entry in flops) / len(flops)
        low, high = spread(entries)
        good = window[0] <= mean <= window[1]
        print(f"{label} {clock} mean flop arrival {mean:.1f} ps ({len(flops)} flops) "
              f"window {window[0]:.0f} to {window[1]:.0f} {verdict(good)}")
        ok &= good
        skew = high[2] - low[2]
        good = skew <= PARTITION_SKEW
        print(f"{label} {clock} internal skew {skew:.1f} ps ({low[2]:.1f} at {low[0]} to {high[2]:.1f} at {high[0]}) "
              f"limit {PARTITION_SKEW:.0f} {verdict(good)}")
        ok &= good
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default="build", help="folder with one folder a level")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--timer", default=os.environ.get("TIMER", "sta"))
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--reuse", action="store_true", help="judge the arrivals already in --out")
    parser.add_argument("--window", nargs=2, type=float, default=PARTITION_WINDOW, metavar=("LOW", "HIGH"),
                        help="band of each partition's mean flop arrival at SS, ps")
    args = parser.parse_args()

    ok = True
    try:
        if args.window[0] >= args.window[1]:
            raise CheckError(f"empty window {args.window[0]:g} to {args.window[1]:g}")
        if not args.reuse:
            netlists = prepare_netlists(args.build, args.out)
        # Both levels flat
        for corner in args.corners:
            for mode in args.modes:
                path = os.path.join(args.out, f"clock_zfp_top_{corner}_{mode}.tsv")
                if not args.reuse:
                    env = session_env("zfp_top", args.build, netlists, corner, mode, args.out)
                    run_timer(args.timer, args.threads, SCRIPT,
                              env, os.path.join(args.out, f"clock_zfp_top_{corner}_{mode}.log"), args.timeout)
                ok &= judge_flat(path, f"{corner} {mode}", spare_clock_pins(args.build, "zfp_top"))

        # The window is set at SS in the functional mode
        for partition in ("zfp_lane", "zfp_coord"):
            path = os.path.join(args.out, f"clock_{partition}_SS_func.tsv")
            if not args.reuse:
                env = session_env(partition, args.build, netlists, "SS", "func", args.out)
                run_timer(args.timer, args.threads, SCRIPT,
                          env, os.path.join(args.out, f"clock_{partition}_SS_func.log"), args.timeout)
            ok &= judge_partition(path, f"{partition} alone SS func", spare_clock_pins(args.build, partition),
                                  args.window)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    print(f"clock figures {verdict(ok)}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
