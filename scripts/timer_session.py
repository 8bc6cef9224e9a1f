"""Netlists and timer sessions shared by the clock and flat timing checks."""
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("zfp_lane", "zfp_coord", "zfp_top")
PHYSICAL_ONLY = re.compile(r"^\s+(FILLER|TAPCELL|DECAP)\w*\s")


class CheckError(Exception):
    pass


def strip_netlist(source, target):
    """Copy a netlist without fill, tap and decap cells, which carry no timing."""
    dropped = 0
    inside = False
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if inside or PHYSICAL_ONLY.match(line):
                dropped += not inside
                inside = not line.rstrip().endswith(";")
                continue
            out.write(line)
    return dropped


def prepare_netlists(build, out):
    folder = os.path.join(out, "netlists")
    os.makedirs(folder, exist_ok=True)
    for level in LEVELS:
        source = os.path.join(build, level, "final.v")
        if not os.path.isfile(source):
            raise CheckError(f"no netlist {source}")
        strip_netlist(source, os.path.join(folder, f"{level}.v"))
    return folder


def run_timer(timer, threads, script, env, log, timeout):
    """Run one session and fail on a crash, a time-out or a script that stopped early."""
    command = timer.split() + ["-threads", str(threads), "-exit", script]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env={**os.environ, **env}, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except FileNotFoundError:
        raise CheckError(f"timer '{timer}' not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"timer session timed out after {timeout} s, see {log}")
    text = open(log).read()
    failed = re.findall(r"^FLAT-FAIL: .*$", text, re.M)
    if failed:
        raise CheckError(f"{failed[0]} (see {log})")
    if result.returncode != 0 or "FLAT-DONE" not in text:
        raise CheckError(f"timer session stopped (exit {result.returncode}), see {log}")
    return text


def session_env(level, build, netlists, corner, mode, out):
    return {"FLAT_LEVEL": level, "FLAT_BUILD": os.path.abspath(build), "FLAT_NETLISTS": os.path.abspath(netlists),
            "CORNER": corner, "SIGNOFF_MODE": mode, "FLAT_OUT": os.path.abspath(out)}


def verdict(ok):
    return "PASS" if ok else "FAIL"
