#!/usr/bin/env python3
"""Manufacturing rules on the routed layout"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from flowlib import read_settings  # noqa: E402
from layout_reader import (ReadError, kit_lef_files, net_shapes, read_def, read_lef, rotate_via, signal_pins,  # noqa: E402
                           transform)

# A piece of trunk wire below M5 is pin access when it lies within this distance of a pin of its own net.
# 0.5 um is ten M5 pitches and under two rows, enough for the via stack from an M1 pin up to M5 and a jog
# to a free track, and far shorter than any trunk run between buffers.
PIN_ACCESS_UM = 0.5

# The lowest layer that trunk clock wire may use outside pin access
TRUNK_LAYER = "M5"

REPEATER = re.compile(r"^(BUF|INV|HB|CKBUF|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PADDED = re.compile(r"^(SDF|ICG)")


def clock_ports(sdc):
    """Ports that carry a clock, from the create_clock lines of the functional constraints."""
    if not os.path.isfile(sdc):
        raise ReadError(f"{sdc} is missing")
    ports = []
    for line in open(sdc):
        if line.strip().startswith("create_clock"):
            match = re.search(r"\[get_ports\s+\{?([\w\[\]]+)\}?\]", line)
            if not match:
                raise ReadError(f"{sdc}: unparsed create_clock line: {line.strip()}")
            ports.append(match.group(1))
    if not ports:
        raise ReadError(f"{sdc} creates no clock on a port")
    return ports


def connectivity(design, library):
    """Driver and readers of every net, by instance pin."""
    drivers = {}
    readers = defaultdict(list)
    for name, net in design.nets.items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                direction = design.pins.get(pin, {}).get("direction")
                if direction == "INPUT":
                    drivers[name] = ("PIN", pin)
                continue
            component = design.components.get(instance)
            if component is None:
                raise ReadError(f"net {name} joins {instance}, which is not a component")
            master = library.masters[component["master"]]
            if pin not in master["pins"]:
                raise ReadError(f"net {name} joins {instance}/{pin}, a pin that {component['master']} lacks")
            if master["pins"][pin]["direction"] == "OUTPUT":
                drivers[name] = (instance, pin)
            else:
                readers[name].append((instance, pin))
    return drivers, readers


def clock_nets(design, library, ports):
    """Nets of the clock network, and which of them are trunk: driven by a clock port, or reaching a buffer,
    an inverter or a clock gate of the tree. The rest are leaf nets, which reach only registers and macros."""
    drivers, readers = connectivity(design, library)
    pin_nets = {}
    for name, net in design.nets.items():
        for instance, pin in net["connections"]:
            pin_nets[(instance, pin)] = name
    start = [name for name, net in design.nets.items() if any(inst == "PIN" and pin in ports for inst, pin in net["connections"])]
    if len(start) != len(ports):
        raise ReadError(f"found nets for {len(start)} of the clock ports {', '.join(ports)}")
    network = {}
    pending = list(start)
    while pending:
        net = pending.pop()
        if net in network:
            continue
        tree_readers = 0
        for instance, pin in readers.get(net, []):
            master = design.components[instance]["master"]
            following = None
            if REPEATER.match(master) and pin == "A":
                following = pin_nets.get((instance, "Y"))
            elif CLOCK_GATE.match(master) and pin == "CLK":
                following = pin_nets.get((instance, "GCLK"))
            if following is not None:
                tree_readers += 1
                pending.append(following)
        from_port = drivers.get(net, ("", ""))[0] == "PIN"
        network[net] = "trunk" if from_port or tree_readers else "leaf"
    return network


def pin_boxes(design, library, net_name):
    """Boxes of every pin that the net joins, in DEF units."""
    units = design.units
    boxes = []
    for instance, pin in design.nets[net_name]["connections"]:
        if instance == "PIN":
            for port in design.pins[pin]["ports"]:
                if not port["placed"]:
                    continue
                x, y = port["placed"]
                for layer, x0, y0, x1, y1 in port["shapes"]:
                    box = rotate_via((x0, y0, x1, y1), port["orient"] or "N")
                    boxes.append((x + box[0], y + box[1], x + box[2], y + box[3]))
            continue
        component = design.components[instance]
        if component["x"] is None:
            continue
        master = library.masters[component["master"]]
        width, height = master["size"]
        for layer, x0, y0, x1, y1 in master["pins"][pin]["shapes"]:
            box = transform((x0, y0, x1, y1), component["orient"], width, height)
            boxes.append((component["x"] + box[0] * units, component["y"] + box[1] * units,
                          component["x"] + box[2] * units, component["y"] + box[3] * units))
    return boxes


def uncovered_length(shape, zones):
    """Length of a shape's centre line, along its long side, that no zone covers."""
    layer, x0, y0, x1, y1, kind = shape
    horizontal = (x1 - x0) >= (y1 - y0)
    if horizontal:
        low, high, across = x0, x1, (y0 + y1) / 2
        spans = [(zone[0], zone[2]) for zone in zones if zone[1] <= across <= zone[3]]
    else:
        low, high, across = y0, y1, (x0 + x1) / 2
        spans = [(zone[1], zone[3]) for zone in zones if zone[0] <= across <= zone[2]]
    covered = 0.0
    position = low
    for start, end in sorted(spans):
        start, end = max(start, position), min(end, high)
        if end > start:
            covered += end - start
            position = end
    return (high - low) - covered


