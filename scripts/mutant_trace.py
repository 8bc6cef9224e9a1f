#!/usr/bin/env python3
"""Where a mutant first changes an output of the top, from sign-off's own mutant build."""
import argparse
import concurrent.futures
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

OUTPUTS = "{ch_ready, wt_valid, wt_last, wt_data, ring_so, scan_out}"

MONITOR = f"""
  // OUTPUT TRACE
  logic [68:0] trace_last = 'x;

  always @(posedge clk) begin
    if ({OUTPUTS} !== trace_last) begin
      $display("TRACE %0t %b %b %b %h %b %b", $time, ch_ready, wt_valid, wt_last, wt_data, ring_so, scan_out);
      trace_last = {OUTPUTS};
    end
  end

  // SCAN ENABLE PULSE
  initial begin
    int pulse_ns;
    if ($value$plusargs("trace_scan_pulse=%d", pulse_ns)) begin
      #(pulse_ns * 1.0);
      @(negedge clk);
      scan_en = 1;
      repeat (20) @(negedge clk);
      scan_en = 0;
    end
  end

endmodule
"""


class TraceError(Exception):
    pass


def read_command(path):
    if not path.is_file():
        raise TraceError(f"no {path}")
    text = path.read_text().strip()
    match = re.match(r"cd (\S+) && (.*)", text, re.S)
    if not match:
        raise TraceError(f"unparsed command in {path}")
    return match.group(1), match.group(2)


def build(mutants, work):
    root, command = read_command(mutants / "bench0" / "build.log.cmd")
    words = shlex.split(command)
    benches = [word for word in words if word.endswith("/zfp_tb.sv")]
    if len(benches) != 1 or "--Mdir" not in words:
        raise TraceError("the bench build command has no single zfp_tb.sv or no --Mdir")
    source = Path(benches[0])
    text = source.read_text().rstrip()
    if not text.endswith("endmodule"):
        raise TraceError(f"{source} does not end with endmodule")

    work.mkdir(parents=True, exist_ok=True)
    bench = work / "zfp_tb.sv"
    bench.write_text(text[: -len("endmodule")] + MONITOR)
    words[words.index(benches[0])] = str(bench)
    words[words.index("--Mdir") + 1] = str(work / "obj")
    with open(work / "build.log", "w") as log:
        subprocess.run(words, cwd=root, stdout=log, stderr=subprocess.STDOUT, check=True)
        subprocess.run(["make", "-s", "-C", str(work / "obj"), "-f", "Vbench.mk", "-j", "4",
                        "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="],
                       stdout=log, stderr=subprocess.STDOUT, check=True)
    binary = work / "obj" / "bench"
    if not binary.is_file():
        raise TraceError(f"no {binary} after the build")
    return root, binary


def baseline_number(mutants):
    text = (mutants / "mutated.v").read_text()
    match = re.search(r'"signoff_mutant=%d", chosen\)\) chosen = (\d+)', text)
    if not match:
        raise TraceError("no default mutant number in mutated.v")
    return int(match.group(1))


def run(root, binary, work, number, plusargs, period, pulse):
    name = "_".join(re.sub(r"\W", "_", arg) for arg in plusargs.split())
    log = work / "runs" / str(number) / f"{name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    arguments = [str(binary), "+verilator+seed+1", "+verilator+rand+reset+1", *plusargs.split(),
                 f"+period_ns={period}", f"+signoff_mutant={number}"]
    if pulse is not None:
        arguments.append(f"+trace_scan_pulse={pulse}")
    with open(log, "w") as out:
        subprocess.run(arguments, cwd=root, stdout=out, stderr=subprocess.STDOUT, timeout=600)
    text = log.read_text()
    lines = [line for line in text.splitlines() if line.startswith("TRACE ")]
    if not lines:
        raise TraceError(f"{log}: no trace")
    verdict = "PASS" if re.search(r"^BENCH PASS\s*$", text, re.M) and "BENCH FAIL" not in text else "FAIL"
    return lines, verdict


def first_difference(mine, theirs):
    for index, (left, right) in enumerate(zip(mine, theirs)):
        if left != right:
            return f"{left}  (without the mutant: {right})"
    if len(mine) != len(theirs):
        shorter = min(len(mine), len(theirs))
        extra = mine[shorter] if len(mine) > shorter else theirs[shorter]
        return f"trace lengths {len(mine)} and {len(theirs)}, from {extra}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants", type=Path, help="build/signoff/NAME/mutants of a finished sign-off run")
    parser.add_argument("--design", type=Path, required=True, help="the design JSON, for the runs' plusargs")
    parser.add_argument("--numbers", type=int, nargs="*", help="mutants to trace (default: the survivors)")
    parser.add_argument("--caught", type=int, nargs="*", default=[],
                        help="caught mutants, which must change some output")
    parser.add_argument("--scan-pulse", type=int, help="raise scan_en for 20 cycles at this time (ns)")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    try:
        design = json.loads(args.design.read_text())
        runs = design["bench"]["plusargs"]
        period = design["clocks"][0]["period_ns"]
        numbers = args.numbers
        if numbers is None:
            with open(args.mutants / "mutants.csv") as table:
                numbers = [int(line.split(",")[0]) for line in table if ",survived," in line]
        baseline = baseline_number(args.mutants)
        root, binary = build(args.mutants.resolve(), args.work.resolve())

        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            for number in [baseline, *numbers, *args.caught]:
                for plusargs in runs:
                    jobs[(number, plusargs)] = pool.submit(run, root, binary, args.work.resolve(), number,
                                                           plusargs, period, args.scan_pulse)
            results = {key: job.result() for key, job in jobs.items()}
    except (TraceError, OSError, KeyError, subprocess.SubprocessError) as error:
        print(f"mutant trace FAIL: {error}")
        return 1

    failed = False
    if args.scan_pulse is None:
        bad = [plusargs for plusargs in runs if results[(baseline, plusargs)][1] != "PASS"]
        if bad:
            print(f"mutant trace FAIL: without a mutant these runs fail: {', '.join(bad)}")
            failed = True

    for number in [*numbers, *args.caught]:
        changed = []
        for plusargs in runs:
            difference = first_difference(results[(number, plusargs)][0], results[(baseline, plusargs)][0])
            if difference:
                changed.append((plusargs, difference, results[(number, plusargs)][1]))
        print(f"mutant {number}: outputs change in {len(changed)} of {len(runs)} runs")
        for plusargs, difference, verdict in changed:
            print(f"  {plusargs} (bench {verdict}): first at {difference}")
        if number in args.caught and not changed:
            print(f"mutant trace FAIL: caught mutant {number} changes no output")
            failed = True

    print("mutant trace " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
