#!/usr/bin/env python3
"""Fail if a netlist, DEF, database listing or library set holds a withdrawn macro."""

import argparse
import gzip
import sys
from pathlib import Path

WITHDRAWN = [b"fakeregfile_128x64"]


def contents(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", help="files, or folders searched whole")
    args = parser.parse_args()

    files = []
    for name in args.paths:
        path = Path(name)
        if path.is_dir():
            found = sorted(item for item in path.rglob("*") if item.is_file())
            if not found:
                print(f"check_withdrawn: {path} holds no file", file=sys.stderr)
                return 2
            files += found
        elif path.is_file():
            files.append(path)
        else:
            print(f"check_withdrawn: {path} does not exist", file=sys.stderr)
            return 2

    hits = 0
    for path in files:
        try:
            data = contents(path)
        except OSError as error:
            print(f"check_withdrawn: cannot read {path}: {error}", file=sys.stderr)
            return 2
        if not data:
            print(f"check_withdrawn: {path} is empty", file=sys.stderr)
            return 2
        for macro in WITHDRAWN:
            for number, line in enumerate(data.splitlines(), 1):
                if macro in line:
                    hits += 1
                    print(f"{path}:{number}: withdrawn macro {macro.decode()}: {line.decode(errors='replace').strip()[:100]}")

    if hits:
        print(f"FAIL: {hits} reference(s) to a withdrawn macro in {len(files)} file(s)")
        return 1
    print(f"PASS: no withdrawn macro in {len(files)} file(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
