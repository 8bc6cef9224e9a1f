#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"^# block (\S+) stage (\S+) corner (\S+) clk ([\d.]+) ps$")
OTHER_GROUPS = re.compile(r"^# failing endpoints in other groups: (\d+)$")
COLUMNS = "# endpoint\tstartpoint\tslack\tdata\tcell\twire\tstages\tinstances"
NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(rf"^(\S+)\t(\S+)\t({NUMBER})\t({NUMBER})\t({NUMBER})\t({NUMBER})\t(\d+)\t([^\t]*)$")

# CLASSES
# Table order. The stream paths exist at the top only.
CLASSES = [
    "macro read data",
    "MAC multipliers",
    "inner-product adder tree",
    "error scaling and gain",
    "reciprocal unit",
    "loop crossings",
    "clock-gate enables",
    "ring and read-back",
    "stream paths",
    "norm accumulation",
    "other",
]
TOP_ONLY = {"stream paths"}

PARTITION = re.compile(r"^u_(lane\d+|coord)$")
CROSSING_PORTS = re.compile(r"^(ps|er|stp|gt|chw)_")
STREAM_INPUTS = re.compile(r"^(ch_(valid|last|data)|wt_ready)(\[\d+\])?$")
STREAM_OUTPUTS = re.compile(r"^(wt_(valid|last|data)|ch_ready)(\[\d+\])?$")
RING_PORTS = re.compile(r"^ring_")
RING_BLOCKS = re.compile(r"^(u_station|u_registers|u_readback)\.")


def split_pin(pin):
    """Instance and pin name, with no instance for a port of the level."""
    if "/" not in pin:
        return None, pin
    instance, name = pin.rsplit("/", 1)
    return instance, name


def at_port(pin, pattern):
    """A port of the level, or a pin of a partition at the top, whose name matches."""
    instance, name = split_pin(pin)
    if instance is None or PARTITION.match(instance):
        return bool(pattern.match(name))
    return False


def top_port(pin, pattern):
    instance, name = split_pin(pin)
    return instance is None and bool(pattern.match(name))


def instance_matches(pin, pattern):
    instance, _ = split_pin(pin)
    return instance is not None and bool(re.search(pattern, instance))


# Start and end are register pins, ports or, at the top, partition pins. The
# combinational cells carry no module name after synthesis, so a path is
# binned by its ends. The first rule that holds wins.
RULES = [
    ("clock-gate enables", lambda start, end: bool(re.search(r"(^|[./])u_icg/(ENA|SE)$", end))),
    ("loop crossings", lambda start, end: at_port(start, CROSSING_PORTS) or at_port(end, CROSSING_PORTS)),
    ("stream paths", lambda start, end: top_port(start, STREAM_INPUTS) or top_port(end, STREAM_OUTPUTS)),
    ("macro read data", lambda start, end: instance_matches(start, r"(^|\.)u_macro$")),
    ("ring and read-back", lambda start, end: at_port(start, RING_PORTS) or at_port(end, RING_PORTS)
        or instance_matches(start, RING_BLOCKS) or instance_matches(end, RING_BLOCKS)),
    ("reciprocal unit", lambda start, end: instance_matches(start, r"^u_recip\.")
        or instance_matches(end, r"^u_recip\.")),
    ("MAC multipliers", lambda start, end: instance_matches(end, r"^u_(inner|update)\.prod_")),
    # The lane's partial sum and the coordinator's four-way sum into the error
    ("inner-product adder tree", lambda start, end: instance_matches(end, r"^u_inner\.(acc_|first_copy)")
        or (instance_matches(end, r"^ps_data\[") and instance_matches(start, r"^u_inner\."))
        or (instance_matches(end, r"^u_reduce\.(er_data|sat_event)") and instance_matches(start, r"^u_reduce\.ps_q"))),
    ("error scaling and gain", lambda start, end: instance_matches(end, r"^(u_update|u_gain)\.")
        or (instance_matches(end, r"^sat_set\$") and instance_matches(start, r"^u_update\."))),
    # Not in the specification's list: the lane's squares of the channel words and their sums
    ("norm accumulation", lambda start, end: instance_matches(end, r"^u_norm\.")),
]


def classify(start, end):
    for name, rule in RULES:
        if rule(start, end):
            return name
    return "other"


def bus(pin):
    """Register or port name without bit indices, for the list of other paths."""
    instance, name = split_pin(pin)
    if instance is None or PARTITION.match(instance):
        return re.sub(r"\[\d+\]", "[]", pin)
    return re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*$", "", instance))


