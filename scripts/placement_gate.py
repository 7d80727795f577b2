#!/usr/bin/env python3
"""Fail on negative setup or hold slack at a flow stage unless signoff/pending lists it."""

import argparse
import json
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--metrics", required=True, help="the stage's metrics JSON from the flow")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    metrics = json.loads(Path(args.metrics).read_text())
    listed = pending_keys(args.pending)
    failures = 0
    for check in ("setup", "hold"):
        found = [value for key, value in metrics.items() if key.endswith(f"timing__{check}__ws")]
        if not found:
            print(f"{args.level}: no {check} slack in {args.metrics}")
            failures += 1
            continue
        slack = float(found[0])
        key = f"placement_{check}_{args.level}"
        if slack >= 0:
            print(f"{args.level}: {check} slack {slack:.1f} ps")
        elif key in listed:
            print(f"{args.level}: {check} slack {slack:.1f} ps, listed in {args.pending} as {key}")
        else:
            print(f"{args.level}: {check} slack {slack:.1f} ps is negative and {key} is not listed")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
