#!/usr/bin/env python3
"""Judge the grid drop estimate's report against the top's share of the drop."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--limit", required=True, type=float)
    args = parser.parse_args()

    text = args.report.read_text()
    drops = {}
    for block in re.split(r"(?m)^(?=VDD:|VSS:)", text):
        name = re.match(r"(VDD|VSS):", block)
        percent = re.search(r"Percentage drop\s*:\s*([0-9.]+)\s*%", block)
        if name and percent:
            drops[name.group(1)] = float(percent.group(1))
    missing = {"VDD", "VSS"} - set(drops)
    if missing:
        sys.exit(f"grid_drop_limit: no drop for {', '.join(sorted(missing))} in {args.report}")

    lines = []
    failed = False
    for net in ("VDD", "VSS"):
        over = drops[net] > args.limit
        failed |= over
        state = "over the limit" if over else "within the limit"
        lines.append(f"{net}: {drops[net]:.2f}% ({state} of {args.limit}%)")
    (args.report.parent / "limit.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
