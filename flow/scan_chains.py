#!/usr/bin/env python3
"""Scan chain order by location"""

import argparse
import sys

from flowlib import read_settings


def serpentine(flops):
    """Up the west half of a band and back down its east half, so a chain ends near where it starts."""
    flops = sorted(flops, key=lambda flop: flop["x"])
    middle = len(flops) // 2
    up = sorted(flops[:middle], key=lambda flop: (flop["y"], flop["x"]))
    down = sorted(flops[middle:], key=lambda flop: (-flop["y"], flop["x"]))
    return up + down


def split(flops, count):
    """Cut the flops of one clock into count bands along x of nearly equal length."""
    flops = sorted(flops, key=lambda flop: (flop["x"], flop["y"]))
    bands = []
    start = 0
    for band in range(count):
        end = start + (len(flops) - start) // (count - band)
        bands.append(flops[start:end])
        start = end
    return bands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)

    # Read the scan flops
    by_clock = {}
    for line in open(args.flops):
        x, y, clock, first, name = line.rstrip("\n").split("\t", 4)
        by_clock.setdefault(clock, []).append({"x": int(x), "y": int(y), "first": first == "1", "name": name})
    if sorted(by_clock) != ["clk_core", "clk_unit"]:
        raise SystemExit(f"scan: expected flops of clk_core and clk_unit, found {sorted(by_clock)}")

    # Give clk_core all chains but the last, which takes clk_unit
    unit_chains = settings["scan_unit_chains"]
    core_chains = settings["scan_chains"] - unit_chains
    chains = split(by_clock["clk_core"], core_chains) + split(by_clock["clk_unit"], unit_chains)

    lines = ["# Scan chain order"]
    for number, band in enumerate(chains):
        order = serpentine(band)

        # End no chain on a synchronizer's first stage, whose output must reach only its second stage
        if order and order[-1]["first"]:
            last = max(index for index, flop in enumerate(order) if not flop["first"])
            order.append(order.pop(last))
        lines.append(f"set scan_chain({number}) {{" + " ".join("{" + flop["name"] + "}" for flop in order) + "}")
        clock = "clk_unit" if number >= core_chains else "clk_core"
        print(f"scan: chain {number}, {clock}, {len(order)} flops")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
