#!/usr/bin/env python3
"""Change the gate that drives one output port of a netlist, for the checks' bad inputs."""

import argparse
import re
import sys
from pathlib import Path

SWAP = {"BUF": "INV", "INV": "BUF"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True, help="output bit, such as alert_data[17]")
    parser.add_argument("--change", choices=("invert", "cut"), required=True,
                        help="invert: the driving buffer becomes an inverter (or the inverter a buffer); "
                             "cut: the driver's output goes to a net of its own and the port is left undriven")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    connection = re.compile(r"\.Y\(" + re.escape(args.port) + r"\)")
    instances = [match for match in re.finditer(r"^ (\w+) (\S+) \((.*?)\);", text, re.M | re.S)
                 if connection.search(match.group(3))]
    if len(instances) != 1:
        print(f"change_port_gate: {len(instances)} cells drive {args.port} at their Y pin, not one", file=sys.stderr)
        return 1
    found = instances[0]
    master, name, pins = found.groups()

    if args.change == "invert":
        kind = re.match(r"(BUF|INV)(x\d+)", master)
        if not kind:
            print(f"change_port_gate: {args.port} is driven by {master} {name}, neither buffer nor inverter",
                  file=sys.stderr)
            return 1
        new_master = SWAP[kind.group(1)] + master[len(kind.group(1)):]
        new_pins = pins
    else:
        new_master = master
        new_pins = connection.sub(".Y(change_port_gate_cut)", pins)
    changed = f" {new_master} {name} ({new_pins});"
    if args.change == "cut":
        changed = " wire change_port_gate_cut;\n" + changed
    Path(args.out).write_text(text[:found.start()] + changed + text[found.end():])
    print(f"change_port_gate: {name} ({master}) driving {args.port}: {args.change}, now {new_master}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
