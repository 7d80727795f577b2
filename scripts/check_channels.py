#!/usr/bin/env python3
"""Widths of the top's plain channels (north, south, between neighbouring shards and at the ends), from its DEF."""

import argparse
import sys

from layout_reader import LayoutError, read_def, read_lefs

LIMIT = 12.0
SHARD = "fcor_shard"
SHARDS = [f"u_shard{index}" for index in range(6)]
CENTER = ("u_shard2", "u_shard3")


def shard_outlines(layout, macros):
    """The six shards' outlines by name, west to east; any other fcor_shard instance fails."""
    if SHARD not in macros:
        raise LayoutError(f"no LEF given holds {SHARD}")
    found = {name: c for name, c in layout.components.items() if c.master == SHARD}
    if sorted(found) != sorted(SHARDS):
        raise LayoutError(f"{layout.path}: {SHARD} instances are {', '.join(sorted(found)) or 'none'}, "
                          f"the plan has {', '.join(SHARDS)}")
    for name, component in found.items():
        if not component.placed:
            raise LayoutError(f"{layout.path}: {name} is not placed")
    return {name: found[name].box(macros[SHARD]) for name in SHARDS}


def channels(layout, boxes):
    """(name, widest, narrowest) of every plain channel: north, south, the gaps and the ends.

    The north and south channels run along all six shards, so their width is taken at
    every shard."""
    die = layout.die
    north = [die.y2 - boxes[name].y2 for name in SHARDS]
    south = [boxes[name].y1 - die.y1 for name in SHARDS]
    widths = [("north channel", max(north), min(north)), ("south channel", max(south), min(south))]
    for west, east in zip(SHARDS, SHARDS[1:]):
        if (west, east) != CENTER:
            gap = boxes[east].x1 - boxes[west].x2
            widths.append((f"gap {west} to {east}", gap, gap))
    west_end = boxes[SHARDS[0]].x1 - die.x1
    east_end = die.x2 - boxes[SHARDS[-1]].x2
    widths += [("west end", west_end, west_end), ("east end", east_end, east_end)]
    return widths


def judge(widths, limit):
    """Misses: a channel above the limit, or a negative width (overlap or outside the die)."""
    misses = []
    for name, widest, narrowest in widths:
        if widest > limit + 1e-6:
            misses.append(f"{name} is {widest:.3f} um wide, above the specification's {limit:g} um")
        if narrowest < -1e-6:
            misses.append(f"{name} is {narrowest:.3f} um (shards overlap or leave the die)")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs holding the shard's view")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    try:
        macros, sites = read_lefs(args.lef)
        layout = read_def(args.def_file, sites)
        boxes = shard_outlines(layout, macros)
    except LayoutError as error:
        print(f"check_channels: {error}", file=sys.stderr)
        return 2

    widths = channels(layout, boxes)
    for name, widest, narrowest in widths:
        spread = f" (narrowest {narrowest:.3f})" if widest - narrowest > 1e-6 else ""
        print(f"{name:24} {widest:8.3f} um{spread}")
    center = boxes[CENTER[1]].x1 - boxes[CENTER[0]].x2
    print(f"{'center (not a channel)':24} {center:8.3f} um")

    misses = judge(widths, args.limit)
    for miss in misses:
        print(f"FAIL: {miss}")
    if misses:
        return 1
    print(f"PASS: every channel is at most {args.limit:g} um, widest {max(w for _, w, _ in widths):.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
