#!/usr/bin/env python3
"""Fail on negative slack or router markers on a level's final (ECO'd) layout.

Reads the summary that the ECO stage writes with the final layout: the worst setup (max) and
hold (min) slack of every check of its last timing view, each mode and corner timed in a
session of its own on the router's wires, and the router's marker report that stands for
the final layout. Each mode of the level's sign-off configuration must have been timed at
the slow, typical and fast corners on both sides.

A miss passes only where signoff/pending lists it, by the key routed_setup_LEVEL,
routed_hold_LEVEL or routed_drc_LEVEL. Anything the script cannot read is a failure.
"""

import argparse
import sys
import tomllib
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
SIDES = {"max": "setup", "min": "hold"}


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def modes_of(config):
    modes = [mode["name"] for mode in tomllib.loads(Path(config).read_text()).get("mode", [])]
    if not modes:
        raise ValueError(f"{config} names no mode")
    return modes


def read_summary(path):
    """Return (view label, marker report path, list of (mode, corner, reference, side, slack))."""
    view = drc = None
    slacks = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1].strip() != "end":
        raise ValueError(f"{path} does not end with its end line (the stage stopped early)")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "view":
            view = fields[1]
        elif len(fields) == 2 and fields[0] == "drc":
            drc = fields[1]
        elif len(fields) == 6 and fields[0] == "slack" and fields[4] in SIDES:
            slacks.append((fields[1], fields[2], fields[3], fields[4], float(fields[5])))
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
    if view is None or drc is None:
        raise ValueError(f"{path} names no view or no marker report")
    return view, drc, slacks


def count_markers(path):
    """Markers in the router's report: one 'violation type:' line each."""
    text = Path(path).read_text()
    markers = sum(1 for line in text.splitlines() if line.strip().startswith("violation type:"))
    if text.strip() and not markers:
        raise ValueError(f"{path} holds text but no marker that this script can read")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--summary", required=True, help="the ECO stage's 5_4_eco_final.txt")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration (its modes)")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        listed = pending_keys(args.pending)
        modes = modes_of(args.config)
        view, drc, slacks = read_summary(args.summary)
        markers = count_markers(drc)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {args.level}: {error}")
        return 1

    failures = 0
    print(f"{args.level}: final layout timed in the ECO stage's view {view}")
    for mode in modes:
        for corner in CORNERS:
            for side, check in SIDES.items():
                found = [s for m, c, r, sd, s in slacks if (m, c, r, sd) == (mode, corner, "sdc", side)]
                if not found:
                    print(f"FAIL: {args.level}: no {check} slack of mode {mode} at {corner}")
                    failures += 1
    worst = {}
    for mode, corner, reference, side, slack in slacks:
        key = (SIDES[side], mode, corner, reference)
        worst[key] = min(slack, worst.get(key, slack))
    for (check, mode, corner, reference), slack in sorted(worst.items()):
        line = f"{args.level}: {check} {mode} {corner} ({reference}) {slack:.2f} ps"
        key = f"routed_{check}_{args.level}"
        if slack >= 0:
            print(line)
        elif key in listed:
            print(f"{line}, negative, listed in {args.pending} as {key}")
        else:
            print(f"FAIL: {line} is negative and {key} is not listed")
            failures += 1
    key = f"routed_drc_{args.level}"
    line = f"{args.level}: {markers} router markers in {drc}"
    if not markers:
        print(line)
    elif key in listed:
        print(f"{line}, listed in {args.pending} as {key}")
    else:
        print(f"FAIL: {line} and {key} is not listed")
        failures += 1
    print(f"{'FAIL' if failures else 'PASS'}: {args.level} routed gate, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
