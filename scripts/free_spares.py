#!/usr/bin/env python3
"""Write the spares of a level's list that no change has used, in the spare stage's eight columns."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_report import InputError, read_spares  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spares", help="reports/spares.txt of the level")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    try:
        spares = read_spares(args.spares)
    except InputError as error:
        print(f"free_spares: {error}", file=sys.stderr)
        return 1
    kept = []
    for line in open(args.spares):
        words = line.split()
        if words and not spares[words[0]]["used"]:
            kept.append(" ".join(words[:8]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"{args.out}: {len(kept)} of {len(spares)} spares, {len(spares) - len(kept)} used by a change left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
