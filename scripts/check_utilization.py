#!/usr/bin/env python3
"""Utilization of a level's own placeable area (the shard's core, the top's center region): logic cells over rows less macros, their halos and hard blockages, with taps, endcaps, fillers and decaps left out."""

import argparse
import sys

from layout_reader import LayoutError, Rect, masters_of, read_def, read_lefs, union_area

# The outline is sized at 63% from the synthesized cells. The window allows for the
# growth that placement repair, the clock tree and hold fixing bring, and fails an
# outline that has become far too large or too small for its cells.
LOW = 0.53
HIGH = 0.73
SHARDS = [f"u_shard{index}" for index in range(6)]


def shard_boxes(layout, masters):
    boxes = {}
    for name in SHARDS:
        component = layout.components.get(name)
        if component is None or component.master != "fcor_shard" or not component.placed:
            raise LayoutError(f"{layout.path}: {name} is missing, not an fcor_shard or not placed")
        boxes[name] = component.box(masters[name])
    return boxes


def center_region(layout, masters):
    """The box between u_shard2 and u_shard3 over the height of the shard band."""
    boxes = shard_boxes(layout, masters)
    bottom = min(box.y1 for box in boxes.values())
    top = max(box.y2 for box in boxes.values())
    left, right = boxes["u_shard2"].x2, boxes["u_shard3"].x1
    if right <= left:
        raise LayoutError(f"{layout.path}: u_shard3 does not stand east of u_shard2")
    return Rect(left, bottom, right, top)


def placeable_area(layout, masters, region):
    """Rows inside the region, less macros with their halos and hard placement blockages."""
    obstacles = [b_rect for blockage in layout.blockages if blockage.hard_placement for b_rect in blockage.rects]
    for name, component in layout.components.items():
        if masters[name].block and component.placed:
            box = component.box(masters[name])
            obstacles.append(box.grow(*component.halo) if component.halo else box)
    total = 0.0
    for row in layout.rows:
        piece = row.rect.clip(region)
        if piece is None:
            continue
        total += piece.area - union_area([obstacle.clip(piece) for obstacle in obstacles])
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--level", choices=["shard", "top"], required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and shard LEFs")
    parser.add_argument("--min", type=float, default=LOW)
    parser.add_argument("--max", type=float, default=HIGH)
    args = parser.parse_args()

    try:
        macros, sites = read_lefs(args.lef)
        layout = read_def(args.def_file, sites)
        masters = masters_of(layout, macros)
        if not layout.rows:
            raise LayoutError(f"{args.def_file}: no rows")
        if args.level == "shard" and any(c.master == "fcor_shard" for c in layout.components.values()):
            raise LayoutError(f"{args.def_file}: holds fcor_shard instances, so it is no shard")
        region = center_region(layout, masters) if args.level == "top" else layout.die
        placeable = placeable_area(layout, masters, region)
    except LayoutError as error:
        print(f"check_utilization: {error}", file=sys.stderr)
        return 2

    # logic cells inside the region
    unplaced = [name for name, c in layout.components.items() if not c.placed]
    if unplaced:
        print(f"check_utilization: {len(unplaced)} components not placed ({', '.join(unplaced[:3])})", file=sys.stderr)
        return 2
    inside = outside = 0.0
    cells_inside = cells_outside = physical = 0
    macro_area = 0.0
    for name, component in layout.components.items():
        macro = masters[name]
        if macro.block:
            macro_area += macro.width * macro.height
            continue
        if macro.physical:
            physical += 1
            continue
        box = component.box(macro)
        piece = box.clip(region)
        if piece is not None:
            inside += piece.area
            cells_inside += 1
        if piece is None or piece.area < box.area:
            outside += box.area - (piece.area if piece else 0.0)
            cells_outside += piece is None
    if placeable <= 0 or cells_inside == 0:
        print(f"check_utilization: no placeable area or no cell in the region {region}", file=sys.stderr)
        return 2

    utilization = inside / placeable
    what = "center region" if args.level == "top" else "core less macros and halos"
    print(f"{layout.design}: {what} {region.width:.3f} x {region.height:.3f} um, placeable {placeable:.1f} um2")
    print(f"logic cells {cells_inside}, {inside:.1f} um2 ({physical} taps, endcaps, fillers and decaps not counted)")
    if args.level == "top":
        print(f"outside the center region: {cells_outside} cells, {outside:.1f} um2 (channels and end strips, not counted)")
    else:
        core = Rect(min(r.rect.x1 for r in layout.rows), min(r.rect.y1 for r in layout.rows),
                    max(r.rect.x2 for r in layout.rows), max(r.rect.y2 for r in layout.rows))
        print(f"at the outline (cells and macros over the core): {100 * (inside + macro_area) / core.area:.1f}%")
    verdict = args.min <= utilization <= args.max
    print(f"{'PASS' if verdict else 'FAIL'}: utilization {100 * utilization:.1f}%, "
          f"bounds {100 * args.min:.0f}% to {100 * args.max:.0f}%")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
