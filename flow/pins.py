#!/usr/bin/env python3
"""Pin places by interface and edge"""

import argparse
import fnmatch
import re
import sys

from flowlib import read_json, read_settings, snap, write_json

# Interface groups: name patterns, edge, and where along the edge as a fraction of the core (None: centred on
# the middle band or the core)
GROUPS = [
    ("ingress", ["sec_valid", "sec_ready", "sec_last", "sec_cfg", "sec_data*", "sec_lba*"], "west", None),
    ("map", ["map_valid", "map_data*"], "north", (0.80, 1.0)),
    ("unit", ["unit_data*", "unit_valid", "unit_ready", "clk_unit", "rst_unit_n", "unit_last", "unit_abort"], "east", None),
    ("core clock", ["clk_core", "rst_core_n"], "south", (0.5, 0.5)),
    ("test", ["scan_en", "scan_mode", "scan_in*", "scan_out*"], "south", (0.005, 0.09)),
]


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    facts = read_json(args.facts)
    plan = read_json(args.plan)
    tracks = read_json(args.tracks)
    die_x1, die_y1 = plan["die"][2:]
    core_x0, core_y0, core_x1, core_y1 = plan["core"]

    # Assign every port to its group
    remaining = sorted(facts["ports"], key=bit_order)
    assigned = []
    for title, patterns, edge, span in GROUPS:
        names = []
        for pattern in patterns:
            matched = [name for name in remaining if fnmatch.fnmatchcase(name, pattern)]
            if title == "test" and pattern in ("scan_in*", "scan_out*"):
                matched.sort(key=lambda name: bit_order(name)[1])
            names += matched
            remaining = [name for name in remaining if name not in matched]
        assigned.append((title, names, edge, span))
    if remaining:
        raise SystemExit(f"pins: no edge for {', '.join(remaining)}")

    # Interleave the scan inputs and outputs by chain
    title, names, edge, span = assigned[-1]
    controls = [name for name in names if not name.startswith(("scan_in", "scan_out"))]
    inputs = [name for name in names if name.startswith("scan_in")]
    outputs = [name for name in names if name.startswith("scan_out")]
    assigned[-1] = (title, controls + [name for pair in zip(inputs, outputs) for name in pair], edge, span)

    # Put each edge's clock in the middle of its group
    for index, (title, names, edge, span) in enumerate(assigned):
        clocks = [name for name in names if name.startswith("clk_")]
        if clocks and len(names) > 2:
            others = [name for name in names if name not in clocks]
            middle = len(others) // 2
            assigned[index] = (title, others[:middle] + clocks + others[middle:], edge, span)

    lines = ["# Pin places"]
    places = {}
    for title, names, edge, span in assigned:
        if edge in ("west", "east"):
            layer = settings["pin_layer_west_east"]
            pitch = settings["pin_pitch_west_east"]
            grid = tracks[layer]["y"]
            centre = (core_y0 + core_y1) / 2
        else:
            layer = settings["pin_layer_north_south"]
            pitch = settings["pin_pitch_north"] if edge == "north" else settings["pin_pitch_south"]
            grid = tracks[layer]["x"]
            if span is None:
                centre = (core_x0 + core_x1) / 2
            else:
                centre = core_x0 + (core_x1 - core_x0) * (span[0] + span[1]) / 2
        length = pitch * (len(names) - 1)
        if span is not None and span[1] > span[0]:
            room = (core_x1 - core_x0) * (span[1] - span[0])
            if length > room:
                raise SystemExit(f"pins: the {title} group needs {length:.1f} um and has {room:.1f} um")
        start = grid["origin"] + snap(centre - length / 2 - grid["origin"], grid["step"])
        for number, name in enumerate(names):
            along = round(start + number * pitch, 3)
            if edge == "west":
                x, y, size = 0, along, (settings["pin_length"], 0.024)
            elif edge == "east":
                x, y, size = die_x1, along, (settings["pin_length"], 0.024)
            elif edge == "north":
                x, y, size = along, die_y1, (0.024, settings["pin_length"])
            else:
                x, y, size = along, 0, (0.024, settings["pin_length"])
            places[name] = {"edge": edge, "layer": layer, "location": [x, y]}
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} "
                         f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")
        print(f"pins: {title}, {len(names)} on the {edge} edge, {layer}, {along - start + pitch if names else 0:.1f} um")

    plan["pins"] = places
    write_json(args.plan, plan)
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
