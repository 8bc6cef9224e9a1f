#!/usr/bin/env python3
"""Write a top's chain file again with each partition segment as long as that partition's chain."""
import argparse
import sys


class ChainError(Exception):
    pass


def chain_lengths(path):
    lengths = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ChainError(f"cannot read chain file {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["chain"]:
            if len(words) != 6 or not words[1].isdigit() or not words[5].isdigit():
                raise ChainError(f"{path}:{number}: expected 'chain N CLOCK IN OUT LENGTH', got '{line.strip()}'")
            lengths[int(words[1])] = int(words[5])
    if not lengths:
        raise ChainError(f"{path}: no chains")
    return lengths


def recount(path, partitions):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ChainError(f"cannot read chain file {path}: {error.strerror}")
    out = []
    header = None
    length = 0
    changed = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if header is None:
            if words[0] != "chain" or len(words) != 6:
                raise ChainError(f"{path}:{number}: expected 'chain N CLOCK IN OUT LENGTH', got '{line.strip()}'")
            header = words
            body = []
            length = 0
        elif words == ["end"]:
            if str(length) != header[5]:
                changed.append(f"chain {header[1]} {header[5]} -> {length}")
            out.append(" ".join(header[:5] + [str(length)]))
            out.extend(body)
            out.append("end")
            header = None
        elif words[0] == "segment":
            if len(words) != 5 or not words[3].isdigit():
                raise ChainError(f"{path}:{number}: expected 'segment INSTANCE MASTER INDEX LENGTH'")
            instance, master, index = words[1], words[2], int(words[3])
            if master not in partitions:
                raise ChainError(f"{path}:{number}: no chain file given for {master} ({instance})")
            if index not in partitions[master]:
                raise ChainError(f"{path}:{number}: the chain file of {master} has no chain {index}")
            count = partitions[master][index]
            body.append(f"segment {instance} {master} {index} {count}")
            length += count
        elif words[0] == "latch":
            body.append(line)
        elif len(words) == 1:
            body.append(line)
            length += 1
        else:
            raise ChainError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if header is not None:
        raise ChainError(f"{path}: chain {header[1]} has no 'end'")
    if not out:
        raise ChainError(f"{path}: no chains")
    return out, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain file of the top")
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=FILE",
                        help="chain file of a partition, for every master that the top's chains pass")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    try:
        partitions = {}
        for item in args.partition:
            master, separator, path = item.partition("=")
            if not separator:
                raise ChainError(f"--partition {item}: expected MASTER=FILE")
            partitions[master] = chain_lengths(path)
        lines, changed = recount(args.chains, partitions)
    except ChainError as error:
        print(f"segment_chains: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: " + (", ".join(changed) if changed else "every chain as long as in " + args.chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
