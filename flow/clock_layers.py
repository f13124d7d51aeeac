#!/usr/bin/env python3
"""Clock wire by layer on the routed block"""

import argparse
import re
import sys
from collections import defaultdict

from flowlib import read_settings

# Cells that pass a clock on, with their input and output pins
PASSING = [(re.compile(r"^(BUF|HB)"), "A", "Y"), (re.compile(r"^(INV|CKINV)"), "A", "Y"),
           (re.compile(r"^ICG"), "CLK", "GCLK")]


def read_def(path):
    """Components, the pins of each net and the routed segments of each net."""
    components, nets, routes = {}, {}, defaultdict(list)
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and not statement:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
            continue
        if section is None:
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        words = text.split()
        if section == "COMPONENTS":
            components[words[1]] = words[2]
            continue
        name = words[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
        for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
            routes[name].append(part.split())
    return components, nets, routes


def segment_lengths(parts):
    """Wire length in microns-times-units by layer, from DEF routing statements."""
    lengths = defaultdict(float)
    for words in parts:
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (None, None)
                points.append((float(last[0] if x == "*" else x), float(last[1] if y == "*" else y)))
                index += 4
            else:
                break
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] += abs(x1 - x0) + abs(y1 - y0)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    components, nets, routes = read_def(args.def_file)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read(200000)).group(1))

    # Follow each clock from its port through buffers, inverters and clock gates
    driven_by = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            driven_by.setdefault((inst, pin), net)
    clock_nets = set()
    frontier = [net for net, pins in nets.items() if ("PIN", "clk_core") in pins or ("PIN", "clk_unit") in pins]
    leaves = set()
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for inst, pin in nets[net]:
            master = components.get(inst)
            if master is None:
                continue
            passing = [(input_pin, output_pin) for pattern, input_pin, output_pin in PASSING if pattern.match(master)]
            if not passing:
                leaves.add(net)
            elif pin == passing[0][0] and (inst, passing[0][1]) in driven_by:
                frontier.append(driven_by[(inst, passing[0][1])])

    # Sum the wire of the trunk nets, which reach no register or macro, on each layer
    low_layers = [f"M{index}" for index in range(1, int(settings["clock_layer_bottom"][1:]))]
    trunk = sorted(clock_nets - leaves)
    total = defaultdict(float)
    faults = []
    for net in trunk:
        lengths = segment_lengths(routes.get(net, []))
        for layer, length in lengths.items():
            total[layer] += length / units
        # Count as pin access only the short stubs that a stack of vias down to a cell pin needs
        low = sum(lengths.get(layer, 0.0) for layer in low_layers) / units
        if low > settings["clock_pin_access"] * max(1, len(nets[net])):
            faults.append(f"{net} {low:.2f} um below {settings['clock_layer_bottom']}")
    with open(args.report, "w") as handle:
        handle.write(f"trunk_nets {len(trunk)} leaf_nets {len(leaves)}\n")
        for layer in sorted(total):
            handle.write(f"trunk_{layer}_um {total[layer]:.2f}\n")
        handle.write(f"trunk_nets_beyond_pin_access {len(faults)}\n")
        for fault in faults:
            handle.write(f"  {fault}\n")
    print(f"clock layers: {len(trunk)} trunk nets, "
          + ", ".join(f"{layer} {total[layer]:.1f} um" for layer in sorted(total))
          + f", {len(faults)} beyond pin access")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
