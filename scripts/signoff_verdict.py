#!/usr/bin/env python3
"""The verdict that sign-off wrote for each configuration; fails unless every one is PASS."""
import argparse
import json
import sys
from pathlib import Path


def verdict(report: Path) -> str:
    if not report.is_file():
        return "no report"
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        return f"unreadable report ({error})"
    value = data.get("verdict")
    if not isinstance(value, str) or not value:
        return "no verdict in the report"
    return value


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="+", help="configuration names, as in signoff/NAME.toml")
    parser.add_argument("--root", type=Path, default=Path("build/signoff"),
                        help="folder that holds each configuration's sign-off output")
    args = parser.parse_args()

    failed = []
    for name in args.names:
        result = verdict(args.root / name / "report.json")
        print(f"{name}: {result}")
        if result != "PASS":
            failed.append(name)

    if failed:
        print("not signed off: " + " ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
