#!/usr/bin/env python3
"""Padded masters from the kit's cell views"""

import argparse
import os
import re
import sys

from flowlib import read_settings


def signal_pins(lef_path):
    """Count the signal pins of every macro in a cell LEF."""
    counts = {}
    master = None
    pin = None
    use = None
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
            counts[master] = 0
        elif words[0] == "PIN" and master:
            pin, use = words[1], "SIGNAL"
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            if use in ("SIGNAL", "CLOCK"):
                counts[master] += 1
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == master:
            master = None
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

    # List scan flops, clock gates and cells with many signal pins
    padded = []
    for flavor in settings["vt_flavors"]:
        counts = signal_pins(os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
        for master, pins in sorted(counts.items()):
            if re.match(r"(SDF|ICG)", master) or pins >= settings["padding_signal_pins"]:
                padded.append(master)
    if not any(master.startswith("SDF") for master in padded) or not any(master.startswith("ICG") for master in padded):
        raise SystemExit("padding: the cell views name no scan flop or clock gate")

    sites = settings["padding_sites"]
    with open(args.tcl, "w") as handle:
        handle.write("# Padding of scan flops, clock gates and cells with many signal pins\n")
        handle.write(f"set padded_masters {{{' '.join(padded)}}}\n")
        handle.write(f"set_placement_padding -masters $padded_masters -left {sites} -right {sites}\n")
    print(f"padding: {len(padded)} masters get {sites} site on each side")


if __name__ == "__main__":
    sys.exit(main())
