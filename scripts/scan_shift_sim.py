#!/usr/bin/env python3
"""Scan shift simulation of a placed netlist: bench, cell models, and the check of its trace."""

import argparse
import json
import random
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 8
WINDOW = 256
SCAN_FLOPS = re.compile(r"^SDFH")
CLOCKS = ("core_clk", "reg_clk")


class InputError(Exception):
    pass


def plain(name):
    """An instance name as the netlist and the DEF both spell it, without escapes."""
    return name.replace("\\", "")


def read_chains(def_file):
    text = Path(def_file).read_text()
    found = re.search(r"\nSCANCHAINS (\d+) ;(.*?)\nEND SCANCHAINS", text, re.S)
    if not found:
        raise InputError(f"{def_file} has no SCANCHAINS section")
    chains = {}
    for entry in found.group(2).split(";"):
        if not entry.strip():
            continue
        head = re.search(r"-\s+chain_(\d+)\s", entry)
        start = re.search(r"\+ START PIN (\S+)", entry)
        stop = re.search(r"\+ STOP PIN (\S+)", entry)
        if not (head and start and stop):
            raise InputError(f"{def_file}: chain entry not understood: {entry.strip()[:80]}")
        index = int(head.group(1))
        elements = re.findall(r"(\S+) \( IN (\S+) \) \( OUT (\S+) \)", entry)
        chains[index] = {"start": start.group(1), "stop": stop.group(1),
                         "elements": [(plain(name), pin_in, pin_out) for name, pin_in, pin_out in elements]}
    if int(found.group(1)) != len(chains):
        raise InputError(f"{def_file}: SCANCHAINS {found.group(1)} but {len(chains)} entries")
    return chains


def read_module(netlist, top):
    """Ports and scan flip-flop instances of one module of a flat netlist."""
    text = Path(netlist).read_text()
    found = re.search(rf"(?:^|\n)module {re.escape(top)}\s*\((.*?)\nendmodule", text, re.S)
    if not found:
        raise InputError(f"{netlist} has no module {top}")
    body = found.group(1)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width.strip(), name.strip()))
    flops = set()
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        if SCAN_FLOPS.match(master):
            flops.add(plain(name.lstrip("\\")))
    return ports, flops, text


def expected_lengths(chains, flops, block_lengths, level):
    lengths = {}
    listed = []
    for index in range(CHAINS):
        chain = chains.get(index)
        if chain is None:
            raise InputError(f"{level}: chain {index} is missing from the DEF")
        if chain["start"] != f"scan_in[{index}]" or chain["stop"] != f"scan_out[{index}]":
            raise InputError(f"{level}: chain {index} runs from {chain['start']} to {chain['stop']}")
        length = 0
        for name, pin_in, pin_out in chain["elements"]:
            if (pin_in, pin_out) == ("SI", "QN"):
                listed.append(name)
                length += 1
            elif (pin_in, pin_out) == (f"scan_in[{index}]", f"scan_out[{index}]") and block_lengths:
                length += block_lengths[index]
            else:
                raise InputError(f"{level}: chain {index} lists {name} ({pin_in}, {pin_out})")
        lengths[index] = length
    unknown = set(listed) - flops
    missing = flops - set(listed)
    if len(listed) != len(set(listed)) or unknown or missing:
        raise InputError(f"{level}: the chains list {len(listed)} flops ({len(listed) - len(set(listed))} twice, "
                         f"{len(unknown)} not in the netlist) and leave {len(missing)} of the netlist's "
                         f"{len(flops)} out")
    return lengths


def cell_models(libs, out):
    """Cell models from the Liberty functions. Clock gates have none there (tb/scan)."""
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libs) + f"write_verilog -noattr {out}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not Path(out).exists():
        raise InputError(f"cell models: {result.stderr.strip()[-400:]}")


