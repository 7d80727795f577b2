#!/usr/bin/env python3
"""Judge the top-level bench's runs on a netlist: pass lines, figures against the specification's targets."""

import argparse
import hashlib
import re
import sys
from datetime import datetime, timezone
from pathlib import Path

# (figure, comparison, target); None is a figure that is only reported. Another run needs
# only its cycle count.
FIGURES = {
    "workload": [("random_desc_per_kcycle", ">=", 1000), ("random_stall_cycles", None, None)],
    "flood": [("flood_desc_per_kcycle", ">=", 1000), ("flood_stall_cycles", None, None)],
    "latency": [("alert_latency_cycles", "<=", 24)],
}
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?\d+)$", re.M)
PORT_X_LINE = re.compile(r"^port_x: (\d+) unknown samples on core_clk, (\d+) on reg_clk$", re.M)


def netlist_line(label, path):
    """Path, date and modules of a netlist, for the record."""
    file = Path(path)
    if not file.is_file():
        return f"{label:<8} {path}: missing", False
    data = file.read_bytes()
    text = data.decode(errors="replace")
    modules = re.findall(r"^module (\w+)", text, re.M)
    shards = len(re.findall(r"^\s*fcor_shard\s+\S+\s*\(", text, re.M))
    stamp = datetime.fromtimestamp(file.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")
    digest = hashlib.sha256(data).hexdigest()[:16]
    line = f"{label:<8} {path}  {stamp}  sha256 {digest}  module {' '.join(modules)}"
    if label == "top":
        line += f", {shards} fcor_shard instances"
        usable = modules == ["fcor"] and shards == 6
    else:
        usable = modules == ["fcor_shard"]
    return line, usable


def judge_run(name, folder):
    """Rows of (run, item, value, target, verdict) for one run's folder."""
    rows = []
    work = Path(folder)
    log_file = work / "sim.log"
    exit_file = work / "sim.exit"
    if not log_file.is_file() or not exit_file.is_file():
        return [(name, "run", "no log or exit code", "", "FAIL")]
    log = log_file.read_text(errors="replace")
    exit_code = exit_file.read_text().strip()
    seconds_file = work / "sim.seconds"
    seconds = seconds_file.read_text().strip() if seconds_file.is_file() else "?"

    rows.append((name, "simulator exit", exit_code, "0", "pass" if exit_code == "0" else "FAIL"))
    passed = re.search(r"^BENCH PASS$", log, re.M) is not None
    failures = len(re.findall(r"^BENCH FAIL", log, re.M))
    rows.append((name, "bench verdict", "BENCH PASS" if passed else f"no BENCH PASS, {failures} BENCH FAIL lines",
                 "BENCH PASS", "pass" if passed and failures == 0 else "FAIL"))
    unknown = PORT_X_LINE.findall(log)
    if len(unknown) != 1:
        rows.append((name, "unknown port samples", "no port_x line", "0", "FAIL"))
    else:
        total = int(unknown[0][0]) + int(unknown[0][1])
        rows.append((name, "unknown port samples", str(total), "0", "pass" if total == 0 else "FAIL"))

    figures = {}
    for figure, value in FIGURE_LINE.findall(log):
        if figure in figures:
            rows.append((name, figure, "printed twice", "", "FAIL"))
        figures[figure] = int(value)
    for figure, comparison, target in FIGURES.get(name, [("cycles", None, None)]):
        if figure not in figures:
            rows.append((name, figure, "no FIGURE line", f"{comparison or ''} {target or 'reported'}".strip(), "FAIL"))
            continue
        value = figures[figure]
        if comparison is None:
            rows.append((name, figure, str(value), "reported", "pass"))
        else:
            met = value >= target if comparison == ">=" else value <= target
            rows.append((name, figure, str(value), f"{comparison} {target}", "pass" if met else "FAIL"))
    rows.append((name, "cycles, wall seconds", f"{figures.get('cycles', '?')}, {seconds}", "", ""))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("NAME", "DIR"),
                        help="a run of the bench (+test=NAME) and the folder of its sim.log and sim.exit")
    parser.add_argument("--netlist", nargs=2, action="append", default=[], metavar=("LABEL", "FILE"),
                        help="top or shard, and its netlist")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = 0
    for label, path in args.netlist:
        line, usable = netlist_line(label, path)
        lines.append(line)
        if not usable:
            lines.append(f"FAIL  {label} netlist is not the {'top with six shards' if label == 'top' else 'shard'}")
            failed += 1
    lines.append("")

    rows = []
    for name, folder in args.run:
        rows += judge_run(name, folder)
    header = ("run", "item", "value", "target", "result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(5)]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    failed += sum(1 for row in rows if row[4] == "FAIL")
    lines.append("")
    lines.append("routed bench: PASS" if failed == 0 else f"routed bench: FAIL ({failed} items)")

    text = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    print(text, end="")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
