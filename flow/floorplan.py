#!/usr/bin/env python3
"""Core size and macro places"""

import argparse
import math
import re
import sys

from flowlib import read_json, read_settings, snap, write_json

# Side of the placed macro that its pins must face, by row
FACING = {"north": "south", "south": "north"}

# Orientations that turn a master's pin edge to a placed side, the plain turn first and its mirror image second
TURN = {
    ("west", "south"): ("R90", "MXR90"), ("east", "south"): ("R270", "MYR90"),
    ("west", "north"): ("R270", "MYR90"), ("east", "north"): ("R90", "MXR90"),
}


def placed_x(macro, orient, y):
    """x, from the placed macro's left edge, of a point at height y in the master."""
    if orient in ("R90", "MYR90"):
        return macro["height"] - y
    return y


def on_grid(value, origin, step):
    steps = (value - origin) / step
    return abs(steps - round(steps)) < 1e-4


def size(args, settings):
    facts = read_json(args.facts)
    site_width, row_height = facts["site"]
    macro_area = sum(macro["width"] * macro["height"] for macro in facts["macros"])
    cell_area = facts["cell_area"] + facts["scan_area_increase"]

    # Take the outline fixed at RTL freeze, and measure the starting utilization against it
    rows = settings["core_rows"]
    sites = settings["core_sites"]

    # Check that the turned macros leave a middle band
    tallest = max(min(macro["width"], macro["height"]) for macro in facts["macros"])
    band = rows * row_height - 2 * (tallest + settings["macro_halo"])
    if band < 0.3 * rows * row_height:
        raise SystemExit(f"floorplan: the middle band is only {band:.1f} um high")

    margin = settings["core_margin"]
    width = sites * site_width
    height = rows * row_height
    plan = {
        "site": facts["site"],
        "rows": rows,
        "sites": sites,
        "core": [margin, margin, margin + width, margin + height],
        "die": [0, 0, round(2 * margin + width, 3), round(2 * margin + height, 3)],
        "cell_area": round(facts["cell_area"], 1),
        "scan_area_increase": round(facts["scan_area_increase"], 1),
        "macro_area": round(macro_area, 1),
        "utilization": round((cell_area + macro_area) / (width * height), 4),
        "band_height": round(band, 2),
    }
    write_json(args.plan, plan)

    with open(args.tcl, "w") as handle:
        handle.write("# Core of the outline fixed at RTL freeze\n")
        handle.write(f"initialize_floorplan -site {settings['site']} -die_area {{{' '.join(map(str, plan['die']))}}} "
                     f"-core_area {{{' '.join(map(str, plan['core']))}}}\n")
    print(f"floorplan: core {width:.3f} x {height:.3f} um ({rows} rows), "
          f"utilization {plan['utilization']:.3f}, band {band:.1f} um")


def instance_index(name, keyword):
    match = re.search(re.escape(keyword) + r"\D*?(\d+)", name)
    return int(match.group(1)) if match else None


