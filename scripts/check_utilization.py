#!/usr/bin/env python3
"""Core utilization of a placed layout"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from flowlib import read_settings  # noqa: E402
from layout_reader import ReadError, kit_lef_files, read_def, read_lef  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    try:
        # Read the settings, the kit's views and the layout
        settings = read_settings(args.settings)
        target = settings["utilization"]
        density = settings["place_density"]
        print("utilization: reading the kit's LEF")
        library = read_lef(kit_lef_files(settings))
        print(f"utilization: reading {args.def_file}")
        design = read_def(args.def_file, routing=False)
        units = design.units
        if not design.rows or not design.components:
            raise ReadError(f"{args.def_file} has no rows or no components")

        # Take the core as the box around every row, since the halos cut rows but never the core's edges
        x0 = min(row["x"] for row in design.rows)
        y0 = min(row["y"] for row in design.rows)
        site_heights = {row["site"]: library.sites[row["site"]][1] for row in design.rows}
        x1 = max(row["x"] + row["count_x"] * row["step_x"] for row in design.rows)
        y1 = max(row["y"] + round(site_heights[row["site"]] * units) for row in design.rows)
        core = (x1 - x0) * (y1 - y0) / units ** 2

        # Sum cells, taps and macros; fillers and decaps only take up what is left
        areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fillers": 0.0}
        counts = {key: 0 for key in areas}
        for name, component in design.components.items():
            master = library.masters.get(component["master"])
            if master is None:
                raise ReadError(f"{name} is a {component['master']}, which the kit's LEF lacks")
            kind = master["class"] or ""
            if kind.startswith("BLOCK"):
                key = "macros"
            elif kind == "CORE SPACER":
                key = "fillers"
            elif kind == "CORE WELLTAP":
                key = "taps"
            else:
                key = "cells"
            areas[key] += master["size"][0] * master["size"][1]
            counts[key] += 1
    except (ReadError, KeyError, ValueError) as error:
        print(f"utilization: FAIL can't run: {error}")
        return 1

    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = used / core
    print(f"  core {(x1 - x0) / units:.3f} x {(y1 - y0) / units:.3f} um, {core:.1f} um2")
    for key in ("cells", "taps", "macros", "fillers"):
        print(f"  {key:<8} {counts[key]:>7} {areas[key]:>10.1f} um2 {areas[key] / core:>7.3f}")

    # The floorplan starts at the target. Placement may fill the core up to the global placement density,
    # so the flow's own tolerance is that headroom.
    tolerance = round(density - target, 3)
    figure = f"utilization {utilization:.3f}, target {target:.2f} +/- {tolerance:.2f}"
    if used == 0 or areas["cells"] == 0:
        print(f"utilization: FAIL no cells are placed ({figure})")
        return 1
    if abs(utilization - target) > tolerance:
        print(f"utilization: FAIL {figure}")
        return 1
    print(f"utilization: PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
