#!/usr/bin/env python3
"""Hold the placed or routed top and its flow settings to the top's floorplan: shard row, orientations, center region, channels, pins and layers."""

import argparse
import re
import sys
from pathlib import Path

from check_channels import CENTER, SHARDS, channels, judge, shard_outlines
from layout_reader import LayoutError, read_def, read_lefs

TOP_LAYER = "M7"
CHANNEL_LIMIT = 12.0
ASPECT = 5.0
ASPECT_TOLERANCE = 0.05
SITE = 0.054

# pin edges; the descriptor and alert pins must also stand over the center region
EDGES = [
    (r"^desc_", "north"), (r"^alert_", "south"),
    (r"^(reg_|core_clk$|core_rst_n$|test_mode$|scan_en$|scan_in|scan_out)", "west"),
]
SUPPLIES = {"VDD", "VSS"}
PLAN_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def make_vars(path, values=None):
    """Variables of a make file and the files it includes, with $(NAME) expanded."""
    values = {} if values is None else values
    path = Path(path)
    values.setdefault("PROJECT_DIR", str(path.resolve().parent.parent.parent))
    text = re.sub(r"\\\n", " ", path.read_text())

    def expand(value):
        return re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), m.group(0)), value)

    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        include = re.match(r"-?include\s+(.+)", line)
        if include:
            target = expand(include.group(1).strip())
            if not Path(target).is_file():
                raise LayoutError(f"{path} includes {target}, which is missing")
            make_vars(target, values)
            continue
        found = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if found and found.group(1) != "PROJECT_DIR":
            values[found.group(1)] = expand(found.group(2).strip())
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF (for the site) and the shard's view")
    parser.add_argument("--config", required=True, help="the top's config.mk")
    parser.add_argument("--shard-def", help="the shard's own DEF, whose outline the view must match")
    args = parser.parse_args()

    failures = []

    def check(item, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
        if not ok:
            failures.append(item)

    try:
        settings = make_vars(args.config)
        macros, sites = read_lefs(args.lef)
        layout = read_def(args.def_file, sites)
        boxes = shard_outlines(layout, macros)
        outline = {name: float(settings[name]) for name in ("FCOR_SHARD_WIDTH", "FCOR_SHARD_HEIGHT", "FCOR_CENTER_WIDTH")}
        shard_die = read_def(args.shard_def).die if args.shard_def else None
    except (OSError, LayoutError) as error:
        print(f"check_top_floorplan: cannot read the inputs: {error}", file=sys.stderr)
        return 2
    except (KeyError, ValueError) as error:
        print(f"check_top_floorplan: the outline settings lack {error}", file=sys.stderr)
        return 2
    die = layout.die

    # routing layers
    top = settings.get("MAX_ROUTING_LAYER", "")
    check("routing layers", re.fullmatch(r"M\d", top) is not None and int(top[1:]) <= int(TOP_LAYER[1:]),
          f"MAX_ROUTING_LAYER {top or 'unset'}, limit {TOP_LAYER}")

    # strip
    aspect = die.width / die.height
    check("strip", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"{die.width:.3f} x {die.height:.3f} um, {aspect:.2f}:1 (plan {ASPECT:g}:1)")

    # shard view against the outline that the top was drawn for
    view = macros["fcor_shard"]
    check("shard view", abs(view.width - outline["FCOR_SHARD_WIDTH"]) < 1e-3 and abs(view.height - outline["FCOR_SHARD_HEIGHT"]) < 1e-3,
          f"{view.width:.3f} x {view.height:.3f} um, outline {outline['FCOR_SHARD_WIDTH']:.3f} x {outline['FCOR_SHARD_HEIGHT']:.3f} um")

    # A view older than the shard's layout would place stale outlines.
    if shard_die is not None:
        check("shard layout", abs(view.width - shard_die.width) < 1e-3 and abs(view.height - shard_die.height) < 1e-3,
              f"view {view.width:.3f} x {view.height:.3f} um, shard DEF {shard_die.width:.3f} x {shard_die.height:.3f} um")

    # one row, west to east, R0 west of the center and MY east of it
    bottoms = {round(box.y1, 3) for box in boxes.values()}
    check("shard row", len(bottoms) == 1, "bottom edges at " + ", ".join(f"{y:.3f}" for y in sorted(bottoms)) + " um")
    order = sorted(SHARDS, key=lambda name: boxes[name].x1)
    check("shard order", order == SHARDS, "west to east " + ", ".join(order))
    middle = (die.x1 + die.x2) / 2
    wrong = []
    for index, name in enumerate(SHARDS):
        orient = PLAN_ORIENTATIONS[layout.components[name].orient]
        wanted, west = ("R0", True) if index < 3 else ("MY", False)
        side_ok = boxes[name].x2 <= middle if west else boxes[name].x1 >= middle
        if orient != wanted or not side_ok:
            side = "west half" if boxes[name].x2 <= middle else "east half" if boxes[name].x1 >= middle else "middle"
            wrong.append(f"{name} is {orient} in the {side}, plan {wanted} in the {'west' if west else 'east'} half")
    check("shard orientations", not wrong,
          "u_shard0 to u_shard2 R0 in the west half, u_shard3 to u_shard5 MY in the east half"
          + (f" ({'; '.join(wrong)})" if wrong else ""))

    # center region: between u_shard2 and u_shard3, inside the middle third
    left, right = boxes[CENTER[0]].x2, boxes[CENTER[1]].x1
    band_bottom = min(box.y1 for box in boxes.values())
    band_top = max(box.y2 for box in boxes.values())
    third = die.width / 3
    check("center region", left >= die.x1 + third and right <= die.x2 - third,
          f"{left:.3f} to {right:.3f} um, middle third {die.x1 + third:.3f} to {die.x2 - third:.3f} um")

    # Rows in the shard band may lie only in the center region and the end strips, so
    # that no top cell goes into a gap or under a shard.
    west_end, east_end = boxes[SHARDS[0]].x1, boxes[SHARDS[-1]].x2
    stray, center_rows = [], []
    for row in layout.rows:
        box = row.rect
        if box.y2 <= band_bottom + 1e-6 or box.y1 >= band_top - 1e-6:
            continue
        if box.x1 >= left - 1e-6 and box.x2 <= right + 1e-6:
            center_rows.append(box)
        elif box.x2 > west_end + 1e-6 and box.x1 < east_end - 1e-6:
            stray.append(row.name)
    check("band rows", not stray and center_rows,
          f"{len(center_rows)} rows in the center region, {len(stray)} over shards or gaps"
          + (f" ({', '.join(stray[:3])})" if stray else ""))
    if center_rows:
        span = max(box.x2 for box in center_rows) - min(box.x1 for box in center_rows)
        check("center width", span >= outline["FCOR_CENTER_WIDTH"] - SITE - 1e-6,
              f"rows {span:.3f} um wide, outline {outline['FCOR_CENTER_WIDTH']:.3f} um")

    # top cells clear of the shards
    over = []
    for name, component in layout.components.items():
        if component.master == "fcor_shard" or not component.placed:
            continue
        macro = macros.get(component.master)
        if macro is None:
            continue
        cell = component.box(macro)
        if any(cell.clip(box) for box in boxes.values()):
            over.append(name)
    unknown = sum(1 for c in layout.components.values() if c.master not in macros)
    check("cells clear of shards", not over and not unknown,
          f"{len(over)} top cells over a shard, {unknown} cells of masters in no LEF given"
          + (f" ({', '.join(over[:3])})" if over else ""))

    # channels
    widths = channels(layout, boxes)
    misses = judge(widths, CHANNEL_LIMIT)
    check("channels", not misses, "; ".join(misses) if misses else
          ", ".join(f"{name} {widest:.3f}" for name, widest, _ in widths) + " um")

    # pins
    def edge_of(x, y):
        return ("west" if x <= die.x1 + 0.5 else "east" if x >= die.x2 - 0.5 else
                "south" if y <= die.y1 + 0.5 else "north" if y >= die.y2 - 0.5 else "inside")

    misplaced, unplanned, signal = [], [], 0
    for name, ports in sorted(layout.pins.items()):
        if name in SUPPLIES:
            continue
        signal += 1
        if len(ports) != 1:
            misplaced.append(f"{name} has {len(ports)} placed ports")
            continue
        x, y = ports[0][0], ports[0][1]
        rule = next((edge for pattern, edge in EDGES if re.match(pattern, name)), None)
        if rule is None:
            unplanned.append(name)
        elif edge_of(x, y) != rule:
            misplaced.append(f"{name} on {edge_of(x, y)}, plan {rule}")
        elif rule in ("north", "south") and not left <= x <= right:
            misplaced.append(f"{name} at x {x:.3f}, outside the center region")
    check("pins", signal > 0 and not misplaced and not unplanned,
          f"{signal} signal pins" + (", " + "; ".join(misplaced[:4]) if misplaced else "")
          + (f", no planned edge for {', '.join(unplanned[:4])}" if unplanned else ""))

    if failures:
        print(f"FAIL: {len(failures)} of the top's floorplan targets missed")
        return 1
    print("PASS: the top's floorplan targets are met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
