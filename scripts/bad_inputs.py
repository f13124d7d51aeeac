#!/usr/bin/env python3
"""Copies of the design with one planted fault each, for the checks' failing runs"""

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from flowlib import read_settings  # noqa: E402
from layout_reader import kit_lef_files, read_def, read_lef  # noqa: E402


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def add_wire(text, net, wire):
    """Append a wire to a net's routing in DEF text."""
    nets = text.index("\nNETS ")
    match = re.compile(r"^\s*- " + re.escape(net) + r" .*?;", re.S | re.M).search(text, nets)
    if not match:
        raise SystemExit(f"bad_inputs: net {net} not found")
    body = match.group(0)
    keyword = "NEW" if "+ ROUTED" in body else "+ ROUTED"
    changed = body[:-1].rstrip() + f"\n      {keyword} {wire} ;"
    return text[:match.start()] + changed + text[match.end():]


def layout(args):
    """A layout with one trunk wire on M3, one signal wire on a reserved M6 track and one unpadded scan flop."""
    settings = read_settings(args.settings)
    library = read_lef(kit_lef_files(settings))
    design = read_def(args.def_file, routing=False)
    text = open(args.def_file).read()
    units = design.units
    die_x0, die_y0, die_x1, die_y1 = design.die

    # Run 10 um of the clk_core port net on M3 a quarter along the strip, far from any of its pins
    clock_net = next(name for name, net in design.nets.items() if ("PIN", "clk_core") in net["connections"])
    x = die_x0 + (die_x1 - die_x0) // 4 // 36 * 36 + 18
    y = (die_y0 + die_y1) // 2
    text = add_wire(text, clock_net, f"M3 ( {x} {y} ) ( {x} {y + 10 * units} )")
    print(f"bad_inputs: {clock_net} gets 10 um of M3 at x {x / units:.3f} um")

    # Lay 5 um of a data net on the reserved M6 track nearest the middle of the die
    axis, origin, count, step = next(grid for grid in design.tracks["M6"] if grid[0] == "Y")
    every = settings["reserved_every"]
    track = ((y - origin) // (step * every)) * every
    reserved_y = origin + track * step
    data_net = next(name for name, net in design.nets.items() if ("PIN", "sec_data[0]") in net["connections"])
    text = add_wire(text, data_net, f"M6 ( {x + 2 * units} {reserved_y} ) ( {x + 7 * units} {reserved_y} )")
    print(f"bad_inputs: {data_net} gets 5 um of M6 on the reserved track at y {reserved_y / units:.3f} um")

    # Slide a scan flop against its left neighbour
    rows = {}
    for name, component in design.components.items():
        master = library.masters[component["master"]]
        if component["x"] is None or (master["class"] or "").startswith(("BLOCK", "CORE SPACER")):
            continue
        rows.setdefault(component["y"], []).append((component["x"], name, round(master["size"][0] * units)))
    for cells in rows.values():
        cells.sort()
    moved = None
    for y_row in sorted(rows):
        cells = rows[y_row]
        for index in range(1, len(cells)):
            x0, name, width = cells[index]
            left_x, left_name, left_width = cells[index - 1]
            gap = x0 - (left_x + left_width)
            if design.components[name]["master"].startswith("SDF") and gap > 0 and (not moved or gap < moved[3]):
                moved = (name, left_x + left_width, x0, gap)
    if not moved:
        raise SystemExit("bad_inputs: no scan flop with a gap on its left")
    name, new_x, old_x, gap = moved
    pattern = re.compile(r"(^\s*- " + re.escape(name) + r" \S+.*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))", re.S | re.M)
    text, replaced = pattern.subn(lambda match: match.group(1) + str(new_x) + match.group(3), text, count=1)
    if not replaced:
        raise SystemExit(f"bad_inputs: component {name} not found")
    print(f"bad_inputs: {name} moved from x {old_x / units:.3f} to {new_x / units:.3f} um, against its neighbour")
    write(args.out, text)


def shrink_core(args):
    """A layout whose rows stop at a share of the core height."""
    design = read_def(args.def_file, routing=False)
    top = min(row["y"] for row in design.rows) + args.keep * (max(row["y"] for row in design.rows) -
                                                             min(row["y"] for row in design.rows))
    kept = 0
    lines = []
    for line in open(args.def_file):
        if line.startswith("ROW "):
            if int(line.split()[4]) > top:
                continue
            kept += 1
        lines.append(line)
    write(args.out, "".join(lines))
    print(f"bad_inputs: kept {kept} of {len(design.rows)} rows, up to y {top / design.units:.3f} um")


def cut_chain(args):
    """A netlist whose chain has one scan input tied low in its middle."""
    text = open(args.netlist).read()
    chains = {}
    for line in open(args.chains):
        match = re.fullmatch(r"set scan_chain\((\d+)\) \{(.*)\}\s*", line)
        if match:
            chains[int(match.group(1))] = re.findall(r"\{((?:[^{}\\]|\\.)*)\}", match.group(2))
    flops = chains[args.chain]
    name = re.sub(r"\\(.)", r"\1", flops[len(flops) // 2])
    verilog_name = "\\" + name + " " if re.search(r"[^\w]", name) else name + " "
    start = text.find(" " + verilog_name)
    if start < 0:
        raise SystemExit(f"bad_inputs: {name} not found in {args.netlist}")
    end = text.index(";", start)
    instance = text[start:end]
    cut, replaced = re.subn(r"\.SI\(([^()]*)\)", ".SI(1'b0)", instance)
    if not replaced:
        raise SystemExit(f"bad_inputs: {name} has no SI connection")
    write(args.out, text[:start] + cut + text[end:])
    print(f"bad_inputs: chain {args.chain} cut at flop {len(flops) // 2} of {len(flops)} ({name}), its SI tied low")


def swap_cell(args):
    """A netlist with the first instance of one cell replaced by another of the same pins."""
    text = open(args.netlist).read()
    pattern = re.compile(r"^(\s*)" + re.escape(args.old) + r"(\s+\S+\s*\()", re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"bad_inputs: no {args.old} in {args.netlist}")
    name = match.group(2).split()[0]
    write(args.out, text[:match.start()] + match.group(1) + args.new + match.group(2) + text[match.end():])
    print(f"bad_inputs: {name} turned from {args.old} into {args.new}")


def all_slvt(args):
    """A netlist with every LVT cell turned into its SLVT twin."""
    text, count = re.subn(r"_ASAP7_75t_L(\s)", r"_ASAP7_75t_SL\1", open(args.netlist).read())
    write(args.out, text)
    print(f"bad_inputs: {count} LVT instances turned SLVT")


def drop_reset(args):
    """A copy of the RTL with one register's reset value taken out of its module."""
    sources = [line.strip() for line in open(args.files) if line.strip() and not line.startswith("#")]
    if args.source not in sources:
        raise SystemExit(f"bad_inputs: {args.source} is not in {args.files}")
    copies = []
    for source in sources:
        copy = os.path.join(args.out, source)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(source, copy)
        copies.append(copy)
    path = os.path.join(args.out, args.source)
    text = open(path).read()
    block = re.search(r"if \(!rst_n\) begin\n(.*?)\n\s*end else", text, re.S)
    if not block:
        raise SystemExit(f"bad_inputs: no reset branch in {args.source}")
    lines = block.group(1).split("\n")
    kept = [line for line in lines if not re.match(r"\s*" + re.escape(args.register) + r"\s*<=", line)]
    if len(kept) != len(lines) - 1:
        raise SystemExit(f"bad_inputs: {args.register} is not reset once in {args.source}")
    write(path, text[:block.start(1)] + "\n".join(kept) + text[block.end(1):])
    write(os.path.join(args.out, "files.f"), "\n".join(copies) + "\n")
    print(f"bad_inputs: {args.register} loses its reset in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("layout")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--settings", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("shrink-core")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--keep", type=float, default=0.6)
    command.add_argument("--out", required=True)

    command = commands.add_parser("cut-chain")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, default=7)
    command.add_argument("--out", required=True)

    command = commands.add_parser("swap-cell")
    command.add_argument("--netlist", required=True)
    command.add_argument("--old", default="AND2x2_ASAP7_75t_L")
    command.add_argument("--new", default="OR2x2_ASAP7_75t_L")
    command.add_argument("--out", required=True)

    command = commands.add_parser("all-slvt")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("drop-reset")
    command.add_argument("--files", required=True)
    command.add_argument("--source", default="rtl/cp_unit_out.sv")
    command.add_argument("--register", default="skid_valid")
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    handlers = {"layout": layout, "shrink-core": shrink_core, "cut-chain": cut_chain, "swap-cell": swap_cell,
                "all-slvt": all_slvt, "drop-reset": drop_reset}
    handlers[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
