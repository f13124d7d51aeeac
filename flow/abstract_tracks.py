#!/usr/bin/env python3
"""Reserved tracks opened in the block's abstract"""

import argparse
import sys

from flowlib import read_json, read_settings


def read_pins(lines):
    """Shapes of every pin by layer"""
    shapes = {}
    in_pin = False
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            in_pin = True
        elif words[:1] == ["END"] and len(words) == 2 and in_pin and words[1] != "PORT":
            in_pin = False
        elif in_pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_pin and words[:1] == ["RECT"]:
            shapes.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
    return shapes


def cut(box, windows):
    """Rectangles that cover the box less the windows"""
    x0, y0, x1, y1 = box
    windows = [window for window in windows if window[0] < x1 and window[2] > x0 and window[1] < y1 and window[3] > y0]
    if not windows:
        return [box]
    edges = sorted({x0, x1} | {min(max(value, x0), x1) for window in windows for value in (window[0], window[2])})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        if right <= left:
            continue
        holes = sorted((window[1], window[3]) for window in windows if window[0] < right and window[2] > left)
        bottom = y0
        for low, high in holes:
            if low > bottom:
                pieces.append((left, bottom, right, min(low, y1)))
            bottom = max(bottom, high)
        if bottom < y1:
            pieces.append((left, bottom, right, y1))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    tracks = read_json(args.tracks)
    every = settings["reserved_every"]
    widths = {"M6": 0.032, "M7": 0.032}

    # Cut each reserved layer's obstruction into bands that stop one track short of every reserved track,
    # less half a wire, so that a chip wire on a reserved track keeps the layer's spacing to the block
    lines = open(args.lef).read().splitlines(keepends=True)
    out = []

    # Clear a window round every pin in its own layer's obstruction, so that a router can reach the pin
    clearance = settings["abstract_pin_clearance"]
    windows = {layer: [(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance) for x0, y0, x1, y1 in boxes]
               for layer, boxes in read_pins(lines).items()}
    cleared = 0
    layer = None
    in_obs = False
    opened = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif words[:1] == ["END"] and in_obs:
            in_obs = False
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and layer in settings["reserved_layers"] and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            grid = tracks[layer]
            horizontal = grid["direction"] == "HORIZONTAL"
            axis = grid["y"] if horizontal else grid["x"]
            low, high = (y0, y1) if horizontal else (x0, x1)
            reach = axis["step"] - widths[layer] / 2
            reserved = [axis["origin"] + index * axis["step"] for index in range(0, axis["count"], every)]
            edges = [low] + [value for centre in reserved for value in (centre - reach, centre + reach)] + [high]
            indent = line[:len(line) - len(line.lstrip())]
            for start, end in zip(edges[::2], edges[1::2]):
                start, end = max(start, low), min(end, high)
                if end - start <= 0:
                    continue
                box = (x0, start, x1, end) if horizontal else (start, y0, end, y1)
                out.append(f"{indent}RECT {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} ;\n")
            opened += len(reserved)
            continue
        elif in_obs and layer in windows and words[:1] == ["RECT"]:
            indent = line[:len(line) - len(line.lstrip())]
            box = tuple(float(word) for word in words[1:5])
            for piece in cut(box, windows[layer]):
                out.append(f"{indent}RECT {piece[0]:.3f} {piece[1]:.3f} {piece[2]:.3f} {piece[3]:.3f} ;\n")
            cleared += 1
            continue
        out.append(line)
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"abstract: {opened} reserved tracks left free on {' and '.join(settings['reserved_layers'])}")
    pins = sum(len(boxes) for boxes in windows.values())
    print(f"abstract: {pins} pin shapes on {', '.join(sorted(windows))} cleared by {clearance} um "
          f"in {cleared} obstructions")
    return 0 if opened and cleared else 1


if __name__ == "__main__":
    sys.exit(main())
