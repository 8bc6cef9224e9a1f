#!/usr/bin/env python3
"""Write a design description whose sources come from the patched copy where the copy has them."""
import argparse
import json
import os
import sys


def rebased(path, source):
    candidate = os.path.join(source, path)
    return candidate if os.path.exists(candidate) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description in the patched copy")
    parser.add_argument("--source", required=True, help="root of the patched copy, relative to the project")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.isdir(args.source):
        sys.exit(f"eco_design: no patched copy {args.source}")
    design = json.load(open(args.design))
    for key in ("files", "inc"):
        design[key] = [rebased(path, args.source) for path in design.get(key) or []]
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc"):
            bench[key] = [rebased(path, args.source) for path in bench.get(key) or []]
    if design.get("model"):
        design["model"] = rebased(design["model"], args.source)

    # RTL and bench files must all come from the copy: a frozen file here would
    # mean a patched file that the copy lost.
    frozen = [path for path in design["files"] + (bench["files"] if bench else [])
              if path.startswith(("rtl/", "tb/"))]
    if frozen:
        sys.exit(f"eco_design: not in the patched copy: {' '.join(frozen)}")

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