def bench(top, ports, cycles):
    lines = ["// Scan shift bench, written by scripts/scan_shift_sim.py", "`timescale 1ns/1ps",
             "module scan_shift_tb;", "", f"    localparam int CYCLES = {cycles};", "",
             "    logic       clock = 1'b0;", "    logic [7:0] scan_in;", "    wire  [7:0] scan_out;",
             "    logic [7:0] pattern [CYCLES];", "    string      pattern_file;", "    string      trace_file;",
             "    int         trace;", "", f"    {top} u_dut ("]
    connections = []
    for direction, width, name in ports:
        if name in CLOCKS:
            value = "clock"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif name in ("test_mode", "scan_en") or name.endswith("rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"        .{name} ({value})")
    lines += [",\n".join(connections), "    );", ""]
    lines += [
        "    // Each cycle records scan_out ahead of the rising edge, then sets the next bit.",
        "    initial begin",
        "        if (!$value$plusargs(\"pattern=%s\", pattern_file)) pattern_file = \"pattern.mem\";",
        "        if (!$value$plusargs(\"trace=%s\", trace_file)) trace_file = \"trace.txt\";",
        "        $readmemb(pattern_file, pattern);",
        "        trace = $fopen(trace_file, \"w\");",
        "        for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "            #1;",
        "            $fdisplay(trace, \"%b\", scan_out);",
        "            scan_in = pattern[cycle];",
        "            #4 clock = 1'b1;",
        "            #5 clock = 1'b0;",
        "        end",
        "        $fclose(trace);",
        "        $display(\"scan_shift_tb: %0d cycles\", CYCLES);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def prepare(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    ports, flops, _ = read_module(args.netlist, args.top)
    block_lengths = None
    if args.block_def:
        block_chains = read_chains(args.block_def)
        _, block_flops, _ = read_module(args.block_netlist, args.block)
        block_lengths = expected_lengths(block_chains, block_flops, None, args.block)
    lengths = expected_lengths(read_chains(args.def_file), flops, block_lengths, args.top)
    names = {name for _, _, name in ports}
    for needed in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if needed not in names:
            raise InputError(f"{args.top} has no port {needed}")

    cycles = max(lengths.values()) + WINDOW
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    with open(work / "pattern.mem", "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

    cell_models(args.lib, work / "cells.v")
    (work / "scan_shift_tb.sv").write_text(bench(args.top, ports, cycles))
    files = [work / "cells.v", *args.model, args.netlist, *([args.block_netlist] if args.block_netlist else []),
             work / "scan_shift_tb.sv"]
    files = [str(Path(name).resolve()) for name in files]
    (work / "files.f").write_text("\n".join(files) + "\n")
    (work / "expect.json").write_text(json.dumps({"top": args.top, "netlist": args.netlist, "cycles": cycles,
                                                  "lengths": lengths}, indent=1))
    print(f"scan_shift_sim: {args.top}, {len(flops)} scan flip-flops of its own, chains of "
          f"{min(lengths.values())} to {max(lengths.values())} flops, {cycles} cycles")
    return 0


def measure(sent, seen):
    """The delay and polarity under which the trace repeats the pattern, over a full window."""
    cycles = len(seen)
    for delay in range(cycles - WINDOW + 1):
        for inverted in (False, True):
            if all(seen[cycle] == str(sent[cycle - delay] ^ inverted) for cycle in range(delay, cycles)):
                return delay, inverted
    return None, None


def check(args):
    work = Path(args.work)
    expect = json.loads((work / "expect.json").read_text())
    cycles = expect["cycles"]
    rows = (work / "pattern.mem").read_text().split()
    trace = (work / "trace.txt").read_text().split() if (work / "trace.txt").exists() else []
    if len(rows) != cycles or len(trace) != cycles:
        raise InputError(f"trace has {len(trace)} of {cycles} cycles")
    if any(not re.fullmatch(r"[01xzXZ]{8}", row) for row in trace):
        raise InputError("trace holds a line that is not eight bits")

    failures = 0
    print(f"{'chain':>5}  {'expected':>8}  {'measured':>8}  polarity       result")
    for chain in range(CHAINS):
        column = CHAINS - 1 - chain
        sent = [int(row[column]) for row in rows]
        seen = [row[column].lower() for row in trace]
        delay, inverted = measure(sent, seen)
        length = expect["lengths"][str(chain)]
        ok = delay == length and inverted is False
        failures += not ok
        polarity = "none found" if delay is None else "inverting" if inverted else "non-inverting"
        print(f"{chain:>5}  {length:>8}  {'-' if delay is None else delay:>8}  {polarity:<13}  {'PASS' if ok else 'FAIL'}")
    if failures:
        print(f"FAIL: {failures} of {CHAINS} chains of {expect['top']} do not shift as stitched")
        return 1
    print(f"PASS: all {CHAINS} chains of {expect['top']} shift their length, non-inverting")
    return 0


def swap_links(args):
    """Writes a copy of a netlist in which two flops of one chain trade their scan inputs."""
    chain = read_chains(args.def_file)[args.chain]["elements"]
    first, second = (chain[position][0] for position in args.positions)
    text = Path(args.netlist).read_text()
    inputs = {}
    for name in (first, second):
        found = None
        for spelling in ("\\" + name, name):
            found = found or re.search(rf"^\s*SDFH\w+\s+{re.escape(spelling)}\s*\((.*?)\);", text, re.S | re.M)
        pin = re.search(r"\.SI\(([^()]*)\)", found.group(1)) if found else None
        if not pin:
            raise InputError(f"{args.netlist}: no scan input found for {name}")
        inputs[name] = (found.start(1) + pin.start(1), found.start(1) + pin.end(1), pin.group(1))
    (a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(inputs.values())
    text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
    Path(args.out).write_text(text)
    print(f"scan_shift_sim: {first} and {second} of chain {args.chain} trade scan inputs in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare", help="bench, cell models, pattern and expected lengths")
    step.add_argument("--top", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--def", dest="def_file", required=True, help="DEF whose SCANCHAINS gives the chains")
    step.add_argument("--block", default="fcor_shard")
    step.add_argument("--block-netlist")
    step.add_argument("--block-def")
    step.add_argument("--lib", nargs="+", required=True, help="Liberty files for the cell models")
    step.add_argument("--model", nargs="*", default=[], help="further models (macros, clock gates)")
    step.add_argument("--work", required=True)
    step.add_argument("--seed", type=int, default=1)
    step.set_defaults(run=prepare)

    step = commands.add_parser("check", help="compare the trace with the pattern")
    step.add_argument("--work", required=True)
    step.set_defaults(run=check)

    step = commands.add_parser("swap-links", help="a bad netlist for the check's own test")
    step.add_argument("--netlist", required=True)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--chain", type=int, required=True)
    step.add_argument("--positions", type=int, nargs=2, required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=swap_links)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"scan_shift_sim: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
