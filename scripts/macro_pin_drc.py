#!/usr/bin/env python3
"""M4 width rules of the kit at every SRAM macro, judged with the macros' LEF pins drawn."""

import argparse
import re
import sys

import klayout.db as db

# M4 drawing layer of the kit's layer map (M4 : 40/0)
M4_LAYER = db.LayerInfo(40, 0)
LEF_LAYER = "M4"
RULES = ("M4.W.1", "M4.W.2", "M4.W.3", "M4.W.5")

# Markers are kept only where they touch a window, and the metal is taken from a larger
# context, so that edges cut at the context border (at most 0.481 um into it) never count.
CONTEXT_UM = 1.0


class InputError(Exception):
    pass


def read_lef(path):
    """Size and M4 pin shapes (in microns) of each macro of one LEF file."""
    try:
        with open(path) as handle:
            text = re.sub(r"#[^\n]*", "", handle.read())
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    tokens = re.findall(r";|[^\s;]+", text)

    macros = {}
    macro = None
    pin = None
    in_port = False
    in_obs = False
    layer = None
    index = 0

    def statement(start):
        end = tokens.index(";", start)
        return tokens[start:end], end + 1

    try:
        while index < len(tokens):
            word = tokens[index]
            if word == "PROPERTYDEFINITIONS":
                index = tokens.index("PROPERTYDEFINITIONS", index + 1) + 1
            elif macro is None:
                if word == "MACRO":
                    macro = {"name": tokens[index + 1], "size": None, "pins": []}
                    index += 2
                elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "UNITS"):
                    if word == "UNITS":
                        index = tokens.index("UNITS", index + 1) + 1
                    else:
                        index = statement(index)[1]
                elif word == "END":
                    index += 2
                else:
                    index = statement(index)[1]
            elif word == "PIN" and pin is None:
                pin = tokens[index + 1]
                index += 2
            elif word == "PORT":
                in_port = True
                layer = None
                index += 1
            elif word == "OBS":
                in_obs = True
                layer = None
                index += 1
            elif word == "END":
                if in_port or in_obs:
                    in_port = in_obs = False
                    index += 1
                elif pin is not None:
                    pin = None
                    index += 2
                else:
                    if macro["size"] is None:
                        raise InputError(f"{path}: macro {macro['name']} has no SIZE")
                    macros[macro["name"]] = macro
                    macro = None
                    index += 2
            else:
                fields, index = statement(index)
                if word == "SIZE":
                    macro["size"] = (float(fields[1]), float(fields[3]))
                elif word in ("ORIGIN", "FOREIGN"):
                    offset = [float(value) for value in fields[1 + (word == "FOREIGN"):][:2]]
                    if any(offset):
                        raise InputError(f"{path}: {word} offset of {macro['name']} is not supported")
                elif word == "LAYER":
                    layer = fields[1]
                elif word in ("RECT", "POLYGON") and in_port and layer == LEF_LAYER:
                    values = [float(value) for value in fields[1:] if value != "MASK"]
                    if fields[1] == "MASK":
                        values = values[1:]
                    points = list(zip(values[0::2], values[1::2]))
                    if word == "RECT":
                        macro["pins"].append(db.DBox(*points[0], *points[1]))
                    else:
                        macro["pins"].append(db.DPolygon([db.DPoint(x, y) for x, y in points]))
    except (ValueError, IndexError) as error:
        raise InputError(f"{path}: cannot parse near token {index}: {error}")
    if macro is not None or pin is not None:
        raise InputError(f"{path}: ends inside macro {macro['name'] if macro else ''}")
    if not macros:
        raise InputError(f"{path}: no macro")
    return macros


def read_layout(path):
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    layer_map.map(M4_LAYER, 0)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    return layout


def placements(layout, cell_index, top_index, memo):
    """Transformations of one cell into the top, each with the top-level instance that holds it."""
    if cell_index == top_index:
        return [(db.ICplxTrans(), None)]
    if cell_index in memo:
        return memo[cell_index]
    found = []
    for parent in layout.cell(cell_index).each_parent_inst():
        instance = parent.child_inst().cell_inst
        for outer, copy in placements(layout, parent.parent_cell_index(), top_index, memo):
            for inner in instance.each_cplx_trans():
                found.append((outer * inner, copy if copy is not None else (cell_index, inner)))
    memo[cell_index] = found
    return found


