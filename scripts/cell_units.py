#!/usr/bin/env python3
"""Cell units of a placed block"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

# Units in legend order
UNITS = [("ingress", "ingress"), ("crossbar", "crossbar"),
         ("bank0", "bank 0"), ("bank1", "bank 1"), ("bank2", "bank 2"), ("bank3", "bank 3"),
         ("lane0", "lane 0"), ("lane1", "lane 1"), ("lane2", "lane 2"), ("lane3", "lane 3"),
         ("encoder", "token encoder"), ("packer", "packer"), ("map_delta", "map delta"),
         ("fifo", "unit FIFO logic"), ("unit_out", "unit output"),
         ("reset_sync", "resets and synchronizers"), ("clock_tree", "clock tree"), ("other", "other")]
ORDER = {unit: index for index, (unit, label) in enumerate(UNITS)}

# Instance and port name prefixes of the units, first match wins
NAMES = [(r"u_fifo\.u_sync_", "reset_sync"), (r"u_(?:core|unit)_reset\.", "reset_sync"),
         (r"u_bank\[(\d)\]\.", "bank"), (r"u_lane\[(\d)\]\.", "lane"),
         (r"u_ingress\.", "ingress"), (r"u_xbar\.", "crossbar"), (r"u_enc\.", "encoder"),
         (r"u_packer\.", "packer"), (r"u_map\.", "map_delta"), (r"u_fifo\.", "fifo"),
         (r"u_out\.", "unit_out")]
PORTS = [(r"sec_", "ingress"), (r"map_", "map_delta"), (r"unit_", "unit_out")]
NAMES = [(re.compile(pattern), unit) for pattern, unit in NAMES]
PORTS = [(re.compile(pattern), unit) for pattern, unit in PORTS]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|ENDCAP|WELLTAP)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")


class Fail(Exception):
    pass


def unit_of_name(name, table):
    for pattern, unit in table:
        match = pattern.match(name)
        if match:
            return unit + match.group(1) if match.groups() else unit
    return None


def read_lefs(paths):
    """Size, class and pin directions and uses of every macro in the LEFs."""
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            raise Fail(f"cannot read {path} ({error.strerror})")
        master = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "class": None, "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "PIN":
                pin = master["pins"].setdefault(words[1], {"direction": "INPUT", "use": "SIGNAL"})
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None:
                    pin = None
                elif masters.get(words[1]) is master:
                    master = None
    return masters


def statements(lines):
    """DEF statements of a section, joined up to their semicolons."""
    parts = []
    for line in lines:
        parts.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []


def read_def(path, with_nets=True):
    """Die, components, port directions and net connections of a DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Fail(f"cannot read {path} ({error.strerror})")
    layout = {"components": {}, "ports": {}, "nets": {}, "clock_nets": set()}
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^\s*{name} \d+ ;(.*?)^\s*END {name}\b", text, re.S | re.M)
        if match is None and (name == "COMPONENTS" or name == "NETS" and with_nets):
            raise Fail(f"{path} has no {name} section")
        sections[name] = match.group(1).split("\n") if match else []

    # Read the scale and the die
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if units is None or die is None:
        raise Fail(f"{path} has no UNITS or DIEAREA")
    layout["dbu"] = int(units.group(1))
    layout["die"] = tuple(int(value) for value in die.groups())
    del text

    # Read the placed components
    placement = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Fail(f"{path}: cannot parse component '{statement.strip()[:80]}'")
        match = placement.search(statement)
        place = (int(match.group(1)), int(match.group(2)), match.group(3)) if match else None
        layout["components"][words[1].replace("\\", "")] = (words[2], place)

    # Read the port directions
    for statement in statements(sections["PINS"]):
        words = statement.split()
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        layout["ports"][words[1].replace("\\", "")] = direction.group(1) if direction else "INPUT"

    # Read the net connections, without the wiring
    net = None
    for line in sections["NETS"]:
        words = line.split()
        if not words:
            continue
        if words[0] == "-" and net is None:
            net = words[1].replace("\\", "")
            layout["nets"][net] = []
            connecting = True
        if net is None:
            continue
        if connecting:
            head = line.split(" + ")[0] if " + " in line else line.split(";")[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                layout["nets"][net].append((instance.replace("\\", ""), pin))
            connecting = " + " not in line
        if "USE CLOCK" in line:
            layout["clock_nets"].add(net)
        if line.rstrip().endswith(";"):
            net = None
    return layout


def connect(layout, masters):
    """Driver, loads and clock nets, from the LEF pin directions."""
    driver, loads = {}, defaultdict(list)
    inputs, outputs = defaultdict(list), defaultdict(list)
    clock_nets = set(layout["clock_nets"])
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                if layout["ports"].get(pin) == "OUTPUT":
                    loads[net].append("PIN " + pin)
                    inputs["PIN " + pin].append(net)
                else:
                    driver[net] = "PIN " + pin
                continue
            if instance not in layout["components"]:
                raise Fail(f"net {net} connects {instance}, which is not a component")
            master = masters[layout["components"][instance][0]]
            view = master["pins"].get(pin, {"direction": "INPUT", "use": "SIGNAL"})
            if view["use"] in ("POWER", "GROUND"):
                continue
            if view["direction"] == "OUTPUT":
                driver[net] = instance
                outputs[instance].append(net)
            else:
                loads[net].append(instance)
                inputs[instance].append(net)
                if view["use"] == "CLOCK":
                    clock_nets.add(net)

    # Follow the clocks back through buffers and inverters
    pending = list(clock_nets)
    while pending:
        source = driver.get(pending.pop())
        if source is None or source.startswith("PIN "):
            continue
        if BUFFER.match(layout["components"][source][0]) and len(inputs[source]) == 1:
            net = inputs[source][0]
            if net not in clock_nets:
                clock_nets.add(net)
                pending.append(net)
    return driver, loads, inputs, outputs, clock_nets


def vote(candidates, units):
    """Majority unit for each cell, ties going to the first unit in legend order."""
    chosen = {}
    for cell, counts in candidates.items():
        chosen[cell] = min(counts, key=lambda unit: (-counts[unit], ORDER[unit]))
    units.update(chosen)
    return set(chosen)


def assign_units(layout, masters):
    """Unit of every logic cell and macro, leaving out fillers, taps and decaps."""
    missing = sorted({master for master, place in layout["components"].values() if master not in masters})
    if missing:
        raise Fail(f"masters not in the LEFs: {' '.join(missing[:5])}")
    driver, loads, inputs, outputs, clock_nets = connect(layout, masters)
    cells = [name for name, (master, place) in layout["components"].items() if not PHYSICAL.match(master)]
    units = {}

    # Name registers, clock gates and macros by their hierarchy
    for name in cells:
        master = masters[layout["components"][name][0]]
        clocked = any(pin["use"] == "CLOCK" for pin in master["pins"].values())
        if clocked or master["class"] == "BLOCK":
            units[name] = unit_of_name(name, NAMES) or "other"

    # Mark the buffers and inverters that drive clock nets
    for name in cells:
        if name not in units and any(net in clock_nets for net in outputs[name]):
            units[name] = "clock_tree"

    # Name the other hierarchical cells, such as tie cells
    for name in cells:
        if name not in units and unit_of_name(name, NAMES):
            units[name] = unit_of_name(name, NAMES)

    # Logic takes the unit of the registers, macros and output ports its fan-out reaches in the fewest cells, by a vote
    # of the loads at that depth with ties to the earlier unit. Logic that reaches none votes the same way on its drivers.
    ports = {"PIN " + port: unit_of_name(port, PORTS) for port in layout["ports"]}
    units.update({port: unit for port, unit in ports.items() if unit})
    frontier = {name for name, unit in units.items() if unit not in ("clock_tree", "other")}
    while frontier:
        candidates = defaultdict(Counter)
        for sink in frontier:
            for net in inputs[sink]:
                source = driver.get(net)
                if source and source not in units and not source.startswith("PIN "):
                    candidates[source][units[sink]] += 1
        frontier = vote(candidates, units)

    # Fall back to the input side
    frontier = {name for name, unit in units.items() if unit not in ("clock_tree", "other")}
    while frontier:
        candidates = defaultdict(Counter)
        for source in frontier:
            for net in outputs[source]:
                for sink in loads[net]:
                    if sink not in units and not sink.startswith("PIN "):
                        candidates[sink][units[source]] += 1
        frontier = vote(candidates, units)
    return {name: units.get(name, "other") for name in cells}


def cell_units(def_path, lef_paths):
    """Map of instance to unit for a DEF."""
    return assign_units(read_def(def_path), read_lefs(lef_paths))


def geometry(layout, masters, name):
    """Lower left corner, width and height in microns."""
    master, (x, y, orient) = layout["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout["dbu"], y / layout["dbu"], width, height


def middle(values):
    values = sorted(values)
    return values[int(0.05 * (len(values) - 1))], values[int(0.95 * (len(values) - 1))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    # Read the views
    print(f"cell_units: reading {len(args.lef)} LEFs", flush=True)
    masters = read_lefs(args.lef)
    print(f"cell_units: reading {args.def_file}", flush=True)
    layout = read_def(args.def_file)
    print(f"cell_units: {len(layout['components'])} components, {len(layout['nets'])} nets", flush=True)

    # Assign the units
    units = assign_units(layout, masters)
    logic = [name for name in units if masters[layout["components"][name][0]]["class"] != "BLOCK"]
    unassigned = [name for name in logic if units[name] == "other"]
    print(f"cell_units: {len(units)} cells and macros, {len(unassigned)} of {len(logic)} logic cells in no unit",
          flush=True)
    if len(unassigned) > 0.02 * len(logic):
        raise Fail(f"{len(unassigned)} of {len(logic)} logic cells are in no unit, over 2%")

    # Write the table
    placed = [name for name in units if layout["components"][name][1]]
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "master", "unit", "x", "y", "width", "height"])
        for name in sorted(placed, key=lambda name: (ORDER[units[name]], name)):
            x, y, width, height = geometry(layout, masters, name)
            writer.writerow([name, layout["components"][name][0], units[name],
                             f"{x:.3f}", f"{y:.3f}", f"{width:.3f}", f"{height:.3f}"])
    print(f"cell_units: wrote {args.csv}")

    # Summarize each unit
    print(f"{'unit':<26} {'cells':>6} {'area um2':>9} {'macros':>6} {'x 5-95% (um)':>16} {'y 5-95% (um)':>14}")
    for unit, label in UNITS:
        members = [name for name in placed if units[name] == unit]
        boxes = [geometry(layout, masters, name) for name in members if name in logic]
        macros = len(members) - len(boxes)
        if not boxes:
            print(f"{label:<26} {0:>6} {0:>9.1f} {macros:>6}")
            continue
        area = sum(width * height for x, y, width, height in boxes)
        x_low, x_high = middle([x + width / 2 for x, y, width, height in boxes])
        y_low, y_high = middle([y + height / 2 for x, y, width, height in boxes])
        print(f"{label:<26} {len(boxes):>6} {area:>9.1f} {macros:>6} {x_low:>7.1f} to {x_high:>5.1f} "
              f"{y_low:>5.1f} to {y_high:>4.1f}")


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"cell_units: FAIL {error}")
        sys.exit(1)
