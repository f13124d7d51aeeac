#!/usr/bin/env python3
"""Abstract of the block read back against the netlist, the pin table and the reserved tracks"""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from flowlib import read_settings  # noqa: E402
import layout_reader  # noqa: E402

# Layers that the abstract must close outside the reserved tracks, and the supply pins' layer
CLOSED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYER = "M9"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}

# Area left open outside the reserved tracks' strips, per layer. Shapes are compared in database units (1 nm),
# so a rule-made abstract leaves exactly none.
OPEN_AREA_TOLERANCE_UM2 = 0.0

# A pin's centre may sit half a nanometre from the table's position, which is given to 1 nm
POSITION_TOLERANCE_NM = 0.5

LEF_UNITS = 1000
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
EDGE_AXES = {"west": "y", "east": "y", "south": "x", "north": "x"}
ROW = re.compile(r"``([^`]+)``\s+(\d+)\s+(west|east|north|south)\s+(M\d)\s+([xy])\s+([\d.]+)(?:\s+to\s+([\d.]+))?")


class CheckError(Exception):
    pass


def report(line=""):
    print(line, flush=True)


def nm(value):
    return int(round(float(value) * LEF_UNITS))


def um(value):
    return value / LEF_UNITS


def read_abstract(path):
    """The block's size, pins (direction, use, shapes by layer) and obstructions by layer, in nm."""
    block = {"name": None, "size": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    section = None
    try:
        text = re.sub(r"#[^\n]*", "", open(path).read())
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    for number, raw in enumerate(text.splitlines(), 1):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        head = words[0]
        if head == "MACRO":
            if block["name"]:
                raise CheckError(f"{path}:{number}: a second macro {words[1]}")
            block["name"] = words[1]
        elif head == "SIZE" and section is None:
            block["size"] = (nm(words[1]), nm(words[3]))
        elif head == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            block["pins"][words[1]] = pin
            section = "pin"
        elif head == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif head == "USE" and section == "pin":
            pin["use"] = words[1]
        elif head == "OBS":
            section = "obs"
        elif head == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif head == "RECT" and section in ("pin", "obs"):
            numbers = [word for word in words[1:] if word != "MASK"]
            if len(numbers) != 4:
                raise CheckError(f"{path}:{number}: unparsed rectangle: {raw.strip()}")
            x0, y0, x1, y1 = (nm(value) for value in numbers)
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if section == "pin":
                pin["shapes"].append((layer, box))
            else:
                block["obs"].setdefault(layer, []).append(box)
        elif head == "POLYGON":
            raise CheckError(f"{path}:{number}: polygons are not read")
        elif head == "END" and len(words) > 1 and section == "pin" and words[1] in block["pins"]:
            section = None
        elif head == "END" and len(words) == 1 and section == "obs":
            section = None
    if not block["name"] or not block["size"] or not block["pins"]:
        raise CheckError(f"{path} holds no macro with a size and pins")
    return block


def read_technology(path):
    """Direction, width and spacing of each routing layer of the kit's technology LEF, in nm."""
    layers = {}
    name = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and name is None and len(words) == 2:
            name = words[1]
            layers[name] = {}
        elif name and words[0] == "END" and words[1:] == [name]:
            name = None
        elif name and words[0] in ("TYPE", "DIRECTION") and len(words) == 2:
            layers[name][words[0].lower()] = words[1]
        elif name and words[0] in ("WIDTH", "PITCH") and len(words) == 2:
            layers[name][words[0].lower()] = nm(words[1])
        elif name and words[0] == "SPACING" and len(words) == 2 and "spacing" not in layers[name]:
            layers[name]["spacing"] = nm(words[1])
    return {name: layer for name, layer in layers.items() if layer.get("type") == "ROUTING"}


def read_def_header(path):
    """Units, die area and track grids of a DEF, read up to its components."""
    units = die = None
    tracks = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                break
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "TRACKS":
                axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
                for layer in words[words.index("LAYER") + 1:]:
                    tracks.setdefault(layer, []).append((axis, start, count, step))
    if units is None or die is None or not tracks:
        raise CheckError(f"{path} gives no UNITS, DIEAREA or TRACKS before its components")
    return units, die, tracks


def netlist_ports(path):
    try:
        return layout_reader.netlist_ports(path)
    except layout_reader.ReadError as error:
        raise CheckError(str(error))


def pin_table(path):
    """Rows of the table in the specification's Pins section: (pattern, count, edge, layer, low, high)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    start = None
    for index, line in enumerate(lines[:-1]):
        if line.strip() == "Pins" and re.fullmatch(r"[~=\-^\"]{4,}", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise CheckError(f"{path} has no Pins section")
    rules = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index].strip())]
    if len(rules) < 3:
        raise CheckError(f"{path}: the Pins section holds no table")
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        match = ROW.fullmatch(line.strip())
        if not match:
            raise CheckError(f"{path}: unparsed pin table row: {line.strip()}")
        pattern, count, edge, layer, axis, low, high = match.groups()
        if EDGE_AXES[edge] != axis:
            raise CheckError(f"{path}: the {pattern} row gives {axis} positions along the {edge} edge")
        rows.append({"pattern": pattern, "count": int(count), "edge": edge, "layer": layer,
                     "low": nm(low), "high": nm(high if high else low)})
    if not rows:
        raise CheckError(f"{path}: the pin table is empty")
    return rows


def reserved_tracks(tracks, units, layers, settings):
    """Reserved track centres of each reserved layer: every n-th track of its preferred-direction grid from the
    grid's first track, as the floorplan places its routing blockages."""
    every = settings["reserved_every"]
    found = {}
    for name in settings["reserved_layers"]:
        layer = layers.get(name)
        if layer is None:
            raise CheckError(f"the technology LEF has no routing layer {name}")
        axis = "Y" if layer["direction"] == "HORIZONTAL" else "X"
        grids = [grid for grid in tracks.get(name, []) if grid[0] == axis]
        if len(grids) != 1:
            raise CheckError(f"the DEF has {len(grids)} {axis} track grids on {name}, not one")
        _, start, count, step = grids[0]
        scale = LEF_UNITS / units
        centres = [round((start + index * step) * scale) for index in range(0, count, every)]
        found[name] = {"axis": axis, "centres": centres, "offset": round(start * scale),
                       "pitch": round(step * every * scale), "step": round(step * scale), "count": count}
    return found


def region_of(boxes):
    region = kdb.Region()
    for box in boxes:
        region.insert(kdb.Box(*box))
    region.merge()
    return region


def check(args):
    failures = []

    def fail(text):
        failures.append(text)
        report(f"  FAIL {text}")

    settings = read_settings(args.settings)
    for key in ("reserved_layers", "reserved_every"):
        if key not in settings:
            raise CheckError(f"{args.settings} sets no {key}")
    report(f"abstract: reading {args.lef}")
    block = read_abstract(args.lef)
    layers = read_technology(args.tech)
    units, die, tracks = read_def_header(args.def_file)
    scale = LEF_UNITS / units
    die = tuple(round(value * scale) for value in die)
    width, height = die[2] - die[0], die[3] - die[1]
    report(f"abstract: {block['name']} {um(block['size'][0]):.3f} x {um(block['size'][1]):.3f} um, "
           f"{len(block['pins'])} pins, obstructions on {len(block['obs'])} layers; die {um(width):.3f} x "
           f"{um(height):.3f} um")
    if die[:2] != (0, 0) or block["size"] != (width, height):
        fail(f"the abstract's size differs from the routed die {um(width):.3f} x {um(height):.3f} um")

    # Ports of the final netlist against the pins
    report(f"ports: reading {args.netlist}")
    ports = netlist_ports(args.netlist)
    missing = [port for port in ports if port not in block["pins"]]
    wrong = [port for port in ports
             if port in block["pins"] and block["pins"][port]["direction"] != DIRECTIONS[ports[port]]]
    extra = [name for name in block["pins"] if name not in ports and name not in SUPPLY_PINS]
    report(f"  {len(ports)} ports, {len(ports) - len(missing)} of them pins, {len(wrong)} with the wrong direction, "
           f"{len(extra)} signal pins not in the netlist")
    for port in missing[:10]:
        fail(f"port {port} is no pin of the abstract")
    for port in wrong[:10]:
        fail(f"pin {port} is {block['pins'][port]['direction']}, the netlist makes it {ports[port]}")
    for name in extra[:10]:
        fail(f"pin {name} is no port of the netlist")

    # Pins against the specification's table
    report(f"pins: reading the table of {args.spec}")
    rows = pin_table(args.spec)
    claimed = {}
    for row in rows:
        members = sorted(port for port in ports if fnmatch.fnmatchcase(port, row["pattern"]))
        for port in members:
            if port in claimed:
                fail(f"port {port} matches both {claimed[port]} and {row['pattern']}")
            claimed[port] = row["pattern"]
        axis = EDGE_AXES[row["edge"]]
        centres = []
        misplaced = []
        for port in members:
            shapes = block["pins"].get(port, {}).get("shapes", [])
            if not shapes:
                continue
            layer, box = shapes[0]
            centre = (box[1] + box[3]) / 2 if axis == "y" else (box[0] + box[2]) / 2
            centres.append(centre)
            edge = {"west": box[0] == die[0], "east": box[2] == die[2], "south": box[1] == die[1],
                    "north": box[3] == die[3]}
            problems = []
            if len(shapes) != 1 or any(shape[0] != row["layer"] for shape in shapes):
                problems.append(f"on {', '.join(sorted({shape[0] for shape in shapes}))}")
            if not edge[row["edge"]]:
                problems.append(f"off the {row['edge']} edge at ({um(box[0]):.3f}, {um(box[1]):.3f})")
            if not row["low"] - POSITION_TOLERANCE_NM <= centre <= row["high"] + POSITION_TOLERANCE_NM:
                problems.append(f"at {axis} {um(centre):.3f}")
            if problems:
                misplaced.append(f"{port} {' and '.join(problems)}")
        ends = f"{axis} {um(min(centres)):.3f} to {um(max(centres)):.3f}" if centres else "none placed"
        report(f"  {row['pattern']:<12} {len(members):3d} ports (table {row['count']}), {row['edge']} {row['layer']}, "
               f"{ends} (table {axis} {um(row['low']):.3f} to {um(row['high']):.3f})")
        if len(members) != row["count"]:
            fail(f"{row['pattern']} matches {len(members)} ports, the table counts {row['count']}")
        if centres and (abs(min(centres) - row["low"]) > POSITION_TOLERANCE_NM or
                        abs(max(centres) - row["high"]) > POSITION_TOLERANCE_NM):
            fail(f"{row['pattern']} spans {ends}, the table {axis} {um(row['low']):.3f} to {um(row['high']):.3f}")
        for text in misplaced[:10]:
            fail(f"pin {text}, the table puts {row['pattern']} on {row['layer']} at the {row['edge']} edge")
        if len(misplaced) > 10:
            fail(f"{len(misplaced) - 10} more {row['pattern']} pins are misplaced")
    for port in sorted(set(ports) - set(claimed))[:10]:
        fail(f"port {port} has no row in the pin table")

    # Find pins that an obstruction of their own layer touches, which a router can't reach
    obstructions = {name: region_of(boxes) for name, boxes in block["obs"].items()}
    buried = sorted(name for name, pin in block["pins"].items() if any(
        not (obstructions.get(layer, kdb.Region()) & kdb.Region(kdb.Box(*box))).is_empty() for layer, box in pin["shapes"]))
    report(f"  {len(buried)} of {len(block['pins'])} pins touch an obstruction of their own layer")
    for name in buried[:10]:
        fail(f"pin {name} lies under an obstruction of its own layer")

    # Windows round the pins, no wider than the clearance that the flow's settings give
    if "abstract_pin_clearance" not in settings:
        raise CheckError(f"{args.settings} sets no abstract_pin_clearance")
    pin_clearance = nm(settings["abstract_pin_clearance"])
    windows = {}
    for pin in block["pins"].values():
        for layer, box in pin["shapes"]:
            windows.setdefault(layer, kdb.Region()).insert(kdb.Box(
                box[0] - pin_clearance, box[1] - pin_clearance, box[2] + pin_clearance, box[3] + pin_clearance))

    # Supply pins
    report("supply pins")
    for name, use in SUPPLY_PINS.items():
        pin = block["pins"].get(name)
        if pin is None:
            fail(f"no {name} pin")
            continue
        layers_used = sorted({layer for layer, _ in pin["shapes"]})
        report(f"  {name}: USE {pin['use']}, {len(pin['shapes'])} shapes on {', '.join(layers_used) or 'no layer'}")
        if pin["use"] != use or layers_used != [SUPPLY_LAYER]:
            fail(f"{name} must be a {use} pin with shapes on {SUPPLY_LAYER} alone")

    # Reserved tracks left open across the die
    reserved = reserved_tracks(tracks, units, layers, settings)
    report(f"reserved tracks (every {settings['reserved_every']}th track of {' and '.join(reserved)}, "
           f"from the DEF's track grids and the technology LEF)")
    strips = {}
    for name, grid in reserved.items():
        layer = layers[name]
        half_wire = layer["width"] // 2
        clearance = half_wire + layer["spacing"]
        horizontal = grid["axis"] == "Y"
        shapes = block["obs"].get(name, []) + [box for pin in block["pins"].values() for layer_name, box in pin["shapes"]
                                                if layer_name == name]
        covered = region_of(shapes)
        blocked_wire = []
        blocked_clear = []
        strips[name] = kdb.Region()
        for centre in grid["centres"]:
            if horizontal:
                wire = (die[0], centre - half_wire, die[2], centre + half_wire)
                clear = (die[0], max(die[1], centre - clearance), die[2], min(die[3], centre + clearance))
            else:
                wire = (centre - half_wire, die[1], centre + half_wire, die[3])
                clear = (max(die[0], centre - clearance), die[1], min(die[2], centre + clearance), die[3])
            strips[name].insert(kdb.Box(*clear))
            if not (covered & kdb.Region(kdb.Box(*wire))).is_empty():
                blocked_wire.append(centre)
            elif not (covered & kdb.Region(kdb.Box(*clear))).is_empty():
                blocked_clear.append(centre)
        strips[name].merge()
        report(f"  {name}: {grid['axis']} tracks at offset {um(grid['offset']):.3f} um from the die origin, track pitch "
               f"{um(grid['step']):.3f} um, reserved pitch {um(grid['pitch']):.3f} um, {len(grid['centres'])} reserved of "
               f"{grid['count']}; wire {um(2 * half_wire):.3f} um, spacing {um(layer['spacing']):.3f} um")
        report(f"    {len(grid['centres']) - len(blocked_wire) - len(blocked_clear)} open with spacing on both sides, "
               f"{len(blocked_clear)} open only within the spacing, {len(blocked_wire)} covered")
        for centre in blocked_wire[:5]:
            fail(f"the reserved {name} track at {grid['axis'].lower()} {um(centre):.3f} is covered by an obstruction or pin")
        for centre in blocked_clear[:5]:
            fail(f"a shape comes within the spacing of the reserved {name} track at {grid['axis'].lower()} {um(centre):.3f}")

    # Coverage of the die on the closed layers
    report(f"coverage of the die by obstructions and pins "
           f"(tolerance {args.open_tolerance:g} um2 outside the reserved strips and the pin windows of "
           f"{um(pin_clearance):g} um)")
    die_region = kdb.Region(kdb.Box(*die))
    die_area = die_region.area()
    for name in CLOSED_LAYERS:
        shapes = block["obs"].get(name, []) + [box for pin in block["pins"].values() for layer_name, box in pin["shapes"]
                                                if layer_name == name]
        open_region = die_region - region_of(shapes)
        strip_region = strips.get(name, kdb.Region())
        window_region = windows.get(name, kdb.Region())
        outside = open_region - strip_region - window_region
        open_area = um(um(open_region.area()))
        strip_area = um(um((open_region & strip_region).area()))
        outside_area = um(um(outside.area()))
        report(f"  {name}: {len(shapes)} shapes, {100 * (1 - open_region.area() / die_area):.3f}% covered, "
               f"open {open_area:.3f} um2 ({strip_area:.3f} in reserved strips, "
               f"{open_area - strip_area - outside_area:.3f} in pin windows), open elsewhere {outside_area:.6f} um2")
        if outside_area > args.open_tolerance:
            box = outside.bbox()
            fail(f"{name} is open over {outside_area:.6f} um2 outside the reserved strips, within "
                 f"({um(box.left):.3f}, {um(box.bottom):.3f}) to ({um(box.right):.3f}, {um(box.top):.3f})")
    return failures


def plant(args):
    """Write a copy of the abstract with an obstruction across one reserved M7 track and one pin on the wrong edge."""
    settings = read_settings(args.settings)
    layers = read_technology(args.tech)
    units, die, tracks = read_def_header(args.def_file)
    grid = reserved_tracks(tracks, units, layers, settings)["M7"]
    centre = grid["centres"][len(grid["centres"]) // 2]
    text = open(args.lef).read()

    # Lay a strip one track pitch wide and 2 um long over the middle reserved M7 track
    half = grid["step"] // 2
    obstruction = f"    LAYER M7 ;\n     RECT {um(centre - half):.3f} 30.000 {um(centre + half):.3f} 32.000 ;\n"
    text, found = re.subn(r"(\n  OBS\n)", r"\1" + obstruction.replace("\\", "\\\\"), text, count=1)
    if not found:
        raise CheckError(f"{args.lef} has no OBS section")

    # Move the pin from the west edge to the east edge at the same height
    width = (die[2] - die[0]) / units
    pattern = re.compile(r"(  PIN " + re.escape(args.pin) + r"\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", re.S)
    match = pattern.search(text)
    if not match:
        raise CheckError(f"{args.lef} has no pin {args.pin}")
    x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
    moved = f"{width - (x1 - x0):.3f} {y0:.3f} {width:.3f} {y1:.3f}"
    text = text[:match.start(2)] + moved + text[match.end(5):]
    with open(args.out, "w") as handle:
        handle.write(text)
    report(f"abstract: planted an M7 obstruction across x {um(centre):.3f} and moved {args.pin} to the east edge "
           f"in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die and the track grids")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--netlist")
    parser.add_argument("--spec")
    parser.add_argument("--open-tolerance", type=float, default=OPEN_AREA_TOLERANCE_UM2)
    parser.add_argument("--plant", dest="out", help="write a copy of the abstract with planted faults and stop")
    parser.add_argument("--pin", default="sec_valid", help="pin that the planted copy moves")
    args = parser.parse_args()
    try:
        if args.out:
            plant(args)
            return 0
        if not args.netlist or not args.spec:
            raise CheckError("--netlist and --spec are needed for the check")
        failures = check(args)
    except (CheckError, KeyError, ValueError, IndexError) as error:
        print(f"abstract: FAIL can't run: {error}")
        return 1
    if failures:
        print(f"abstract: FAIL {len(failures)} findings, the first: {failures[0]}")
        return 1
    print("abstract: PASS ports, pin table, supply pins, reserved tracks and coverage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