def copy_label(layout, top, copy, masters):
    if copy is None or layout.cell(copy[0]).name in masters:
        return top.name
    cell_index, trans = copy
    orientation = str(trans.s_trans()).split()[0]
    return (f"{layout.cell(cell_index).name} {orientation} at "
            f"({trans.disp.x * layout.dbu:.3f}, {trans.disp.y * layout.dbu:.3f})")


def width_markers(metal, dbu):
    """Markers of each rule, as edges or polygons."""
    def units(nm):
        return round(nm * 0.001 / dbu)

    projection = db.Region.Projection
    markers = {}

    markers["M4.W.1"] = [pair.first for pair in
                         metal.width_check(units(24), False, projection).with_angle(0, False).each()]

    markers["M4.W.2"] = list(metal.sized(0, -units(240), 2).sized(0, units(240), 2).each())

    # Vertical edges of shapes narrower than 481 nm in x, at an even multiple of 24 nm long
    vertical = metal.width_check(units(481), False, projection).edges().with_angle(90, False)
    even = db.Edges()
    for multiple in range(2, 21, 2):
        even += vertical.with_length(units(24 * multiple), False)
    markers["M4.W.3"] = list(even.each())

    markers["M4.W.5"] = list(metal.width_check(units(44), False, projection).edges().with_angle(90, False).each())
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the level's GDS, hardened blocks merged")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files of the SRAM macros")
    parser.add_argument("--report", required=True, help="marker report to write")
    parser.add_argument("--top", help="top cell (default: the only top cell that holds an SRAM)")
    parser.add_argument("--halo", type=float, default=0.5, help="window around each macro, um")
    parser.add_argument("--no-pins", action="store_true", help="leave the macros' pins undrawn")
    args = parser.parse_args()

    try:
        masters = {}
        for path in args.lef:
            masters.update(read_lef(path))
        layout = read_layout(args.gds)
    except InputError as error:
        print(f"FAIL  macro pin DRC: {error}")
        return 2
    dbu = layout.dbu

    # SRAM placements under the top
    placed = {name: macro for name, macro in masters.items() if layout.cell(name) is not None}
    tops = [cell for cell in layout.top_cells() if args.top in (None, cell.name)]
    found = {}
    for top in tops:
        memo = {}
        found[top.cell_index()] = [(name, trans, copy) for name in placed
                                   for trans, copy in placements(layout, layout.cell(name).cell_index(),
                                                                 top.cell_index(), memo)]
    holding = [index for index, entries in found.items() if entries]
    if len(holding) != 1:
        names = ", ".join(layout.cell(index).name for index in holding) or "none"
        print(f"FAIL  macro pin DRC: need exactly one top cell holding an SRAM of {', '.join(masters)}, "
              f"found {names}")
        return 2
    top = layout.cell(holding[0])

    windows = []
    for name, trans, copy in found[top.cell_index()]:
        width, height = placed[name]["size"]
        footprint = trans * db.DBox(0, 0, width, height).to_itype(dbu)
        origin = trans * db.Point(0, 0)
        windows.append({
            "box": footprint.enlarged(round(args.halo / dbu)),
            "context": footprint.enlarged(round((args.halo + CONTEXT_UM) / dbu)),
            "copy": copy_label(layout, top, copy, masters),
            "macro": f"{name} at ({origin.x * dbu:.3f}, {origin.y * dbu:.3f})",
        })
    context = db.Region([window["context"] for window in windows])

    m4 = layout.find_layer(M4_LAYER)
    if m4 is None:
        m4 = layout.layer(M4_LAYER)
    own_metal = db.Region(db.RecursiveShapeIterator(layout, top, m4, context, False)) & context
    if own_metal.is_empty():
        print(f"FAIL  macro pin DRC: no M4 shape of {args.gds} at any of {len(windows)} SRAM placements")
        return 2

    # Draw pins into the empty SRAM cells
    pin_counts = {}
    for name, macro in placed.items():
        cell = layout.cell(name)
        if not args.no_pins:
            if not macro["pins"]:
                print(f"FAIL  macro pin DRC: {name} has no {LEF_LAYER} pin shape in its LEF")
                return 2
            for shape in macro["pins"]:
                cell.shapes(m4).insert(shape)
        pin_counts[name] = cell.shapes(m4).size()

    metal = db.Region(db.RecursiveShapeIterator(layout, top, m4, context, False)) & context
    markers = width_markers(metal, dbu)

    # A pin that no wire of the layout reaches is judged as the macro's own geometry: its
    # markers are listed apart and do not fail the check.
    floating = list(metal.not_interacting(own_metal).each())

    kept = []
    pin_only = []
    for rule in RULES:
        for shape in markers[rule]:
            box = shape.bbox()
            window = next((window for window in windows if window["box"].touches(box)), None)
            if window is None:
                continue
            if any(polygon.bbox().touches(box) and polygon.touches(shape) for polygon in floating):
                pin_only.append((rule, box, window))
            else:
                kept.append((rule, box, window))

    copies = sorted({window["copy"] for window in windows})
    per_rule = {rule: 0 for rule in RULES}
    per_copy = {copy: {rule: 0 for rule in RULES} for copy in copies}
    for rule, box, window in kept:
        per_rule[rule] += 1
        per_copy[window["copy"]][rule] += 1

    summary = [
        f"gds      {args.gds}",
        f"top      {top.name}",
        f"lef      {' '.join(args.lef)}",
        f"pins     {'not drawn' if args.no_pins else 'LEF pin ports on ' + LEF_LAYER + ' drawn, OBS not drawn'}",
        f"halo     {args.halo:.3f} um",
        f"macros   " + ", ".join(f"{name} ({sum(1 for window in windows if window['macro'].startswith(name + ' '))} "
                                 f"placements, {pin_counts[name]} shapes)" for name in placed),
        f"metal    {own_metal.count()} M4 polygons of the layout near the macros, {len(floating)} pin shapes "
        f"that none reaches",
        "",
        "markers per rule",
    ]
    summary += [f"  {rule:8} {per_rule[rule]}" for rule in RULES]
    summary += ["", "markers per copy", "  " + " ".join(f"{rule:>8}" for rule in RULES) + "  copy"]
    summary += ["  " + " ".join(f"{per_copy[copy][rule]:8}" for rule in RULES) + f"  {copy}" for copy in copies]

    def listing(entries):
        return [f"{rule} {box.left * dbu:.4f} {box.bottom * dbu:.4f} {box.right * dbu:.4f} {box.top * dbu:.4f}"
                f" | {window['copy']} | {window['macro']}" for rule, box, window in entries]

    summary += ["", f"markers on pins that no wire reaches, not counted: {len(pin_only)}"]
    summary += [f"  {rule:8} {sum(1 for entry in pin_only if entry[0] == rule)}" for rule in RULES]
    lines = summary + ["", "markers (rule, x1 y1 x2 y2 in um, copy, macro)"] + listing(kept)
    lines += ["", "markers on pins that no wire reaches"] + listing(pin_only)
    if kept:
        verdict = (f"FAIL  macro pin DRC: {len(kept)} markers ("
                   + ", ".join(f"{rule} {per_rule[rule]}" for rule in RULES if per_rule[rule])
                   + f") at {len(windows)} SRAM placements")
    else:
        verdict = f"PASS  macro pin DRC: no M4 width marker at {len(windows)} SRAM placements"
        if pin_only:
            verdict += f" ({len(pin_only)} on pins that no wire reaches, listed apart)"
    lines.append(verdict)
    try:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"FAIL  macro pin DRC: cannot write {args.report}: {error}")
        return 2

    print("\n".join(summary))
    print(verdict)
    return 1 if kept else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  macro pin DRC: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
