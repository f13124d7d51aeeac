#!/usr/bin/env python3
"""Scan shift simulation of a netlist"""

import argparse
import os
import re
import sys

from cell_models import write_models

CHAINS = 16
MODEL_SOURCES = ["rtl/models/fakeram_256x128.sv", "rtl/models/fakeregfile_128x64.sv"]
TESTBENCH = "tests/scan/scan_shift_tb.sv"


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def chain_orders(path):
    """Flop names of every chain, in shift order, from the flow's chain file."""
    if not os.path.isfile(path):
        fail(f"chain file {path} is missing")
    chains = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"set scan_chain\((\d+)\) \{(.*)\}", line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        chains[int(match.group(1))] = re.findall(r"\{((?:[^{}\\]|\\.)*)\}", match.group(2))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} names chains {sorted(chains)}, {CHAINS} expected")
    return chains


def scan_flops(netlist):
    """Count the scan flop instances of a netlist."""
    if not os.path.isfile(netlist):
        fail(f"netlist {netlist} is missing")
    return len(re.findall(r"^\s*SDF\w+\s", open(netlist).read(), re.M))


def prepare(args):
    os.makedirs(args.out, exist_ok=True)

    # Take the chain lengths from the flow's stitching order and hold them to the netlist
    chains = chain_orders(args.chains)
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    flops = scan_flops(args.netlist)
    print(f"scan_shift: {sum(lengths)} flops in {CHAINS} chains, {flops} scan flops in {args.netlist}")
    if sum(lengths) != flops:
        fail(f"the chains hold {sum(lengths)} flops but the netlist has {flops} scan flops")
    if min(lengths) < 1:
        fail("a chain is empty")
    with open(os.path.join(args.out, "lengths.hex"), "w") as handle:
        handle.write("".join(f"{length:08x}\n" for length in lengths))

    # Count the pattern words
    if not os.path.isfile(args.patterns):
        fail(f"pattern file {args.patterns} is missing")
    lines = [line.strip() for line in open(args.patterns)]
    words = [line for line in lines if line and not line.startswith("//")]
    if not words or not all(re.fullmatch(r"[0-9a-fA-F]{4}", word) for word in words):
        fail(f"{args.patterns} is empty or holds a line that is not a 16-bit word")

    # Write the cell models and the file list
    modules = write_models(os.path.join(args.out, "cells.v"))
    print(f"scan_shift: {modules} cell models")
    sources = [os.path.join(args.out, "cells.v")] + MODEL_SOURCES + [args.netlist, TESTBENCH]
    for source in sources:
        if not os.path.isfile(source):
            fail(f"{source} is missing")
    with open(os.path.join(args.out, "sources.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")
    with open(os.path.join(args.out, "plusargs.f"), "w") as handle:
        handle.write(f"+patterns={args.patterns}\n+words={len(words)}\n+lengths={os.path.join(args.out, 'lengths.hex')}\n")
    print(f"scan_shift: {len(words)} pattern words, chains of {min(lengths)} to {max(lengths)} flops")


def judge(args):
    if not os.path.isfile(args.log):
        fail(f"simulation log {args.log} is missing")
    text = open(args.log).read()
    results = {}
    for match in re.finditer(r"scan_shift: chain (\d+) length (\d+) first_known (-?\d+) compared (\d+) mismatches (\d+)", text):
        chain, length, first_known, compared, mismatches = map(int, match.groups())
        results[chain] = (length, first_known, compared, mismatches)
    if not re.search(r"scan_shift: done, \d+ chains fail", text):
        fail(f"the simulation did not finish (exit {args.status}), see {args.log}")
    if sorted(results) != list(range(CHAINS)):
        fail(f"the log reports chains {sorted(results)}, {CHAINS} expected")

    print(f"{'chain':>5}  {'flops':>5}  {'first known':>11}  {'compared':>8}  {'mismatches':>10}")
    failing = []
    for chain in range(CHAINS):
        length, first_known, compared, mismatches = results[chain]
        print(f"{chain:>5}  {length:>5}  {first_known:>11}  {compared:>8}  {mismatches:>10}")
        if mismatches or first_known != length - 1 or compared == 0:
            failing.append(chain)
    flops = sum(result[0] for result in results.values())
    if failing:
        print(f"scan_shift: FAIL {len(failing)} of {CHAINS} chains do not shift ({', '.join(map(str, failing))})")
        return 1
    if args.status != 0:
        print(f"scan_shift: FAIL the simulator exited with {args.status}")
        return 1
    print(f"scan_shift: PASS {CHAINS} chains, {flops} flops, every pattern bit seen at scan_out")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--chains", required=True)
    first.add_argument("--patterns", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("judge")
    second.add_argument("--log", required=True)
    second.add_argument("--status", type=int, required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        return prepare(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
