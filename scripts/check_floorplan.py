#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
from flowlib import read_settings  # noqa: E402

# Targets of the specification
TARGETS = {
    "utilization": 0.50,
    "aspect_ratio": 5.0,
    "signal_layer_top": "M7",
    "reserved_layers": ["M6", "M7"],
    "reserved_every": 4,
    "padding_sites": 1,
    "padding_signal_pins": 5,
    "scan_chains": 16,
}
# Outline fixed at RTL freeze. It was sized at 50% for release 1.0, and later logic in it may raise the starting
# utilization by this much at most before the outline is reopened.
OUTLINE = {"die": (324.972, 66.960), "utilization_rise": 0.02}
PIN_SIDES = [
    ("sec_*", "west"), ("map_*", "north"), ("unit_*", "east"), ("clk_unit", "east"), ("rst_unit_n", "east"),
    ("clk_core", "south"), ("rst_core_n", "south"), ("scan_*", "south"),
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
MAX_CHAIN = 500


class Checker:
    def __init__(self):
        self.faults = []
        self.passed = 0

    def expect(self, condition, text):
        if condition:
            self.passed += 1
        else:
            self.faults.append(text)
            print(f"  FAIL {text}")
        return condition


def read_lef(paths):
    """Sizes, signal pin directions and pin edges of every master."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"pins": {}, "use": {}, "pin_x": []}
                masters[words[1]] = master
                name = words[1]
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                master["width"], master["height"] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
                master["use"][pin] = "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin] = words[1]
            elif words[0] == "USE" and pin:
                master["use"][pin] = words[1]
            elif words[0] == "RECT" and pin and master["use"][pin] == "SIGNAL":
                master["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    master = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    design["die"] = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["tracks"] = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS (\w) (\S+) DO (\d+) STEP (\d+) LAYER (\w+)", text, re.M):
        design["tracks"].setdefault(layer, []).append((axis, int(start), int(count), int(step)))

    # Components
    design["components"] = {}
    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        component = {"master": words[2], "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
        design["components"][words[1]] = component

    # Pins
    design["pins"] = {}
    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        pin = {"net": words[words.index("NET") + 1], "direction": None, "layer": None, "placed": None}
        if "DIRECTION" in words:
            pin["direction"] = words[words.index("DIRECTION") + 1]
        if "LAYER" in words:
            pin["layer"] = words[words.index("LAYER") + 1]
        for word in ("PLACED", "FIXED"):
            if word in words:
                index = words.index(word)
                pin["placed"] = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][words[1]] = pin

    # Nets, as the pins each one joins
    design["nets"] = {}
    for words in statements(text, "NETS"):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = connections
        if "+ ROUTED" in " ".join(words) or "ROUTED" in words:
            design.setdefault("routed_layers", set()).update(word for word in words if word in LAYERS)

    # Supply layers and blockages
    design["supply_layers"] = defaultdict(set)
    for words in statements(text, "SPECIALNETS"):
        if words[0] == "-":
            design["supply_layers"][words[1]].update(word for word in words if word in LAYERS)
    design["layer_blockages"] = defaultdict(list)
    design["placement_blockages"] = []
    for words in statements(text, "BLOCKAGES"):
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        rect = numbers[-4:]
        if "LAYER" in words:
            design["layer_blockages"][words[words.index("LAYER") + 1]].append(rect)
        elif "PLACEMENT" in words:
            design["placement_blockages"].append(rect)
    return design


def placed_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stage", choices=["global", "placed"], required=True)
    args = parser.parse_args()
    check = Checker()

    # Read the settings, the plan, the kit's views and the layout
    print(f"check_floorplan: reading {args.def_file}")
    settings = read_settings(args.settings)
    plan = json.load(open(args.plan))
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lef_files = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in settings["vt_flavors"]]
    lef_files += [os.path.join(lef_dir, f"{master}.lef") for master in settings["macro_masters"]]
    masters = read_lef(lef_files)
    design = read_def(args.def_file)
    units = design["units"]
    components = design["components"]

    print("settings")
    for name, target in TARGETS.items():
        check.expect(settings.get(name) == target, f"setting {name} is {settings.get(name)}, target {target}")
    check.expect(LAYERS.index(settings["signal_layer_top"]) <= LAYERS.index("M7"), "signals reach above M7")
    check.expect(settings["scan_chains"] - settings["scan_unit_chains"] == 15, "clk_core does not get 15 chains")

    print("outline and utilization")
    die = [value / units for value in design["die"]]
    core = plan["core"]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    check.expect(abs(die[2] - plan["die"][2]) < 0.01 and abs(die[3] - plan["die"][3]) < 0.01, "the die differs from the plan")
    check.expect(abs(core_width / core_height - TARGETS["aspect_ratio"]) < 0.25,
                 f"core aspect ratio {core_width / core_height:.2f}")
    check.expect(abs(die[2] - OUTLINE["die"][0]) < 0.001 and abs(die[3] - OUTLINE["die"][1]) < 0.001,
                 f"the die is {die[2]:.3f} x {die[3]:.3f} um, not the fixed outline")
    print(f"  starting utilization {plan['utilization']:.4f} of the fixed outline")
    check.expect(TARGETS["utilization"] <= plan["utilization"] <= TARGETS["utilization"] + OUTLINE["utilization_rise"],
                 f"starting utilization {plan['utilization']:.3f} of the fixed outline")
    physical = ("TAPCELL", "FILLER", "DECAP")
    cell_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in components.values()
                    if c["master"] in masters and not c["master"].startswith(physical))
    utilization = cell_area / (core_width * core_height)
    print(f"  cells and macros cover {utilization:.3f} of the core")
    check.expect(utilization <= TARGETS["utilization"] + 0.1, f"utilization grew to {utilization:.3f}")

    print("macros")
    macros = {name: c for name, c in components.items() if c["master"] in settings["macro_masters"]}
    check.expect(len(macros) == 9, f"{len(macros)} macros, 9 expected")
    centre_y = (core[1] + core[3]) / 2
    halo = settings["macro_halo"]
    boxes = {}
    for name, component in macros.items():
        master = masters[component["master"]]
        box = [value / units for value in placed_box(component, {"width": master["width"] * units,
                                                                  "height": master["height"] * units})]
        boxes[name] = box
        row = "north" if (box[1] + box[3]) / 2 > centre_y else "south"
        check.expect(component["status"] in ("FIXED", "FIRM", "COVER"), f"{name} is not fixed")
        check.expect(box[0] >= core[0] - 1e-3 and box[2] <= core[2] + 1e-3 and box[1] >= core[1] - 1e-3
                     and box[3] <= core[3] + 1e-3, f"{name} leaves the core")

        # Turned so that the pins face the middle band
        west_pins = sum(master["pin_x"]) / len(master["pin_x"]) < master["width"] / 2
        facing = {("W", True): "south", ("E", True): "north", ("W", False): "north", ("E", False): "south",
                  ("FW", True): "south", ("FE", True): "north", ("FW", False): "north", ("FE", False): "south"}
        side = facing.get((component["orient"], west_pins))
        check.expect(side == ("south" if row == "north" else "north"),
                     f"{name} ({component['orient']}) faces {side} in the {row} row")
        index = re.search(r"(u_bank|u_lane)\D*?(\d+)", name)
        if "u_fifo" in name:
            check.expect(row == "south" and box[0] > core[0] + 0.75 * core_width, f"{name} is not at the south-east")
        elif index:
            check.expect(row == ("north" if int(index.group(2)) < 2 else "south"), f"{name} is in the {row} row")
    names = list(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            check.expect(a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1],
                         f"{names[first]} overlaps {names[second]}")

    # No legalized cell inside a halo
    intruders = 0
    for name, component in components.items():
        if name in macros or component["master"] not in masters or component["status"] is None:
            continue
        master = masters[component["master"]]
        x0, y0 = component["x"] / units, component["y"] / units
        x1, y1 = x0 + master["width"], y0 + master["height"]
        for box in boxes.values():
            if x0 < box[2] + halo - 1e-3 and x1 > box[0] - halo + 1e-3 and y0 < box[3] + halo - 1e-3 and y1 > box[1] - halo + 1e-3:
                intruders += 1
                if intruders <= 5:
                    print(f"  {name} ({component['master']}) at {x0:.3f} {y0:.3f} is inside a halo")
                break
    if args.stage == "placed":
        check.expect(intruders == 0, f"{intruders} cells inside a macro halo")
    check.expect(len(design["placement_blockages"]) >= 9, "macro halos have no placement blockage")

    print("pins")
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if not check.expect(pin["placed"] is not None, f"{name} is not placed"):
            continue
        x, y = pin["placed"][0] / units, pin["placed"][1] / units
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        wanted = next((edge for pattern, edge in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        check.expect(side == wanted, f"{name} is on the {side} edge, {wanted} expected")
        check.expect(LAYERS.index(pin["layer"]) <= LAYERS.index("M7"), f"{name} is on {pin['layer']}")
        if name in ("clk_core", "rst_core_n"):
            check.expect(abs(x - (die[0] + die[2]) / 2) < 0.05 * die[2], f"{name} is not at the middle of the south edge")

    print("layers")
    check.expect(not (design.get("routed_layers", set()) - set(LAYERS[:7])), "signal wires above M7")
    for net in ("VDD", "VSS"):
        check.expect({"M8", "M9"} <= design["supply_layers"][net], f"{net} has no straps on M8 and M9")
    for layer in TARGETS["reserved_layers"]:
        axis, start, count, step = next(track for track in design["tracks"][layer]
                                        if track[0] == ("Y" if layer == "M6" else "X"))
        wanted = {start + track * step for track in range(0, count, TARGETS["reserved_every"])}
        found = set()
        for rect in design["layer_blockages"][layer]:
            found.add((rect[1] + rect[3]) // 2 if layer == "M6" else (rect[0] + rect[2]) // 2)
        check.expect(wanted <= found, f"{len(wanted - found)} reserved {layer} tracks are not blocked")

    print("scan chains")
    driver = {}
    readers = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                continue
            direction = masters.get(components.get(instance, {}).get("master"), {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                readers[net].append((instance, pin))
    port_of_net = {pin["net"]: name for name, pin in design["pins"].items()}
    repeater = re.compile(r"(BUF|INV|CKINV|HB)")

    def downstream(net):
        """Readers of a net past any buffers and inverters, each with its count of inversions."""
        found, pending, seen = [], [(net, 0)], set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in readers.get(net, []):
                master = components[instance]["master"]
                if repeater.match(master) and (instance, "Y") in net_of:
                    pending.append((net_of[(instance, "Y")], inversions + master.startswith(("INV", "CKINV"))))
                else:
                    found.append((instance, pin, inversions))
        return found, len(seen)

    def upstream(net):
        """The net behind any buffers and inverters that drive this one."""
        while net in driver and repeater.match(components[driver[net][0]]["master"]):
            net = net_of.get((driver[net][0], "A"))
        return net

    def clock_of(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net in port_of_net:
                return port_of_net[net]
            if net not in driver:
                return None
            source, _pin = driver[net]
            master = components[source]["master"]
            upstream = "CLK" if master.startswith("ICG") else "A"
            if not re.match(r"(ICG|BUF|INV|CKINV|HB)", master) or (source, upstream) not in net_of:
                return None
            net = net_of[(source, upstream)]
        return None

    flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    clocks = {name: clock_of(name) for name in flops}

    def first_stage(instance):
        nets, seen = [net_of.get((instance, "D"))], set()
        for _ in range(4):
            following = []
            for net in nets:
                if net is None or net in seen or net not in driver:
                    continue
                seen.add(net)
                source = driver[net][0]
                if source in clocks:
                    if clocks[source] != clocks[instance]:
                        return True
                    continue
                master = masters.get(components[source]["master"], {})
                if components[source]["master"].startswith(("DFF", "fake")):
                    continue
                following += [net_of[(source, pin)] for pin, direction in master.get("pins", {}).items()
                              if direction == "INPUT" and (source, pin) in net_of]
            nets = following
        return False

    chained = set()
    for chain in range(TARGETS["scan_chains"]):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        members = []
        while True:
            stitched = [instance for instance, pin, _ in downstream(net)[0] if pin == "SI"]
            if len(stitched) != 1 or stitched[0] in members:
                break
            members.append(stitched[0])
            net = net_of.get((stitched[0], "QN"))
        out_net = design["pins"].get(f"scan_out[{chain}]", {}).get("net")
        ends = bool(members) and upstream(out_net) == net_of.get((members[-1], "QN"))
        expected = "clk_unit" if chain >= TARGETS["scan_chains"] - settings["scan_unit_chains"] else "clk_core"
        chain_clocks = {clocks[member] for member in members}
        print(f"  chain {chain}: {len(members)} flops on {', '.join(sorted(map(str, chain_clocks))) or 'no clock'}")
        check.expect(ends and members, f"chain {chain} does not run from scan_in to scan_out")
        check.expect(chain_clocks == {expected}, f"chain {chain} holds {sorted(map(str, chain_clocks))}, {expected} expected")
        check.expect(len(members) <= MAX_CHAIN, f"chain {chain} has {len(members)} flops")
        check.expect(not members or not first_stage(members[-1]), f"chain {chain} ends on a synchronizer's first stage")
        chained.update(members)
    check.expect(chained == flops, f"{len(flops - chained)} scan flops are in no chain")

    # The scan enable reaches every scan flop and clock gate, upright, through buffers and inverters alone
    enables, nets = downstream(design["pins"]["scan_en"]["net"])
    upright = sum(1 for instance, pin, inversions in enables if pin == "SE" and inversions % 2 == 0)
    others = [instance for instance, pin, inversions in enables if pin != "SE" or inversions % 2]
    gates = sum(1 for c in components.values() if c["master"].startswith("ICG"))
    check.expect(upright == len(flops) + gates, f"scan_en reaches {upright} of {len(flops) + gates} enables upright")
    check.expect(not others, f"scan_en also reaches {len(others)} other pins")
    print(f"  scan_en reaches {upright} enables through {nets - 1} buffers and inverters")
    if args.stage == "placed":
        check.expect(nets > 1, "scan_en has no buffer tree")

    if args.stage == "placed":
        print("padding")
        padded = set()
        for name, master in masters.items():
            signals = sum(1 for pin, use in master["use"].items() if use in ("SIGNAL", "CLOCK"))
            if re.match(r"(SDF|ICG)", name) or (signals >= TARGETS["padding_signal_pins"] and name not in settings["macro_masters"]):
                padded.add(name)
        rows = defaultdict(list)
        for name, component in components.items():
            if component["master"] in settings["macro_masters"] or component["status"] is None:
                continue
            width = masters[component["master"]]["width"] * units
            rows[component["y"]].append((component["x"], component["x"] + width, component["master"]))
        site = round(plan["site"][0] * units)
        unpadded = 0
        for cells in rows.values():
            cells.sort()
            for index, (x0, x1, master) in enumerate(cells):
                if master not in padded:
                    continue
                left = index == 0 or x0 - cells[index - 1][1] >= site
                right = index == len(cells) - 1 or cells[index + 1][0] - x1 >= site
                unpadded += not (left and right)
        check.expect(unpadded == 0, f"{unpadded} listed cells lack a site of padding")

    print(f"check_floorplan: {check.passed} passed, {len(check.faults)} failed")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
