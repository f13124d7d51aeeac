#!/usr/bin/env python3
"""GDS of the routed block, merged with the cells' layouts"""

import argparse
import os
import re
import sys

import klayout.db as db

from flowlib import read_settings


def component_masters(path):
    """Names of the masters that the DEF's components use."""
    masters = set()
    inside = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"]:
            masters.add(words[2])
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Name every LEF by its full path, because the technology file's paths count from the DEF's folder
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in settings["vt_flavors"]]
    lefs += [os.path.abspath(os.path.join(settings["macro_view_dir"], f"{master}.lef"))
             for master in settings["macro_masters"]]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    # Read the routed block and empty the cells that hold only the abstracts' shapes
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    masters = component_masters(args.def_file)
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    print(f"gds: {top.name} read with {len(masters)} masters")

    # Fill them from the cells' own layouts
    for flavor in settings["vt_flavors"]:
        path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds")
        layout.read(path)
        print(f"gds: merged {os.path.basename(path)}")

    # Keep the block and what it places, and stop on a master without a layout, the macros excepted
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top.name).copy_tree(top)
    allowed = re.compile(settings["gds_allow_empty"])
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name in masters)
    missing = [name for name in empty if not allowed.fullmatch(name)]
    if missing:
        raise SystemExit(f"gds: no layout for {', '.join(missing)}")
    merged.write(args.out)
    print(f"gds: {args.out} written, {len(empty)} macro masters without a layout ({', '.join(empty)})")


if __name__ == "__main__":
    sys.exit(main())