def trunk_below(design, library, network, routing_layers, report):
    """Trunk wire and vias on layers below the trunk layer, outside pin access."""
    units = design.units
    lowest = routing_layers.index(TRUNK_LAYER)
    low_layers = set(routing_layers[:lowest])
    grow = PIN_ACCESS_UM * units
    pieces = 0
    length = 0.0
    by_layer = defaultdict(float)
    trunk_length = defaultdict(float)
    routed = 0
    for net_name, kind in sorted(network.items()):
        if kind != "trunk":
            continue
        shapes = net_shapes(design.nets[net_name], design, library)
        if shapes:
            routed += 1
        zones = [(x0 - grow, y0 - grow, x1 + grow, y1 + grow) for x0, y0, x1, y1 in pin_boxes(design, library, net_name)]
        for shape in shapes:
            layer = shape[0]
            if layer not in routing_layers:
                continue
            if shape[5] == "wire":
                trunk_length[layer] += max(shape[3] - shape[1], shape[4] - shape[2]) / units
            if layer not in low_layers:
                continue
            outside = uncovered_length(shape, zones)
            if outside > 0:
                pieces += 1
                length += outside / units
                by_layer[layer] += outside / units
                if pieces <= 10:
                    report(f"  {net_name}: {shape[5]} on {layer} from ({shape[1] / units:.3f}, {shape[2] / units:.3f}) "
                           f"to ({shape[3] / units:.3f}, {shape[4] / units:.3f}), {outside / units:.3f} um outside pin access")
    return pieces, length, by_layer, trunk_length, routed


