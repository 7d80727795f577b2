#!/usr/bin/env python3
"""Count a netlist's cells by threshold voltage and kind, and fail above the SLVT share."""

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.32
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"cell_mix: {error}", file=sys.stderr)
        return 2

    text = re.sub(r"//.*", "", text)
    body = re.search(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if not body:
        print(f"cell_mix: no module in {args.netlist}", file=sys.stderr)
        return 2

    flavours = Counter()
    kinds = Counter()
    others = Counter()
    for master in re.findall(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?\\?[\w.\[\]$/]+\s*\(", body.group(0), re.M):
        if master == "module":
            continue
        cell = re.match(r"(\w+?)_ASAP7_75t_(SL|L|R)$", master)
        if not cell:
            others[master] += 1
            continue
        flavours[FLAVOURS[cell.group(2)]] += 1
        name = cell.group(1)
        kinds["flip-flop" if name.startswith(("DFF", "SDF")) else "clock gate" if name.startswith("ICG")
              else "buffer" if name.startswith(("BUF", "HB")) else "logic"] += 1

    cells = sum(flavours.values())
    if not cells:
        print(f"cell_mix: no kit cell in {args.netlist}", file=sys.stderr)
        return 2
    for flavour in FLAVOURS.values():
        print(f"{flavour:5} {flavours[flavour]:7} {100 * flavours[flavour] / cells:5.1f}%")
    print(f"cells {cells:7}  " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    for master, count in others.most_common():
        print(f"other {count:7}  {master}")

    share = flavours["SLVT"] / cells
    if share > args.limit:
        print(f"FAIL: SLVT is {100 * share:.1f}% of the cells, above {100 * args.limit:.0f}%")
        return 1
    print(f"PASS: SLVT is {100 * share:.1f}% of the cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
