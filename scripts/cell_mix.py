#!/usr/bin/env python3
"""Count a netlist's or DEF's cells by threshold voltage and kind, and fail above the SLVT share (taps, endcaps, fillers and decaps aside)."""

import argparse
import re
import sys
from collections import Counter

from layout_reader import LayoutError, read_def

SLVT_LIMIT = 0.32
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam)\b")
INSTANCE = re.compile(r"^(\w+)\s+(?:#\(.*?\)\s*)?(\\\S+|[\w.\[\]$/]+)\s*\(", re.S)


def netlist_masters(path):
    """Masters of every instance in a flat netlist; a statement that is not understood fails."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//.*", "", text)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise LayoutError(f"{path}: {len(modules)} modules, a flat netlist has one")
    statements = modules[0].split(";")
    if statements[-1].strip():
        raise LayoutError(f"{path}: text after the last ';' of the module")
    masters = []
    for statement in statements[1:-1]:
        statement = statement.strip()
        if not statement or DECLARATIONS.match(statement):
            continue
        found = INSTANCE.match(statement)
        if not found or not statement.endswith(")"):
            raise LayoutError(f"{path}: statement not understood: {statement[:80]}")
        masters.append(found.group(1))
    return masters


def def_masters(path):
    return [component.master for component in read_def(path).components.values()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist, or DEF (.def)")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    args = parser.parse_args()

    try:
        masters = def_masters(args.design) if args.design.endswith(".def") else netlist_masters(args.design)
    except (OSError, UnicodeDecodeError) as error:
        print(f"cell_mix: cannot read {args.design}: {error}", file=sys.stderr)
        return 2
    except LayoutError as error:
        print(f"cell_mix: {error}", file=sys.stderr)
        return 2

    flavours = Counter()
    kinds = Counter()
    others = Counter()
    physical = Counter()
    for master in masters:
        cell = re.match(r"(\w+?)_ASAP7_75t_(SL|L|R)$", master)
        if not cell:
            others[master] += 1
            continue
        name = cell.group(1)
        if PHYSICAL.match(name):
            physical[name] += 1
            continue
        flavours[FLAVOURS[cell.group(2)]] += 1
        kinds["flip-flop" if name.startswith(("DFF", "SDF")) else "clock gate" if name.startswith("ICG")
              else "buffer" if name.startswith(("BUF", "HB")) else "logic"] += 1

    cells = sum(flavours.values())
    if not cells:
        print(f"cell_mix: no kit cell in {args.design}", file=sys.stderr)
        return 2
    for flavour in FLAVOURS.values():
        print(f"{flavour:5} {flavours[flavour]:7} {100 * flavours[flavour] / cells:5.1f}%")
    print(f"cells {cells:7}  " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    if physical:
        print(f"not counted {sum(physical.values())}  " + ", ".join(f"{name} {count}" for name, count in physical.most_common()))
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