def macros(args, settings):
    facts = read_json(args.facts)
    tracks = read_json(args.tracks)
    plan = read_json(args.plan)
    core_x0, core_y0, core_x1, core_y1 = plan["core"]
    core_width = core_x1 - core_x0
    halo = settings["macro_halo"]
    m4 = tracks["M4"]
    m5 = tracks["M5"]
    m7 = tracks["M7"]
    every = settings["reserved_every"]

    # Sort the macros into the strip's columns
    banks, lanes, fifos = {}, {}, []
    for macro in facts["macros"]:
        if "u_fifo" in macro["name"]:
            fifos.append(macro)
        elif "u_bank" in macro["name"]:
            banks[instance_index(macro["name"], "u_bank")] = macro
        elif "u_hist" in macro["name"]:
            lanes[instance_index(macro["name"], "u_lane")] = macro
        else:
            raise SystemExit(f"floorplan: {macro['name']} belongs to no column")
    if sorted(banks) != [0, 1, 2, 3] or sorted(lanes) != [0, 1, 2, 3] or len(fifos) != 1:
        raise SystemExit(f"floorplan: expected banks 0-3, lanes 0-3 and one FIFO, found "
                         f"{sorted(banks)}, {sorted(lanes)}, {len(fifos)}")

    # Pair each macro with its row and its share of a column
    slots = []
    for span_name, group in (("bank_span", banks), ("history_span", lanes)):
        low, high = (core_x0 + fraction * core_width for fraction in settings[span_name])
        middle = (low + high) / 2
        for index, macro in group.items():
            row = "north" if index < 2 else "south"
            half = (low, middle) if index % 2 == 0 else (middle, high)
            slots.append((macro, row, half))
    low, high = (core_x0 + fraction * core_width for fraction in settings["fifo_span"])
    slots.append((fifos[0], "south", (low, high)))

    placed = []
    for macro, row, (low, high) in slots:
        width, height = macro["height"], macro["width"]
        if high - low < width:
            raise SystemExit(f"floorplan: {macro['name']} ({width:.1f} um) does not fit {high - low:.1f} um")
        wanted = (low + high - width) / 2 if macro not in fifos else high - width

        # Put the macro's VDD stripes one track past a reserved M7 track, which puts its VSS stripes one track
        # short of the next and its supply stacks clear of both, and its pins on M5 tracks, which the router
        # needs for vias into a turned macro. A move of one reserved period shifts the pins by a third of an M5
        # pitch, so one of the two orientations that face the band has places that meet both.
        stripe = sum(macro["supply"]["VDD"][0][1::2]) / 2
        step = m7["step"]
        choices = []
        for orient in TURN[(macro["pin_edge"], FACING[row])]:
            offset = placed_x(macro, orient, stripe)
            first = math.floor((wanted + offset - m7["origin"]) / step / every) * every + 1
            for track in range(first - 4 * every, first + 5 * every, every):
                x = round(m7["origin"] + track * step - offset, 3)
                if x < max(low, core_x0) or x + width > min(high, core_x1):
                    continue
                if not on_grid(x + placed_x(macro, orient, macro["pin_y"]), m5["origin"], m5["step"]):
                    continue
                choices.append((abs(x - wanted), x, orient))
        if not choices:
            raise SystemExit(f"floorplan: {macro['name']} finds no place with its pins on M5 tracks")
        _, x, orient = min(choices)

        # Move the macro off the core edge until its row of M4 pins lies on an M4 track, since the router
        # reaches a turned macro's pins only by vias from M5 and finds no access point off the track
        if row == "south":
            pin = core_y0 + height - macro["pin_inset"]
            lift = (m4["origin"] + math.ceil(round((pin - m4["origin"]) / m4["step"], 6)) * m4["step"]) - pin
            y = round(core_y0 + lift, 3)
        else:
            pin = core_y1 - height + macro["pin_inset"]
            drop = pin - (m4["origin"] + math.floor(round((pin - m4["origin"]) / m4["step"], 6)) * m4["step"])
            y = round(core_y1 - height - drop, 3)
        placed.append({"name": macro["name"], "master": macro["master"], "row": row, "orient": orient,
                       "bbox": [x, y, round(x + width, 3), round(y + height, 3)]})

    # Check spacing along each row
    for row in ("north", "south"):
        boxes = sorted(item["bbox"] for item in placed if item["row"] == row)
        for left, right in zip(boxes, boxes[1:]):
            if right[0] - left[2] < 0:
                raise SystemExit(f"floorplan: macros overlap in the {row} row")
        if boxes[0][0] < core_x0 or boxes[-1][2] > core_x1:
            raise SystemExit(f"floorplan: a macro of the {row} row leaves the core")

    plan["macros"] = placed
    plan["macro_halo"] = halo
    write_json(args.plan, plan)
    with open(args.tcl, "w") as handle:
        handle.write("# Macro places\n")
        for item in placed:
            x, y = item["bbox"][:2]
            handle.write(f"place_macro -macro_name {{{item['name']}}} -location {{{x} {y}}} "
                         f"-orientation {item['orient']} -exact\n")
    for item in placed:
        print(f"floorplan: {item['name']} {item['orient']} at {item['bbox'][0]:.3f} {item['bbox'][1]:.3f} ({item['row']})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["size", "macros"])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tracks")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    {"size": size, "macros": macros}[args.step](args, settings)


if __name__ == "__main__":
    sys.exit(main())
