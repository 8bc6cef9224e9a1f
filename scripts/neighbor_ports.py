#!/usr/bin/env python3
# The estimator and the applier clock their interface flops up to 590 ps after
# the edge at the clk pin at SS, and at the same fraction of our own tree's
# latency at FF. Each stream output must therefore change no earlier than that
# arrival plus the hold uncertainty. Each stream input, launched by them at
# 590 ps and given the specification's 460 ps outside, must still reach its
# register in time at SS.
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timer_session import CheckError, prepare_netlists, run_timer, session_env  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "lib",
                      "neighbor_ports.tcl")
NEIGHBOR_SS_PS = 590.0
HOLD_UNCERTAINTY_PS = 8.0
INPUT_OUTSIDE_PS = 460.0


def read_ports(path):
    """{output: earliest change} and {input: (delay inside, required time)}, in ps from the clk pin's edge."""
    if not os.path.exists(path):
        raise CheckError(f"no port arrivals in {path}")
    outputs, inputs = {}, {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        try:
            if len(words) == 3 and words[0] == "output":
                outputs[words[1]] = float(words[2])
            elif len(words) == 4 and words[0] == "input":
                inputs[words[1]] = (float(words[2]), float(words[3]))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}: cannot read '{line.strip()}'")
    if not outputs:
        raise CheckError(f"{path}: no output")
    if not inputs:
        raise CheckError(f"{path}: no input")
    return outputs, inputs


def read_insertion(build, out, corner):
    # The own clock figures' arrivals give each corner's insertion across both levels
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from clock_figures import read_arrivals, spare_clock_pins
    entries = read_arrivals(os.path.join(out, f"clock_zfp_top_{corner}_func.tsv"),
                            spare_clock_pins(build, "zfp_top")).get("clk")
    if not entries:
        raise CheckError(f"no clk arrivals at {corner}")
    return max(entry[2] for entry in entries)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", default="build")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--timer", default=os.environ.get("TIMER", "sta"))
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--reuse", action="store_true", help="judge the arrivals already in --out")
    args = parser.parse_args()

    ok = True
    try:
        insertion = {corner: read_insertion(args.build, args.out, corner) for corner in ("SS", "FF")}
        if not args.reuse:
            netlists = prepare_netlists(args.build, args.out)
        for corner in ("SS", "FF"):
            path = os.path.join(args.out, f"neighbor_{corner}.tsv")
            if not args.reuse:
                env = session_env("zfp_top", args.build, netlists, corner, "func", args.out)
                run_timer(args.timer, args.threads, SCRIPT, env,
                          os.path.join(args.out, f"neighbor_{corner}.log"), args.timeout)
            neighbor = NEIGHBOR_SS_PS * insertion[corner] / insertion["SS"]
            outputs, inputs = read_ports(path)
            port, arrival = min(outputs.items(), key=lambda item: item[1])
            slack = arrival - neighbor - HOLD_UNCERTAINTY_PS
            verdict = "PASS" if slack >= 0 else "FAIL"
            ok &= slack >= 0
            print(f"{corner} neighbor clock {neighbor:.1f} ps, earliest output {port} at {arrival:.1f} ps, "
                  f"hold slack {slack:.1f} ps limit 0 {verdict}")
            if corner == "SS":
                slacks = {name: required - (neighbor + INPUT_OUTSIDE_PS + inside)
                          for name, (inside, required) in inputs.items()}
                port = min(slacks, key=slacks.get)
                verdict = "PASS" if slacks[port] >= 0 else "FAIL"
                ok &= slacks[port] >= 0
                print(f"{corner} neighbor clock {neighbor:.1f} ps, latest input {port} needs "
                      f"{inputs[port][0]:.1f} ps inside by {inputs[port][1]:.1f} ps, setup slack {slacks[port]:.1f} ps "
                      f"limit 0 {verdict}")
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    print(f"neighbor ports {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
