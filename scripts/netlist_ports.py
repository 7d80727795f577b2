#!/usr/bin/env python3
"""Turn output ports of a gate-level netlist's top module into internal wires."""

import argparse
import re
import sys


def remove_ports(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no module {top}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        raise ValueError(f"module {top} has no end")
    ports = [port.strip() for port in header.group(1).split(",")]
    body = text[header.end():body_end]

    for name in names:
        if ports.count(name) != 1:
            raise ValueError(f"{top} has no port {name}")
        ports.remove(name)

        # The declaration keeps its range and becomes a wire, unless a wire is declared already.
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;[ \t]*\n", re.M)
        found = declaration.findall(body)
        if len(found) != 1:
            raise ValueError(f"{top}: {len(found)} output declarations of {name}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", re.M)
        if wire.search(body):
            body = declaration.sub("", body)
        else:
            body = declaration.sub(lambda m: f"{m.group(1)}wire {m.group(2) or ''}{name};\n", body)

    port_list = ",\n    ".join(ports)
    return text[:header.start()] + f"module {top}(\n    {port_list});" + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove", action="append", required=True, metavar="PORT")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    try:
        text = remove_ports(text, args.top, args.remove)
    except ValueError as error:
        print(f"netlist_ports: {args.netlist}: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"netlist_ports: {args.out}: {', '.join(args.remove)} made internal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
