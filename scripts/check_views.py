#!/usr/bin/env python3
"""Hold each partition's timing views in the order of their corners.

A view written while several corners were loaded takes the slow corner's
delays into the fast view, which hides hold misses at the top. Each delay
arc (clock to output, input to output and the clock tree's own paths) must
therefore be faster at FF than at TT, and faster at TT than at SS: the mean
of every delay table of the arc is compared between the corners. The views
must hold the same arcs at every corner.

    check_views.py BUILD            every partition folder of an assembly
    check_views.py --views DIR --design NAME
"""
import argparse
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
PARTITIONS = ("zfp_lane", "zfp_coord")
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "max_clock_tree_path", "min_clock_tree_path"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class ViewError(Exception):
    pass


def tokens(text):
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ViewError(f"unreadable text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        comment, string, punct, _, word = match.groups()
        if comment or (punct is None and string is None and word is None):
            continue
        yield string if string is not None else (punct if punct is not None else word)


def parse(text):
    """A group is (name, arguments, attributes, subgroups); attributes keep their order."""
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise ViewError("the file ends inside a group")
        index += 1
        return stream[index - 1]

    def group_body():
        attributes, groups = [], []
        while True:
            name = take()
            if name == "}":
                return attributes, groups
            token = take()
            if token == ":":
                value = take()
                if take() != ";":
                    raise ViewError(f"attribute {name} does not end with ';'")
                attributes.append((name, value.strip('"')))
            elif token == "(":
                arguments = []
                while (token := take()) != ")":
                    if token != ",":
                        arguments.append(token.strip('"'))
                token = take()
                if token == "{":
                    sub_attributes, sub_groups = group_body()
                    groups.append((name, arguments, sub_attributes, sub_groups))
                elif token == ";":
                    attributes.append((name, arguments))
                else:
                    raise ViewError(f"unexpected {token!r} after {name}(...)")
            else:
                raise ViewError(f"unexpected {token!r} after {name}")

    if take() != "library" or take() != "(":
        raise ViewError("the file does not open with a library group")
    name = take()
    if take() != ")" or take() != "{":
        raise ViewError("the library group does not open")
    attributes, groups = group_body()
    if index != len(stream):
        raise ViewError("text after the library group")
    return (name.strip('"'), attributes, groups)


def table_mean(group):
    values = [entry for entry in group[2] if entry[0] == "values"]
    if len(values) != 1:
        raise ViewError(f"table {group[0]} has {len(values)} value lists")
    numbers = []
    for row in values[0][1]:
        for item in row.replace("\\", "").split(","):
            if item.strip():
                numbers.append(float(item))
    if not numbers:
        raise ViewError(f"table {group[0]} is empty")
    return sum(numbers) / len(numbers)


def pins(group):
    """Every pin group, those inside bus groups included."""
    for sub in group[3]:
        if sub[0] == "pin":
            yield sub
        elif sub[0] == "bus":
            yield from pins(sub)


def delay_arcs(path):
    """Mean of each delay table, by pin, related pin, timing type, early or late, and table."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}")
    try:
        _, _, groups = parse(text)
        cells = [group for group in groups if group[0] == "cell"]
        if len(cells) != 1:
            raise ViewError(f"{len(cells)} cells in the library")
        arcs = {}
        for pin in pins(cells[0]):
            for timing in pin[3]:
                if timing[0] != "timing":
                    continue
                attributes = dict(entry for entry in timing[2] if isinstance(entry[1], str))
                kind = attributes.get("timing_type", "combinational")
                if kind not in DELAY_TYPES:
                    continue
                side = "early" if "sdf_cond" in attributes else "late"
                for table in timing[3]:
                    if table[0] not in DELAY_TABLES:
                        continue
                    key = (pin[1][0], attributes.get("related_pin", "-"), kind,
                           attributes.get("timing_sense", "-"), side, table[0])
                    number = 0
                    while key + (number,) in arcs:
                        number += 1
                    arcs[key + (number,)] = table_mean(table)
    except (ViewError, ValueError, IndexError) as error:
        raise ViewError(f"{path}: {error}")
    if not arcs:
        raise ViewError(f"{path}: no delay arc")
    return arcs


def check(views, design):
    """Messages of every failure; an empty list passes."""
    failures = []
    arcs = {}
    for corner in CORNERS:
        try:
            arcs[corner] = delay_arcs(os.path.join(views, f"{design}_{corner}.lib"))
        except ViewError as error:
            failures.append(str(error))
    if failures:
        return failures, 0
    keys = set(arcs["SS"])
    for corner in CORNERS[1:]:
        if set(arcs[corner]) != keys:
            missing = sorted(keys ^ set(arcs[corner]))
            failures.append(f"{design}: SS and {corner} views hold different arcs, first {missing[0]}")
    if failures:
        return failures, 0
    for key in sorted(keys):
        slow, typical, fast = (arcs[corner][key] for corner in CORNERS)
        if not fast < typical < slow:
            pin, related, kind, _, side, table, _ = key
            failures.append(f"{design}: {related} -> {pin} {kind} {side} {table}: mean SS {slow:.2f}, "
                            f"TT {typical:.2f}, FF {fast:.2f} ps, not in the corners' order")
    return failures, len(keys)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build", nargs="?", help="assembly folder with the partitions' folders")
    parser.add_argument("--views", help="one views folder")
    parser.add_argument("--design", help="the design of --views")
    args = parser.parse_args()
    if args.views:
        if not args.design:
            parser.error("--views needs --design")
        pairs = [(args.views, args.design)]
    elif args.build:
        pairs = [(os.path.join(args.build, design, "views"), design) for design in PARTITIONS]
    else:
        parser.error("give BUILD or --views")
    failed = False
    for views, design in pairs:
        failures, count = check(views, design)
        for message in failures[:20]:
            print(f"FAIL: {message}")
        if len(failures) > 20:
            print(f"FAIL: {design}: {len(failures) - 20} more")
        if failures:
            failed = True
        else:
            print(f"PASS: {design}: {count} delay tables in the order SS > TT > FF ({views})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
