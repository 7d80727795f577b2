#!/usr/bin/env python3
"""Build the flow's macro library set from the installed ASAP7 kit."""

import argparse
import gzip
import json
import os
import re
import shutil
import sys
from pathlib import Path

MACROS = ["fakeregfile_64x64", "fakeram7_64x256"]
WITHDRAWN = ["fakeregfile_128x64"]

# corner tags in the kit's Liberty file names, by role
CORNER_TAGS = {"_SS_": "slow", "_TT_": "typical", "_FF_": "fast"}


def fail(message):
    print(f"build_macro_lib: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def lef_pins(text, macro):
    body = re.search(rf"MACRO {macro}\b(.*?)END {macro}\b", text, re.S)
    if not body:
        fail(f"no MACRO {macro} in its LEF")
    pins = {}
    for name, pin_body in re.findall(r"\n\s*PIN (\S+)(.*?)END \1(?=\s)", body.group(1), re.S):
        use = re.search(r"USE (\w+)", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", pin_body).group(1).lower()
        pins[name] = direction
    return pins


def liberty_pins(text):
    widths = {}
    for name, body in re.findall(r"type\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        width = re.search(r"bit_width\s*:\s*(\d+)", body)
        widths[name] = int(width.group(1))
    pins = {}
    for kind, name, body in re.findall(r"\n\s*(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{(.*?direction\s*:\s*\w+)", text, re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        if kind == "pin":
            pins[name] = direction
            continue
        bus_type = re.search(r"bus_type\s*:\s*(\w+)", body).group(1)
        for bit in range(widths[bus_type]):
            pins[f"{name}[{bit}]"] = direction
    return pins


def corner_of(path):
    for tag, role in CORNER_TAGS.items():
        if tag in path.name:
            return role
    # the kit's SRAM views carry no corner in their names and are characterized at TT only
    text = read_text(path)
    if re.search(r"operating_conditions\s*\(\s*tt", text):
        return "typical"
    fail(f"cannot tell the corner of {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    kit = Path(args.kit)
    out = Path(args.out)
    if not (kit / "lef").is_dir() or not (kit / "lib").is_dir():
        fail(f"no ASAP7 kit at {kit}")

    if out.exists():
        shutil.rmtree(out)
    (out / "lef").mkdir(parents=True)
    (out / "lib").mkdir(parents=True)

    manifest = {"kit": str(kit), "macros": {}}
    for macro in MACROS:
        lef_source = kit / "lef" / f"{macro}.lef"
        if not lef_source.is_file():
            fail(f"the kit has no LEF for {macro}")
        lef_target = out / "lef" / lef_source.name
        shutil.copyfile(lef_source, lef_target)
        lef_signal_pins = lef_pins(read_text(lef_target), macro)

        lib_sources = sorted(path for path in kit.glob("lib/*/*") if re.match(rf"{macro}(_|\.lib)", path.name))
        if not lib_sources:
            fail(f"the kit has no Liberty for {macro}")

        views = {}
        for source in lib_sources:
            corner = corner_of(source)
            if corner in views:
                fail(f"two {corner} Liberty files for {macro}")
            target = out / "lib" / f"{macro}_{corner}.lib"
            target.write_text(read_text(source))
            lib_signal_pins = liberty_pins(target.read_text())
            if lib_signal_pins != lef_signal_pins:
                only_lef = sorted(set(lef_signal_pins.items()) - set(lib_signal_pins.items()))[:5]
                only_lib = sorted(set(lib_signal_pins.items()) - set(lef_signal_pins.items()))[:5]
                fail(f"{macro}: LEF and {source.name} disagree on pins: {only_lef} against {only_lib}")
            views[corner] = str(target)

        manifest["macros"][macro] = {
            "lef": str(lef_target),
            "lib": views,
            "pins": len(lef_signal_pins),
            "typical_only": set(views) == {"typical"},
        }
        corners = ", ".join(sorted(views))
        note = " (typical only: timing is an estimate and takes a 10% derate)" if set(views) == {"typical"} else ""
        print(f"{macro}: LEF, Liberty {corners}{note}, {len(lef_signal_pins)} signal pins")

    for name in WITHDRAWN:
        for path in out.rglob("*"):
            if path.is_file() and name in path.read_text(errors="replace"):
                fail(f"withdrawn macro {name} found in {path}")

    (out / "macros.json").write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"library set written to {out}")


if __name__ == "__main__":
    main()
