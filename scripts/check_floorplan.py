#!/usr/bin/env python3
"""Hold a placed shard and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

SITE = 0.054
ROW = 0.27
TOP_LAYER = "M6"
CHAINS = 8
SCAN_FLOPS = re.compile(r"^SDFH")
PLAIN_FLOPS = re.compile(r"^(DFFHQN|DFFHQx|DFFLQ|DHL|DLL)")

# pin edges in the R0 frame: west is the outer edge
EDGES = [
    (r"^src_", "north"), (r"^dst_", "south"), (r"^core_clk$", "north"),
    (r"^(alert_in_|mgmt_req_out_|mgmt_rsp_in_|scan_in)", "west"),
    (r"^(alert_out_|mgmt_req_in_|mgmt_rsp_out_|scan_out)", "east"),
]
PAIRS = [("alert_in_", "alert_out_"), ("mgmt_req_out_", "mgmt_req_in_"),
         ("mgmt_rsp_in_", "mgmt_rsp_out_"), ("scan_in", "scan_out")]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name] = (master, (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None,
                            "HALO" in rest)
    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S).group(1)
    for entry in section.split(";\n"):
        found = re.search(r"-\s+(\S+)\s.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if found:
            pins[found.group(1)] = (int(found.group(2)) / units, int(found.group(3)) / units)
    rows = [int(v) / units for v in re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+)", text)[0]] if "\nROW " in text else None
    chains = re.search(r"\nSCANCHAINS (\d+)", text)
    return die, components, pins, rows, int(chains.group(1)) if chains else 0


def make_vars(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if found:
            values[found.group(1)] = found.group(2).strip()
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs, for their sizes")
    parser.add_argument("--scan-def", help="the chain list (SCANCHAINS) when it is not in the DEF")
    args = parser.parse_args()

    failures = []

    def check(item, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
        if not ok:
            failures.append(item)

    try:
        die, components, pins, origin, chains = read_def(args.def_file)
        if args.scan_def:
            found = re.search(r"\nSCANCHAINS (\d+)", Path(args.scan_def).read_text())
            chains = int(found.group(1)) if found else 0
        settings = make_vars(args.config)
    except (OSError, AttributeError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    sizes = {}
    for lef in args.lef:
        for macro, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", Path(lef).read_text(), re.S | re.M):
            sizes[macro] = (float(width), float(height))

    # routing layers
    top = settings.get("MAX_ROUTING_LAYER", "")
    check("routing layers", top != "" and int(top[1:]) <= int(TOP_LAYER[1:]),
          f"MAX_ROUTING_LAYER {top or 'unset'}, limit {TOP_LAYER}")

    # macros: orientation by the data-flow plan, placement grid, inside the core
    width, height = die[2] - die[0], die[3] - die[1]
    macros = {name: value for name, value in components.items() if value[0] in sizes}
    check("macro count", len(macros) == 19, f"{len(macros)} macros")
    for name, (master, place, halo) in sorted(macros.items()):
        if place is None:
            check(f"macro {name}", False, "not placed")
            continue
        x, y, orientation = place
        bank = re.search(r"gen_row\\?\[(\d)\\?\]", name)
        wanted = ("FN" if int(bank.group(1)) % 2 == 0 else "N") if bank else "N"
        on_grid = abs(x / SITE - round(x / SITE)) < 1e-3 and abs(y / ROW - round(y / ROW)) < 1e-3
        macro_width, macro_height = sizes[master]
        inside = x >= 0 and y >= 0 and x + macro_width <= width and y + macro_height <= height
        check(f"macro {name}", orientation == wanted and on_grid and inside and halo,
              f"{orientation} (plan {wanted}), grid {'yes' if on_grid else 'no'}, inside {'yes' if inside else 'no'}, halo {'yes' if halo else 'no'}")

    # pins on their planned edges
    def edge_of(x, y):
        return "west" if x <= 0.5 else "east" if x >= width - 0.5 else "south" if y <= 0.5 else "north" if y >= height - 0.5 else "inside"

    misplaced = []
    for name, (x, y) in sorted(pins.items()):
        for pattern, edge in EDGES:
            if re.match(pattern, name) and edge_of(x, y) != edge:
                misplaced.append(f"{name} on {edge_of(x, y)}, plan {edge}")
    check("pin edges", not misplaced and len(pins) > 0, f"{len(pins)} pins" + (", " + "; ".join(misplaced[:5]) if misplaced else ""))

    # chain ports at matching heights, so abutting copies connect straight
    mismatched = []
    for west, east in PAIRS:
        for name, (x, y) in pins.items():
            if name.startswith(west):
                twin = east + name[len(west):]
                if twin not in pins or abs(pins[twin][1] - y) > 1e-3:
                    mismatched.append(name)
    check("matching heights", not mismatched, f"{len(mismatched)} chain pins without a twin at their height" +
          (f" ({', '.join(mismatched[:3])})" if mismatched else ""))

    clock = pins.get("core_clk")
    check("clock pin", clock is not None and abs(clock[0] - width / 2) < 1.0 and edge_of(*clock) == "north",
          f"core_clk at x {clock[0]:.2f} of {width:.2f}" if clock else "core_clk not placed")

    # scan: every flip-flop swapped, chains stitched
    plain = [name for name, value in components.items() if PLAIN_FLOPS.match(value[0])]
    scan = [name for name, value in components.items() if SCAN_FLOPS.match(value[0])]
    check("scan flip-flops", not plain and scan, f"{len(scan)} scan flip-flops, {len(plain)} plain" +
          (f" ({', '.join(plain[:3])})" if plain else ""))
    check("scan chains", chains == CHAINS, f"{chains} chains in the DEF, plan {CHAINS}")

    if failures:
        print(f"FAIL: {len(failures)} of the floorplan and scan targets missed")
        return 1
    print("PASS: the floorplan and scan targets are met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
