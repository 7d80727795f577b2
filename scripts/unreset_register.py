#!/usr/bin/env python3
"""Copy of a netlist in which one flip-flop has no reset: its D input is fed from its own QN."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="register name as the RTL gives it (u_sketch.init_done)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # A kept register is named after the RTL, with the synthesis suffix after a dollar sign.
    text = Path(args.netlist).read_text()
    instance = re.compile(r"^\s*\w+\s+\\?" + re.escape(args.register) + r"(?:\$\S*)?\s+\((.*?)\);", re.M | re.S)
    found = list(instance.finditer(text))
    if len(found) != 1:
        print(f"FAIL: {len(found)} flip-flops named {args.register} in {args.netlist}")
        return 1

    start, end = found[0].span(1)
    pins = found[0].group(1)
    output = re.search(r"\.QN\(\s*(\\\S+ |[^()\s]+)\s*\)", pins)
    data = re.search(r"\.D\(\s*(\\\S+ |[^()\s]+)\s*\)", pins)
    if not (output and data):
        print(f"FAIL: {args.register} has no connected D and QN pins")
        return 1

    pins = pins[:data.start()] + f".D({output.group(1)})" + pins[data.end():]
    Path(args.out).write_text(text[:start] + pins + text[end:])
    print(f"{args.register}: D takes its own QN ({output.group(1).strip()}) in place of {data.group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