def reserved_tracks(design, library, settings):
    """Centre lines of the reserved tracks on each reserved layer, from the track grid in the DEF."""
    reserved = {}
    for layer in settings["reserved_layers"]:
        direction = library.layers[layer]["direction"]
        axis = "Y" if direction == "HORIZONTAL" else "X"
        grids = [grid for grid in design.tracks.get(layer, []) if grid[0] == axis]
        if not grids:
            raise ReadError(f"the DEF has no {axis} tracks on {layer}")
        _, origin, count, step = grids[0]
        half = round(library.layers[layer]["width"] * design.units) / 2
        reserved[layer] = {"axis": axis, "origin": origin, "step": step * settings["reserved_every"],
                           "last": (count - 1) // settings["reserved_every"], "half": half}
    return reserved


def on_reserved(shape, track):
    """Whether a shape overlaps the band of any reserved track of its layer."""
    _, x0, y0, x1, y1, _ = shape
    low, high = (y0, y1) if track["axis"] == "Y" else (x0, x1)
    origin, step, half = track["origin"], track["step"], track["half"]

    # Take the highest reserved track whose band starts below the shape's top edge
    index = min(math.ceil((high + half - origin) / step) - 1, track["last"])
    return index >= 0 and origin + index * step + half > low


def reserved_wire(design, library, settings, report):
    reserved = reserved_tracks(design, library, settings)
    units = design.units
    pieces = 0
    nets = set()
    shapes_seen = 0
    by_layer = defaultdict(int)
    for net_name, net in design.nets.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        for shape in net_shapes(net, design, library):
            shapes_seen += 1
            track = reserved.get(shape[0])
            if track is None or not on_reserved(shape, track):
                continue
            pieces += 1
            by_layer[shape[0]] += 1
            nets.add(net_name)
            if pieces <= 10:
                report(f"  {net_name}: {shape[5]} on {shape[0]} from ({shape[1] / units:.3f}, {shape[2] / units:.3f}) "
                       f"to ({shape[3] / units:.3f}, {shape[4] / units:.3f}) lies on a reserved track")
    return pieces, nets, by_layer, shapes_seen, reserved


def padding(design, library, settings, report):
    """Listed cells without the free sites the rule asks for on each side. Fillers and decaps count as free."""
    units = design.units
    site = library.sites.get(settings["site"])
    if site is None:
        raise ReadError(f"the kit's LEF defines no site {settings['site']}")
    gap = round(site[0] * units) * settings["padding_sites"]
    listed = set()
    for name, master in library.masters.items():
        if name in settings["macro_masters"] or (master["class"] or "").startswith("BLOCK"):
            continue
        if PADDED.match(name) or len(signal_pins(master)) >= settings["padding_signal_pins"]:
            listed.add(name)
    rows = defaultdict(list)
    for name, component in design.components.items():
        master = library.masters[component["master"]]
        if component["x"] is None or (master["class"] or "").startswith(("BLOCK", "CORE SPACER")):
            continue
        width = master["size"][0] if component["orient"] in ("N", "S", "FN", "FS") else master["size"][1]
        rows[component["y"]].append((component["x"], component["x"] + round(width * units), name, component["master"]))
    checked = 0
    unpadded = 0
    for y, cells in rows.items():
        cells.sort()
        for index, (x0, x1, name, master) in enumerate(cells):
            if master not in listed:
                continue
            checked += 1
            left = index == 0 or x0 - cells[index - 1][1] >= gap
            right = index == len(cells) - 1 or cells[index + 1][0] - x1 >= gap
            if not (left and right):
                unpadded += 1
                if unpadded <= 10:
                    side = "left" if not left else "right"
                    report(f"  {name} ({master}) at ({x0 / units:.3f}, {y / units:.3f}) has no free site on its {side}")
    return unpadded, checked, len(listed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--placed", action="store_true",
                        help="judge a placed layout, whose wire counts can't be judged yet")
    args = parser.parse_args()

    def report(line):
        print(line, flush=True)

    try:
        # Read the settings, the kit's views and the layout
        settings = read_settings(args.settings)
        for key in ("reserved_layers", "reserved_every", "padding_sites", "padding_signal_pins", "site",
                    "vt_flavors", "macro_masters"):
            if key not in settings:
                raise ReadError(f"{args.settings} sets no {key}")
        ports = clock_ports(args.sdc)
        report("layout_rules: reading the kit's LEF")
        library = read_lef(kit_lef_files(settings))
        report(f"layout_rules: reading {args.def_file}")
        design = read_def(args.def_file)
        if not design.components or not design.nets:
            raise ReadError(f"{args.def_file} has no components or no nets")
        unknown = {component["master"] for component in design.components.values()} - set(library.masters)
        if unknown:
            raise ReadError(f"masters missing from the kit's LEF: {', '.join(sorted(unknown)[:5])}")
        routing_layers = [name for name, layer in library.layers.items() if layer["type"] == "ROUTING"]
        wired = sum(1 for net in design.nets.values() if net["routing"])
        report(f"layout_rules: {len(design.components)} components, {len(design.nets)} nets, {wired} with wires")

        # Measure trunk clock wire below M5
        network = clock_nets(design, library, ports)
        trunks = sum(1 for kind in network.values() if kind == "trunk")
        report(f"trunk clock wire below {TRUNK_LAYER} (clock ports {', '.join(ports)}: {trunks} trunk and "
               f"{len(network) - trunks} leaf nets, pin access within {PIN_ACCESS_UM} um of a pin)")
        trunk_pieces, trunk_outside, trunk_by_layer, trunk_length, trunk_routed = trunk_below(
            design, library, network, routing_layers, report)
        for layer in routing_layers:
            if trunk_length.get(layer) or trunk_by_layer.get(layer):
                report(f"  trunk wire on {layer}: {trunk_length[layer]:.1f} um, {trunk_by_layer.get(layer, 0.0):.2f} um "
                       f"outside pin access")
        report(f"  {trunk_pieces} pieces, {trunk_outside:.2f} um, on {trunk_routed} routed trunk nets")

        # Find wire on reserved tracks
        report(f"wire on reserved tracks (every {settings['reserved_every']}th track of "
               f"{' and '.join(settings['reserved_layers'])})")
        reserved_pieces, reserved_nets, reserved_by_layer, shapes_seen, reserved = reserved_wire(
            design, library, settings, report)
        for layer, track in reserved.items():
            report(f"  {layer}: {track['axis']} tracks from {track['origin'] / design.units:.3f} um every "
                   f"{track['step'] / design.units:.3f} um, {reserved_by_layer.get(layer, 0)} pieces on them")
        report(f"  {reserved_pieces} pieces on {len(reserved_nets)} nets, of {shapes_seen} wire and via shapes")

        # Check the padding of listed cells
        report(f"padding ({settings['padding_sites']} free site each side of scan flops, clock gates and cells "
               f"with {settings['padding_signal_pins']} or more signal pins)")
        unpadded, checked, listed = padding(design, library, settings, report)
        report(f"  {listed} masters listed, {checked} placed cells checked, {unpadded} without padding")
    except (ReadError, KeyError, ValueError, IndexError) as error:
        print(f"layout_rules: FAIL can't run: {error}")
        return 1

    figures = f"trunk_below_m5 {trunk_pieces} reserved_track {reserved_pieces} unpadded {unpadded}"
    if checked == 0:
        print(f"layout_rules: FAIL no listed cell is placed ({figures})")
        return 1
    if args.placed:
        if wired:
            print(f"layout_rules: FAIL --placed was given for a layout with wires ({figures})")
            return 1
        if unpadded:
            print(f"layout_rules: FAIL {figures} (placed, wires not judged)")
            return 1
        print("layout_rules: PASS unpadded 0 (placed, no wires yet, so trunk and reserved-track counts not judged)")
        return 0
    if not wired or not trunk_routed:
        print(f"layout_rules: FAIL the layout has no wires on {'its trunk nets' if wired else 'any net'}, "
              f"so it is not routed ({figures})")
        return 1
    if trunk_pieces or reserved_pieces or unpadded:
        print(f"layout_rules: FAIL {figures}")
        return 1
    print(f"layout_rules: PASS {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
