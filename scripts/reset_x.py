#!/usr/bin/env python3
"""Four-state simulation of the control outputs after reset"""

import argparse
import os
import re
import sys

from cell_models import write_models

TESTBENCH = "scripts/reset_x_tb.sv"


def fail(message):
    print(f"reset_x: FAIL {message}")
    sys.exit(1)


def sources_of(file_list):
    """Source files of an RTL file list, relative to the folder it is run from."""
    if not os.path.isfile(file_list):
        fail(f"file list {file_list} is missing")
    sources = []
    for number, line in enumerate(open(file_list), 1):
        line = line.split("#")[0].split("//")[0].strip()
        if not line:
            continue
        if line.startswith(("+", "-")):
            fail(f"{file_list}:{number}: options are not expected in the file list")
        if not os.path.isfile(line):
            fail(f"{file_list}:{number}: {line} is missing")
        sources.append(line)
    if not sources:
        fail(f"{file_list} names no source")
    return sources


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    sources = sources_of(args.files)

    # The RTL instantiates the kit's clock gate, so the kit's cell models come along
    models = os.path.join(args.out, "cells.v")
    write_models(models)
    with open(os.path.join(args.out, "sources.f"), "w") as handle:
        handle.write("\n".join([models] + sources + [TESTBENCH]) + "\n")
    print(f"reset_x: {len(sources)} RTL files from {args.files}")


def judge(args):
    if not os.path.isfile(args.log):
        fail(f"simulation log {args.log} is missing")
    text = open(args.log).read()
    for line in text.splitlines():
        if line.startswith("reset_x: at "):
            print(line)
    activity = re.search(r"reset_x: (\d+) map records, (\d+) unit words, (\d+) unit ends, (\d+) aborts", text)
    samples = re.search(r"reset_x: (\d+) core and (\d+) unit samples, (\d+) unknown", text)
    if not activity or not samples:
        limit = re.search(r"reset_x: time limit reached, (\d+) unknown", text)
        if limit:
            fail(f"the run hung, {limit.group(1)} unknown samples before the time limit")
        fail(f"the simulation did not finish (exit {args.status}), see {args.log}")
    records, words, ends, aborts = map(int, activity.groups())
    core, unit, unknown = map(int, samples.groups())
    print(f"reset_x: {records} map records, {words} unit words, {ends} unit ends ({aborts} aborts)")
    print(f"reset_x: {core} core and {unit} unit clock samples of sec_ready, map_valid, unit_valid, unit_last, "
          f"unit_abort")
    if unknown:
        print(f"reset_x: FAIL {unknown} samples of a control output were unknown after reset")
        return 1
    if args.status != 0:
        print(f"reset_x: FAIL the simulator exited with {args.status}")
        return 1
    if not core or not unit or not records or not ends:
        print("reset_x: FAIL the run sent no record or no unit, so the outputs were not exercised")
        return 1
    print(f"reset_x: PASS 0 unknown in {core + unit} samples after reset")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--files", required=True)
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