# READING
def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    if not lines or not HEADER.match(lines[0]):
        sys.exit(f"FAIL: {path}: no '# block' line at the top")
    block, stage, corner, period = HEADER.match(lines[0]).groups()
    table = {"path": path, "block": block, "stage": stage, "corner": corner, "period": float(period),
             "other_groups": None, "rows": []}
    ended = False
    endpoints = set()
    for number, line in enumerate(lines[1:], start=2):
        if ended:
            sys.exit(f"FAIL: {path}:{number}: line after '# end'")
        if line == "# end":
            ended = True
            continue
        if line == COLUMNS:
            continue
        match = OTHER_GROUPS.match(line)
        if match:
            table["other_groups"] = int(match.group(1))
            continue
        match = ROW.match(line)
        if not match:
            sys.exit(f"FAIL: {path}:{number}: unparsed line: {line}")
        end, start, slack, data, cell, wire, stages, instances = match.groups()
        row = {"end": end, "start": start, "slack": float(slack), "data": float(data), "cell": float(cell),
               "wire": float(wire), "stages": int(stages), "instances": instances.split()}
        if row["slack"] >= 0:
            sys.exit(f"FAIL: {path}:{number}: {end} does not fail (slack {slack} ps)")
        if abs(row["cell"] + row["wire"] - row["data"]) > 0.2:
            sys.exit(f"FAIL: {path}:{number}: cell and wire delay do not add up to the data path delay")
        if end in endpoints:
            sys.exit(f"FAIL: {path}:{number}: endpoint {end} twice")
        endpoints.add(end)
        table["rows"].append(row)
    if not ended:
        sys.exit(f"FAIL: {path}: no '# end' line, the table is cut short")
    if table["other_groups"] is None:
        sys.exit(f"FAIL: {path}: no count of the other path groups")
    return table


# SUMMARY
def summarize(table):
    top = table["block"].startswith("zfp_top")
    bins = {name: [] for name in CLASSES if top or name not in TOP_ONLY}
    for row in table["rows"]:
        name = classify(row["start"], row["end"])
        if name not in bins:
            sys.exit(f"FAIL: {table['path']}: {row['end']} binned as {name}, which {table['block']} has not")
        bins[name].append(row)
    summary = []
    for name, rows in bins.items():
        if not rows:
            summary.append((name, 0, None, None, None, None))
            continue
        worst = min(rows, key=lambda row: row["slack"])
        mean_depth = sum(row["stages"] for row in rows) / len(rows)
        data = sum(row["data"] for row in rows)
        share = 100.0 * sum(row["wire"] for row in rows) / data if data > 0 else 0.0
        summary.append((name, len(rows), worst["slack"], worst["stages"], mean_depth, share))
    return summary, bins["other"]


def cells(entry):
    name, count, slack, depth, mean_depth, share = entry
    if count == 0:
        return [name, "0", "-", "-", "-"]
    return [name, str(count), f"{slack:.1f}", f"{depth} / {mean_depth:.1f}", f"{share:.1f}"]


def title(table):
    return (f"{table['block']} at {table['stage']}, {table['corner']}, clk {table['period']:.2f} ps: "
            f"{len(table['rows'])} failing endpoints")


def print_table(table, summary, other):
    heads = ["class", "count", "worst ps", "depth worst / mean", "wire %"]
    rows = [heads] + [cells(entry) for entry in summary]
    widths = [max(len(row[column]) for row in rows) for column in range(len(heads))]
    print(title(table))
    for row in rows:
        print("  " + row[0].ljust(widths[0]) + "".join("  " + text.rjust(width) for text, width in
                                                       zip(row[1:], widths[1:])))
    if table["other_groups"]:
        print(f"  note: {table['other_groups']} failing endpoints in path groups other than clk are not binned")
    if other:
        groups = {}
        for row in other:
            key = (bus(row["start"]), bus(row["end"]))
            count, worst = groups.get(key, (0, 0.0))
            groups[key] = (count + 1, min(worst, row["slack"]))
        print("  other:")
        for (start, end), (count, worst) in sorted(groups.items(), key=lambda item: item[1][1]):
            print(f"    {count:5d}  {worst:8.1f} ps  {start} -> {end}")
    print()


def rst_table(table, summary):
    heads = ["Class", "Endpoints", "Worst slack (ps)", "Depth, worst / mean", "Wire share (%)"]
    lines = [f".. list-table:: {title(table)}", "   :header-rows: 1", ""]
    for row in [heads] + [cells(entry) for entry in summary]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {text}" for text in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Bin the failing endpoints of each level by path class.")
    parser.add_argument("tables", nargs="+", help="path table of a level (run_path_classes.tcl)")
    parser.add_argument("--rst", help="write the tables as RST list tables to this file")
    args = parser.parse_args()

    tables = [read_table(path) for path in args.tables]
    blocks = []
    for table in tables:
        summary, other = summarize(table)
        print_table(table, summary, other)
        blocks.append(rst_table(table, summary))
    if args.rst:
        try:
            open(args.rst, "w").write("\n".join(blocks))
        except OSError as error:
            sys.exit(f"FAIL: cannot write {args.rst}: {error}")


if __name__ == "__main__":
    main()
