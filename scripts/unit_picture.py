#!/usr/bin/env python3
"""Placement picture coloured by unit"""

import argparse
import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_units import PHYSICAL, UNITS, Fail, assign_units, geometry, read_def, read_lefs

# Unit colours, banks in greens and lanes in blues
COLORS = {"ingress": 0xd62728, "crossbar": 0xff7f0e,
          "bank0": 0x00441b, "bank1": 0x238b45, "bank2": 0x66c266, "bank3": 0xa8dd8e,
          "lane0": 0x08306b, "lane1": 0x2171b5, "lane2": 0x5fa2dd, "lane3": 0x9ecae1,
          "encoder": 0x6a3d9a, "packer": 0xe377c2, "map_delta": 0xbcbd22, "fifo": 0x8c564b,
          "unit_out": 0x009090, "reset_sync": 0x000000, "clock_tree": 0xff00ff, "other": 0x999999}


def read_units(path):
    """Units from a table written by cell_units.py."""
    try:
        with open(path, newline="") as handle:
            return {row["instance"]: row["unit"] for row in csv.DictReader(handle)}
    except (OSError, KeyError) as error:
        raise Fail(f"cannot read units from {path} ({error})")


def label(shapes, text, x, y, centred=True):
    """Place a text, centred or starting at the point."""
    mark = db.Text(text, db.Trans(db.Point(x, y)))
    mark.halign = db.Text.HAlignCenter if centred else db.Text.HAlignLeft
    mark.valign = db.Text.VAlignCenter
    shapes.insert(mark)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units", help="table from cell_units.py, computed from the DEF if left out")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    # Read the views and the units
    print(f"unit_picture: reading {args.def_file}", flush=True)
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file, with_nets=not args.units)
    if args.units:
        units = read_units(args.units)
    else:
        print("unit_picture: assigning units", flush=True)
        units = assign_units(layout, masters)
    missing = [name for name, (master, place) in layout["components"].items()
               if not PHYSICAL.match(master) and name not in units]
    if missing:
        raise Fail(f"{len(missing)} cells of {args.def_file} have no unit, such as {missing[0]}")
    unknown = set(units.values()) - set(COLORS)
    if unknown:
        raise Fail(f"units {' '.join(sorted(unknown))} are not known")
    placed = [name for name in units if name in layout["components"] and layout["components"][name][1]]
    if len(placed) < len(units):
        raise Fail(f"{len(units) - len(placed)} cells of the unit table are not placed in {args.def_file}")

    # Make one layer for each unit, then the outlines and labels
    picture = db.Layout()
    picture.dbu = 1.0 / layout["dbu"]
    top = picture.create_cell("units")
    layers = {unit: picture.layer(index, 0) for index, (unit, text) in enumerate(UNITS)}
    outline = picture.layer(100, 0)
    letters = picture.layer(101, 0)

    # Draw the cells and macros
    print(f"unit_picture: drawing {len(placed)} cells", flush=True)
    for name in placed:
        x, y, width, height = geometry(layout, masters, name)
        box = db.DBox(x, y, x + width, y + height).to_itype(picture.dbu)
        if masters[layout["components"][name][0]]["class"] == "BLOCK":
            top.shapes(outline).insert(box)
            parts = name.split(".")
            text = ".".join(parts[:-2]) + "\n" + ".".join(parts[-2:])
            label(top.shapes(letters), text, box.center().x, box.center().y)
        else:
            top.shapes(layers[units[name]]).insert(box)

    # Draw the die and the legend under it, six units to a row
    die = db.Box(*layout["die"])
    top.shapes(outline).insert(die)
    pitch = die.width() // 6
    size = 3 * layout["dbu"]
    for index, (unit, text) in enumerate(UNITS):
        left = die.left + (index % 6) * pitch + size
        bottom = die.bottom - (index // 6 + 1) * 2 * size
        top.shapes(layers[unit]).insert(db.Box(left, bottom, left + size, bottom + size))
        label(top.shapes(letters), text, left + 2 * size, bottom + size // 2, centred=False)

    # Style the layers, filled solid, with no grid and a plain font
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.show_layout(picture, False)
    view.clear_layers()
    styles = [(layers[unit], COLORS[unit], 0) for unit, text in UNITS] + [(outline, 0x000000, 1), (letters, 0x000000, 0)]
    for layer, color, pattern in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{picture.get_info(layer).layer}/0@1"
        node.fill_color = node.frame_color = color
        node.dither_pattern = pattern
        node.width = 2 if layer == outline else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Save the image, framing the die and the legend
    frame = top.bbox().enlarged(2 * layout["dbu"], 2 * layout["dbu"])
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0.7, frame.to_dtype(picture.dbu), False)
    print(f"unit_picture: wrote {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"unit_picture: FAIL {error}")
        sys.exit(1)
