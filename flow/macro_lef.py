#!/usr/bin/env python3
"""Run-time copies of the macro abstracts"""

import argparse
import os
import re
import sys

from flowlib import read_settings


def pin_edge(lines, layer):
    """Return the side ('west' or 'east') that the signal pins on layer touch, and the macro width."""
    width = None
    touches = {"west": 0, "east": 0}
    pin = None
    current = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            width = float(words[1])
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and pin and words[1:2] == [pin]:
            pin = None
        elif words[0] == "LAYER":
            current = words[1]
        elif words[0] == "RECT" and pin and current == layer:
            touches["west"] += float(words[1]) == 0.0
            touches["east"] += abs(float(words[3]) - width) < 1e-6
    return max(touches, key=touches.get), width


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    layer = settings["macro_pin_layer"]
    clearance = settings["macro_pin_clearance"]
    lines = open(args.lef).read().splitlines(keepends=True)
    edge, width = pin_edge(lines, layer)

    # Pull the pin layer's obstruction and supply stripes back from the pin edge, as far as the kit's own
    # two-port abstract pulls its obstruction, so that a via from the layer above can land on every signal
    # pin of a turned macro. The stripes of that abstract end one track from its signal pins, closer than
    # the spacing that wide metal needs.
    out = []
    trimmed = 0
    shape = None
    pin = None
    current = None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            shape = "obstruction"
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["USE"] and pin:
            shape = "supply" if words[1] in ("POWER", "GROUND") else None
        elif words[:1] == ["END"] and (words[1:2] == [pin] or shape == "obstruction"):
            shape = pin = None
        elif words[:1] == ["LAYER"]:
            current = words[1]
        elif shape and current == layer and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            if edge == "west" and x0 < clearance:
                x0 = clearance
            elif edge == "east" and x1 > width - clearance:
                x1 = width - clearance
            else:
                out.append(line)
                continue
            indent = re.match(r"\s*", line).group(0)
            line = f"{indent}RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n"
            trimmed += 1
        out.append(line)
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"macro views: {os.path.basename(args.out)} with {trimmed} {layer} shapes pulled back from the {edge} edge")


if __name__ == "__main__":
    sys.exit(main())
