#!/usr/bin/env python3
"""Check that a level's GDS holds the full layout of each hardened block it places, not an abstract."""

import argparse
import sys

import klayout.db as db


def cell_summary(layout, cell):
    """Direct shapes per layer and child placements of one cell, and its box."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children, cell.bbox()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the level's GDS")
    parser.add_argument("--top", required=True, help="the level's top cell")
    parser.add_argument("--block-gds", required=True, help="the block's own GDS")
    parser.add_argument("--block", required=True, help="the block's cell name")
    parser.add_argument("--copies", type=int, required=True, help="placements of the block in the top cell")
    args = parser.parse_args()

    level = db.Layout()
    level.read(args.gds)
    block = db.Layout()
    block.read(args.block_gds)

    top = level.cell(args.top)
    placed = level.cell(args.block)
    own = block.cell(args.block)
    faults = []
    if top is None or placed is None or own is None:
        print(f"FAIL  gds: cell {args.top} or {args.block} missing ({args.gds}, {args.block_gds})")
        return 1
    if level.dbu != block.dbu:
        faults.append(f"database units {level.dbu} against the block's {block.dbu}")

    placements = cell_summary(level, top)[1].get(args.block, 0)
    if placements != args.copies:
        faults.append(f"{placements} placements of {args.block} in {args.top}, not {args.copies}")

    # The block's cell in the level must be its full layout: the same shapes and the same
    # child cells as in the block's own GDS, over the same box.
    placed_shapes, placed_children, placed_box = cell_summary(level, placed)
    own_shapes, own_children, own_box = cell_summary(block, own)
    if placed_shapes != own_shapes:
        differing = sorted(set(placed_shapes) ^ set(own_shapes)
                           | {key for key in set(placed_shapes) & set(own_shapes) if placed_shapes[key] != own_shapes[key]})
        faults.append(f"shapes of {args.block} differ on {len(differing)} layers, first {differing[:4]}: "
                      f"{sum(placed_shapes.values())} against {sum(own_shapes.values())}")
    if placed_children != own_children:
        faults.append(f"child placements of {args.block} differ: {sum(placed_children.values())} "
                      f"against {sum(own_children.values())}")
    if placed_box != own_box:
        faults.append(f"box of {args.block} is {placed_box}, against {own_box}")

    summary = (f"{args.block} placed {placements} times in {args.top}, {sum(placed_shapes.values())} shapes on "
               f"{len(placed_shapes)} layers and {sum(placed_children.values())} child placements")
    if faults:
        for fault in faults:
            print(f"FAIL  gds: {fault}")
        return 1
    print(f"PASS  gds: {summary}, as in {args.block_gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
