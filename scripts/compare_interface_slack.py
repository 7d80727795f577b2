#!/usr/bin/env python3
"""Compare the top's interface slacks through the shard's Liberty view with those through its netlist."""

import argparse
import sys
from pathlib import Path

CHECKS = {"slow": "setup", "fast": "hold"}


def read_table(path):
    """{(direction, copy): (paths, worst_ps, startpoint, endpoint)} from an interface_slack table."""
    rows = {}
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or fields[0] not in ("into", "out"):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        direction, copy, paths, worst, start, end = fields
        rows[(direction, copy)] = (int(paths), float(worst), start, end)
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def read_pins(path):
    """{pin: (worst_ps, from_port)} from an interface_slack pin table."""
    pins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        pins[fields[0]] = (float(fields[1]), fields[2] == "1")
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "VIEW", "NETLIST"),
                        help="a corner and its tables with the shards as views and as netlists")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference that passes (ps)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"Interface slack of fcor through the shard's Liberty view against its netlist, written by "
             f"scripts/compare_interface_slack.py (tolerance {args.tolerance:.1f} ps)", "",
             f"{'corner':<7}{'check':<7}{'direction':<10}{'copy':<10}{'view_ps':>9}{'netlist_ps':>11}"
             f"{'difference_ps':>14}  worst path through the netlist"]
    faults = []
    summary = {}
    for corner, view_path, netlist_path in args.pair:
        if corner not in CHECKS:
            faults.append(f"unknown corner {corner}")
            continue
        try:
            view = read_table(view_path)
            netlist = read_table(netlist_path)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        if set(view) != set(netlist):
            faults.append(f"{corner}: the tables name different copies or directions")
            continue
        for key in sorted(netlist, key=lambda item: (item[0], item[1])):
            direction, copy = key
            view_slack = view[key][1]
            netlist_slack = netlist[key][1]
            difference = view_slack - netlist_slack
            mark = "" if abs(difference) <= args.tolerance else "  over"
            lines.append(f"{corner:<7}{CHECKS[corner]:<7}{direction:<10}{copy:<10}{view_slack:9.1f}{netlist_slack:11.1f}"
                         f"{difference:+14.1f}  {netlist[key][2]} -> {netlist[key][3]}{mark}")
            if mark:
                faults.append(f"{corner} {CHECKS[corner]} {direction} {copy}: view {view_slack:.1f} ps, "
                              f"netlist {netlist_slack:.1f} ps, difference {difference:+.1f} ps")
            worst = summary.setdefault((corner, direction), [None, None, 0.0])
            worst[0] = view_slack if worst[0] is None else min(worst[0], view_slack)
            worst[1] = netlist_slack if worst[1] is None else min(worst[1], netlist_slack)
            worst[2] = max(worst[2], abs(difference))

    # every input pin of every copy, reached from the top's registers or another copy
    pin_lines = ["", "Input pins of every copy (ps): count compared, largest difference each way, and over the tolerance",
                 f"{'corner':<7}{'check':<7}{'pins':>6}{'over':>6}  {'view lower':<44}  view higher"]
    for corner, view_path, netlist_path in args.pair:
        if corner not in CHECKS:
            continue
        try:
            view_pins = read_pins(view_path + ".pins")
            netlist_pins = read_pins(netlist_path + ".pins")
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        names = sorted(name for name in view_pins if name in netlist_pins and not view_pins[name][1])
        if not names:
            faults.append(f"{corner}: no input pin in both pin tables")
            continue
        missing = sorted(name for name in view_pins if name not in netlist_pins and not view_pins[name][1])
        if missing:
            faults.append(f"{corner}: {len(missing)} input pins timed through the view have no slack through the "
                          f"netlist, first {missing[0]}")
        differences = sorted((view_pins[name][0] - netlist_pins[name][0], name) for name in names)
        over = [(difference, name) for difference, name in differences if abs(difference) > args.tolerance]
        lowest, highest = differences[0], differences[-1]
        pin_lines.append(f"{corner:<7}{CHECKS[corner]:<7}{len(names):6d}{len(over):6d}  "
                         f"{lowest[0]:+6.1f} {lowest[1]:<37}  {highest[0]:+6.1f} {highest[1]}")
        if over:
            faults.append(f"{corner} {CHECKS[corner]}: {len(over)} of {len(names)} input pins differ by more than "
                          f"the tolerance, from {lowest[0]:+.1f} ps ({lowest[1]}) to {highest[0]:+.1f} ps ({highest[1]})")
    lines += pin_lines

    lines += ["", "Worst of the six copies (ps)",
              f"{'corner':<7}{'check':<7}{'direction':<10}{'view_ps':>9}{'netlist_ps':>11}{'difference_ps':>14}{'largest_copy_ps':>16}"]
    for (corner, direction), (view_slack, netlist_slack, largest) in sorted(summary.items()):
        lines.append(f"{corner:<7}{CHECKS[corner]:<7}{direction:<10}{view_slack:9.1f}{netlist_slack:11.1f}"
                     f"{view_slack - netlist_slack:+14.1f}{largest:16.1f}")
    lines.append("")
    lines += [f"FAIL  {fault}" for fault in faults] or ["PASS  every copy and input pin within the tolerance"]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
