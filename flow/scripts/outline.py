#!/usr/bin/env python3
"""Derive the strip, the shard outline and the center region from the synthesized areas."""

import argparse
import math
import re
import sys

UTILIZATION = 0.63
ASPECT = 5.0          # die width over height
CHANNEL = 12.0        # north and south channels, um
GAP = 3.0             # between neighbouring regions, um
SHARDS = 6
MARGIN_X = 1.296      # core to die, 24 sites
MARGIN_Y = 1.35       # core to die, 5 rows
SITE = 0.054
ROW = 0.27


def areas(report):
    """Standard-cell and macro area from a synthesis cell report."""
    text = open(report).read()
    cells = macros = 0.0
    for count, area, name in re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", text, re.M):
        if name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
            cells += float(area)
        elif name.startswith("fake"):
            macros += float(area)
    if cells == 0:
        sys.exit(f"outline: no cells in {report}")
    return cells, macros


def lef_area(path, macro):
    size = re.search(rf"MACRO {macro}\b.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S)
    return float(size.group(1)) * float(size.group(2))


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shard", required=True, help="shard cell report")
    parser.add_argument("--top", required=True, help="top cell report (shards as black boxes)")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--out", required=True, help="shard outline (make include)")
    parser.add_argument("--top-out", help="top outline (make include)")
    args = parser.parse_args()

    # shard placeable area from its own cells and its macros' outlines
    shard_cells, _ = areas(args.shard)
    shard_macros = 18 * lef_area(f"{args.kit}/lef/fakeregfile_64x64.lef", "fakeregfile_64x64") \
        + lef_area(f"{args.kit}/lef/fakeram7_64x256.lef", "fakeram7_64x256")
    shard_core = (shard_cells + shard_macros) / UTILIZATION
    top_cells, _ = areas(args.top)
    center_core = top_cells / UTILIZATION

    # strip: (ASPECT H - 7 GAP)(H - 2 CHANNEL) holds six shard dies and the center
    shard_die_guess = shard_core * 1.05
    total = SHARDS * shard_die_guess + center_core
    a, b, c = ASPECT, -(ASPECT * 2 * CHANNEL + (SHARDS + 1) * GAP), (SHARDS + 1) * GAP * 2 * CHANNEL - total
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)

    # shard: full height between the channels, width from its area
    core_height = snap(height - 2 * CHANNEL - 2 * MARGIN_Y, 2 * ROW)
    core_width = snap(shard_core / core_height, SITE)
    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    center_width = snap(center_core / core_height, SITE)
    strip_width = SHARDS * die_width + center_width + (SHARDS + 1) * GAP

    with open(args.out, "w") as out:
        out.write("# Written by flow/scripts/outline.py from the synthesized areas\n")
        out.write(f"# shard cells {shard_cells:.0f} um2, macros {shard_macros:.0f} um2, core {shard_core:.0f} um2 at {UTILIZATION:.0%}\n")
        out.write(f"# top cells {top_cells:.0f} um2, center region {center_width:.1f} x {core_height:.1f} um\n")
        out.write(f"# strip {strip_width:.1f} x {die_height + 2 * CHANNEL:.1f} um\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write(f"export CORE_AREA = {MARGIN_X:.3f} {MARGIN_Y:.3f} {MARGIN_X + core_width:.3f} {MARGIN_Y + core_height:.3f}\n")
        out.write(f"export FCOR_CENTER_WIDTH = {center_width:.3f}\n")
    print(open(args.out).read(), end="")

    if args.top_out:
        top_height = die_height + 2 * CHANNEL
        with open(args.top_out, "w") as out:
            out.write("# Written by flow/scripts/outline.py from the synthesized areas\n")
            out.write(f"export DIE_AREA = 0 0 {strip_width:.3f} {top_height:.3f}\n")
            out.write(f"export CORE_AREA = {MARGIN_X:.3f} {MARGIN_Y:.3f} {strip_width - MARGIN_X:.3f} {top_height - MARGIN_Y:.3f}\n")
            out.write(f"export FCOR_SHARD_WIDTH = {die_width:.3f}\n")
            out.write(f"export FCOR_SHARD_HEIGHT = {die_height:.3f}\n")
            out.write(f"export FCOR_CENTER_WIDTH = {center_width:.3f}\n")
            out.write(f"export FCOR_CHANNEL = {CHANNEL:.3f}\n")
            out.write(f"export FCOR_GAP = {GAP:.3f}\n")
        print(open(args.top_out).read(), end="")


if __name__ == "__main__":
    main()
