#!/usr/bin/env python3
"""Timing models against sign-off timing"""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys

import layout_reader

# Model of each sign-off corner, by the name that the views give it
CORNERS = {"SS": "slow", "FF": "fast"}
TOLERANCE_PS = 10.0
KIT_LIBRARIES = ("AO_{flavor}_{code}_nldm_211120.lib.gz", "INVBUF_{flavor}_{code}_nldm_220122.lib.gz",
                 "OA_{flavor}_{code}_nldm_211120.lib.gz", "SEQ_{flavor}_{code}_nldm_220123.lib",
                 "SIMPLE_{flavor}_{code}_nldm_211120.lib.gz")

# Port groups, in the order of the table
GROUPS = (
    ("sec_ inputs", lambda port, direction: port.startswith("sec_") and direction == "input"),
    ("sec_ready", lambda port, direction: port == "sec_ready"),
    ("map_ outputs", lambda port, direction: port.startswith("map_")),
    ("unit_ready", lambda port, direction: port == "unit_ready"),
    ("unit_ outputs", lambda port, direction: port.startswith("unit_") and direction == "output"),
    ("scan_ ports", lambda port, direction: port.startswith("scan_")),
    ("resets", lambda port, direction: port in ("rst_core_n", "rst_unit_n")),
)
FIGURES = ("setup", "hold", "clock to output max", "clock to output min", "recovery", "reset to output")


class CorrelationError(Exception):
    pass


def report(line=""):
    print(line, flush=True)


def bare(name):
    return name.replace("\\", "")


def ns_to_ps(value):
    return float(value) * 1000.0


# Sign-off data

def sdc_commands(path):
    """Commands of a written SDC, one string each, with continued lines joined."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CorrelationError(f"can't read {path}: {error}")
    text = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


KINDS = "ports|clocks|pins|lib_cells|cells|nets"
OBJECT = re.compile(rf"\[get_({KINDS})\s+\{{([^}}]*)\}}\]|\[get_({KINDS})\s+([^\]\s]+)\]")


def sdc_words(command):
    """Words of an SDC command. An object query becomes a tuple (kind, names), and a list of queries one tuple."""
    objects = []

    def hide(match):
        kind = match.group(1) or match.group(3)
        names = (match.group(2) if match.group(1) else match.group(4)).split()
        objects.append((kind, [bare(name) for name in names]))
        return f" @{len(objects) - 1} "

    text = OBJECT.sub(hide, command)
    text = re.sub(r"\[list\s+((?:@\d+\s*)+)\]", lambda match: "@" + "+".join(match.group(1).replace("@", "").split()), text)
    if "[" in text or "]" in text:
        raise CorrelationError(f"unparsed SDC command: {command[:120]}")
    words = []
    for word in text.split():
        if word.startswith("@"):
            parts = [objects[int(index)] for index in word[1:].split("+")]
            kinds = {kind for kind, _ in parts}
            if len(kinds) != 1:
                raise CorrelationError(f"mixed object kinds in: {command[:120]}")
            words.append((kinds.pop(), [name for _, names in parts for name in names]))
        else:
            words.append(word.strip("{}"))
    return words


def options(words, flags=(), valued=()):
    """Split an SDC command's words into its flags, valued options and remaining arguments."""
    found = {}
    rest = []
    index = 1
    while index < len(words):
        word = words[index]
        if isinstance(word, str) and word in valued:
            found[word] = words[index + 1]
            index += 2
            continue
        if isinstance(word, str) and word in flags:
            found[word] = True
        else:
            rest.append(word)
        index += 1
    return found, rest


def read_environment(path):
    """Clocks, port delays, loads, drivers, derates, case values and exceptions of sign-off's effective SDC."""
    environment = {"clocks": {}, "uncertainty": {}, "delays": [], "loads": {}, "drivers": {}, "derates": [],
                   "cases": [], "exceptions": []}
    for command in sdc_commands(path):
        words = sdc_words(command)
        name = words[0]
        if name in ("current_design", "set_propagated_clock", "set_max_transition", "set_max_capacitance",
                    "set_max_fanout"):
            continue
        if name == "create_clock":
            if "-waveform" in words:
                raise CorrelationError(f"a clock waveform is not handled: {command[:120]}")
            found, rest = options(words, valued=("-name", "-period"))
            environment["clocks"][found["-name"]] = {"period": ns_to_ps(found["-period"]), "ports": rest[0][1]}
        elif name == "set_clock_uncertainty":
            found, rest = options(words, flags=("-setup", "-hold"))
            clock = rest[1][1][0] if isinstance(rest[1], tuple) else rest[1]
            for side in ("-setup", "-hold"):
                if side in found or not found:
                    environment["uncertainty"].setdefault(clock, {})[side[1:]] = ns_to_ps(rest[0])
        elif name in ("set_input_delay", "set_output_delay"):
            found, rest = options(words, flags=("-min", "-max", "-add_delay", "-clock_fall", "-network_latency_included",
                                                "-source_latency_included"),
                                  valued=("-clock", "-reference_pin"))
            if "-clock_fall" in found:
                raise CorrelationError(f"a delay from the falling clock edge is not handled: {command[:120]}")
            sides = [side for side in ("min", "max") if f"-{side}" in found] or ["min", "max"]
            reference = found.get("-reference_pin")
            for port in rest[1][1]:
                for side in sides:
                    environment["delays"].append({
                        "kind": name[4:-6], "port": port, "side": side, "budget": ns_to_ps(rest[0]),
                        "clock": found["-clock"][1][0], "reference": reference[1][0] if reference else None})
        elif name == "set_load":
            found, rest = options(words, flags=("-pin_load", "-wire_load", "-min", "-max"))
            for port in rest[1][1]:
                environment["loads"][port] = float(rest[0])
        elif name == "set_driving_cell":
            found, rest = options(words, valued=("-lib_cell", "-pin", "-input_transition_rise", "-input_transition_fall"))
            for port in rest[0][1]:
                environment["drivers"][port] = (found["-lib_cell"], found["-pin"],
                                                ns_to_ps(found.get("-input_transition_rise", 0)),
                                                ns_to_ps(found.get("-input_transition_fall", 0)))
        elif name == "set_timing_derate":
            environment["derates"].append(words)
        elif name == "set_case_analysis":
            environment["cases"].append((words[1], words[2]))
        elif name in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            environment["exceptions"].append(words)
        else:
            raise CorrelationError(f"{path}: no rule for {name}")
    if not environment["clocks"] or not environment["delays"]:
        raise CorrelationError(f"{path} creates no clock or sets no port delay")
    return environment


def read_facts(path):
    """Reference pins' mean arrival and the slack rows of sign-off's table."""
    references = {}
    rows = []
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CorrelationError(f"can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "reference":
            references[fields[1]] = {"pin": bare(fields[2]), "mean": ns_to_ps(fields[3])}
        elif fields[0] == "slack":
            if len(fields) != 7:
                raise CorrelationError(f"{path}:{number}: a slack row needs 7 fields, not {len(fields)}")
            try:
                rows.append({"side": fields[1], "role": fields[2], "slack": ns_to_ps(fields[4]),
                             "end": bare(fields[5]), "start": bare(fields[6])})
            except ValueError:
                raise CorrelationError(f"{path}:{number}: unparsed slack row")
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise CorrelationError(f"{path} stops before its end row")
    if not rows or not references:
        raise CorrelationError(f"{path} has no slack rows or no reference rows")
    return references, rows


def late_reference_arrivals(path):
    """Late arrival at each reference pin, from the launch side of an input port's path in a max report."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CorrelationError(f"can't read {path}: {error}")
    found = {}
    for block in text.split("Startpoint: ")[1:]:
        start = re.match(r"(\S+) \(input port clocked by (\S+)\)", block)
        if not start or "Path Type: max" not in block:
            continue
        lines = block.splitlines()
        for index, line in enumerate(lines):
            if not line.rstrip().endswith("input external delay"):
                continue
            clock_line = lines[index - 1].split()
            if len(clock_line) < 4 or clock_line[-3] != "^":
                raise CorrelationError(f"{path}: no reference pin line above the external delay of {start.group(1)}")
            found.setdefault(start.group(2), {})[bare(clock_line[-2])] = ns_to_ps(clock_line[-4])
            break
    return found


def reference_arrivals(folder):
    """Early and late arrival at each clock's reference pin. The table gives their mean, and the max report the
    late arrival, so the early one is twice the mean less the late one."""
    references, _ = read_facts(os.path.join(folder, "sta.tsv"))
    late = late_reference_arrivals(os.path.join(folder, "setup.rpt"))
    arrivals = {}
    for clock, reference in references.items():
        pin = reference["pin"]
        if pin not in late.get(clock, {}):
            raise CorrelationError(f"{folder}/setup.rpt shows no input path launched from {clock}'s reference pin {pin}")
        arrivals[clock] = {"pin": pin, "mean": reference["mean"], "late": late[clock][pin],
                           "early": 2 * reference["mean"] - late[clock][pin]}
    return arrivals


# Wrapper around the model

def model_ports(netlist):
    try:
        return layout_reader.netlist_ports(netlist)
    except layout_reader.ReadError as error:
        raise CorrelationError(str(error))


def write_wrapper(path, top, ports):
    buses = {}
    for port, direction in ports.items():
        match = re.match(r"(\w+)\[(\d+)\]$", port)
        name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        buses.setdefault(name, [direction, []])[1].append(bit)
    lines = [f"module {top} ({', '.join(buses)});"]
    for name, (direction, bits) in buses.items():
        if bits == [None]:
            lines.append(f"  {direction} {name};")
        else:
            lines.append(f"  {direction} [{max(bits)}:{min(bits)}] {name};")
    lines.append(f"  coronet_pua u_block ({', '.join(f'.{name}({name})' for name in buses)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def braced(names):
    return "{" + " ".join(names) + "}"


def query(item):
    kind, names = item
    return f"[get_{kind} {braced(names)}]"


def write_constraints(path, environment, arrivals):
    """Sign-off's environment in ps, with every port delay made absolute by the reference pin's arrival: the late
    one for max delays and the early one for min delays, on inputs and outputs alike, as the timer takes them."""
    lines = []

    # Clocks
    for clock, data in environment["clocks"].items():
        lines.append(f"create_clock -name {clock} -period {data['period']:.3f} [get_ports {braced(data['ports'])}]")
        for side, value in environment["uncertainty"].get(clock, {}).items():
            lines.append(f"set_clock_uncertainty -{side} {value:.3f} [get_clocks {clock}]")

    # Port electrical environment
    for port, load in environment["loads"].items():
        lines.append(f"set_load {load} [get_ports {braced([port])}]")
    for port, (cell, pin, rise, fall) in environment["drivers"].items():
        lines.append(f"set_driving_cell -lib_cell {cell} -pin {pin} -input_transition_rise {rise:.3f} "
                     f"-input_transition_fall {fall:.3f} [get_ports {braced([port])}]")
    for value, item in environment["cases"]:
        lines.append(f"set_case_analysis {value} {query(item)}")

    # The model's delay arcs are nominal and take the derates like any cell. Its setup and hold arcs already hold
    # the block's own derates, which a cell or net derate does not touch. The macros' own derates find no cell here.
    for words in environment["derates"]:
        if not any(isinstance(word, tuple) for word in words):
            lines.append(" ".join(words))

    # Port delays as absolute figures
    shifts = {}
    for delay in environment["delays"]:
        clock = delay["clock"]
        value = delay["budget"]
        if delay["reference"]:
            arrival = arrivals.get(clock)
            if arrival is None or arrival["pin"] != delay["reference"]:
                raise CorrelationError(f"{delay['port']} refers to {delay['reference']}, not {clock}'s reference pin")
            shift = arrival["late"] if delay["side"] == "max" else arrival["early"]
            if delay["kind"] == "input":
                value += shift
            else:
                value -= shift
                shifts[(delay["port"], delay["side"])] = shift
        lines.append(f"set_{delay['kind']}_delay {value:.3f} -clock [get_clocks {clock}] -{delay['side']} -add_delay "
                     f"[get_ports {braced([delay['port']])}]")

    # Exceptions. A delay limit that ignores clock latency also ignores an output's reference pin, so a limit to
    # such an output is cut by the shift that made the output delay absolute.
    flags = ("-setup", "-hold", "-ignore_clock_latency", "-start", "-end")
    named = set()
    for words in environment["exceptions"]:
        found, _ = options(words, flags=flags, valued=("-from", "-to", "-through"))
        if words[0] == "set_max_delay" and "-ignore_clock_latency" in found and found.get("-to", ("",))[0] == "ports":
            named.update(found["-to"][1])
    for words in environment["exceptions"]:
        name = words[0]
        found, rest = options(words, flags=flags, valued=("-from", "-to", "-through"))
        if len(rest) != (0 if name == "set_false_path" else 1):
            raise CorrelationError(f"unhandled words in: {' '.join(map(str, words))[:120]}")
        text = [name] + [flag for flag in flags if flag in found]
        for key in ("-from", "-through"):
            if key in found:
                text += [key, query(found[key])]
        value = ""
        if name in ("set_max_delay", "set_min_delay"):
            value = f"{ns_to_ps(rest[0]):.3f}"
        elif name == "set_multicycle_path":
            value = rest[0]
        targets = found.get("-to")
        if not (name == "set_max_delay" and "-ignore_clock_latency" in found):
            lines.append(" ".join(text + (["-to", query(targets)] if targets else []) + [value]).strip())
            continue
        if targets is None:
            lines.append(" ".join(text + [value]))
            ports = [port for port, side in shifts if side == "max" and port not in named]
        elif targets[0] != "ports":
            lines.append(" ".join(text + ["-to", query(targets), value]))
            ports = []
        else:
            ports = targets[1]
        for port in ports:
            limit = float(value) - shifts.get((port, "max"), 0.0)
            lines.append(" ".join(text + ["-to", query(("ports", [port])), f"{limit:.3f}"]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def time_model(work, corner, model, netlist, kit, environment, arrivals):
    """Time the model alone in its wrapper under sign-off's environment, and return the timer's rows."""
    os.makedirs(work, exist_ok=True)
    top = "coronet_pua_wrapper"
    ports = model_ports(netlist)
    write_wrapper(os.path.join(work, "wrapper.v"), top, ports)
    write_constraints(os.path.join(work, "wrapper.sdc"), environment, arrivals)
    libraries = [os.path.join(kit, "asap7sc7p5t_" + kind.format(flavor=flavor, code=corner))
                 for flavor in ("LVT", "SLVT") for kind in KIT_LIBRARIES]
    for library in libraries + [model]:
        if not os.path.isfile(library):
            raise CorrelationError(f"{library} is missing")
    table = os.path.join(work, "wrapper.tsv")
    if os.path.exists(table):
        os.remove(table)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "correlate_views.tcl")
    env = dict(os.environ, CORRELATE_LIBS=" ".join(libraries), CORRELATE_MODEL=model, CORRELATE_TOP=top,
               CORRELATE_NETLIST=os.path.join(work, "wrapper.v"), CORRELATE_SDC=os.path.join(work, "wrapper.sdc"),
               CORRELATE_OUT=table)
    log = os.path.join(work, "sta.log")
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], env=env, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    errors = [line.strip() for line in open(log) if line.startswith("Error")]
    if status or errors or not os.path.isfile(table):
        raise CorrelationError(f"the timer stopped on the {corner} wrapper ({errors[0] if errors else f'status {status}'}),"
                               f" see {log}")
    rows = []
    pins = {}
    ended = False
    for number, line in enumerate(open(table), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "slack":
                rows.append({"side": fields[1], "role": fields[2], "slack": float(fields[3]), "end": bare(fields[4]),
                             "start": bare(fields[5]), "clock": fields[6]})
            elif fields[0] == "clock_pin":
                pins[fields[1]] = {"pin": fields[2], "slew": float(fields[3]), "early": float(fields[4]),
                                   "late": float(fields[5])}
            elif fields[0] == "end":
                ended = True
        except (IndexError, ValueError):
            raise CorrelationError(f"{table}:{number}: unparsed row")
    if not ended or not rows:
        raise CorrelationError(f"{table} is incomplete")
    return rows, pins, ports


# Groups and figures

def group_of(port, direction):
    for name, test in GROUPS:
        if test(port, direction):
            return name
    raise CorrelationError(f"port {port} belongs to no group")


def classify(row, ports, clock_ports):
    """The (group, figure, port) that a path row counts for, or None for a path inside the block."""
    start = row["start"] if row["start"] in ports and row["start"] not in clock_ports else None
    end = row["end"] if row["end"] in ports else None
    if start:
        group = group_of(start, ports[start])
        if group == "resets":
            return group, "reset to output" if end else "recovery", start
        return group, "setup" if row["side"] == "max" else "hold", start
    if end:
        figure = "clock to output max" if row["side"] == "max" else "clock to output min"
        return group_of(end, ports[end]), figure, end
    return None


def worst(rows, ports, clock_ports):
    """Worst row of each (group, figure), and of each port within it."""
    groups = {}
    by_port = {}
    for row in rows:
        found = classify(row, ports, clock_ports)
        if not found:
            continue
        group, figure, port = found
        key = (group, figure)
        if key not in groups or row["slack"] < groups[key]["slack"]:
            groups[key] = row
        if (key, port) not in by_port or row["slack"] < by_port[(key, port)]:
            by_port[(key, port)] = row["slack"]
    return groups, by_port


def widest_port(key, model_ports, signoff_ports):
    """The port of a group whose own worst slack differs most between the model and sign-off."""
    differences = [(model_ports[(key, port)] - slack, port) for (other, port), slack in signoff_ports.items()
                   if other == key and (key, port) in model_ports]
    if not differences:
        return None
    return max(differences, key=lambda item: abs(item[0]))


# Known differences

def reset_exception(context, corner, model_row, signoff_row, difference):
    """The reset pins' limit ignores clock latency, which no check arc of a model can do."""
    clock = model_row.get("clock")
    low, high = context["insertion"].get((corner, clock), (None, None))
    if low is None or not low <= difference <= high:
        return None
    return (f"sign-off limits the reset pins with a delay that ignores clock latency, and a Liberty check arc counts "
            f"from the clock pin with the capture clock's insertion inside it, so the model gains that insertion "
            f"({difference:.1f} ps, within {clock}'s {low:.1f} to {high:.1f} ps)")


def blocked_endpoint(context, corner, model_row, signoff_row, difference):
    """A reset pin's path that ends inside the block, at a gate pin where case analysis stops it."""
    end = signoff_row["end"]
    if signoff_row["role"] != "setup" or "/" not in end or "$_DFF" in end or difference <= 0:
        return None
    return (f"sign-off's worst row ends at {end}, a gate input where the functional mode's case analysis stops the "
            f"reset pins' path and no register checks it; a model has no such endpoint, so its worst row is the "
            f"recovery check ({difference:.1f} ps more slack)")


def unlisted_in_signoff(context, corner, group, figure, model_row):
    """A port group that sign-off's report has no row for, because it keeps one path to each endpoint."""
    rows, ports, clock_ports = context["signoff_rows"][corner]
    side = "min" if figure in ("hold", "clock to output min") else "max"
    ends = [row["end"] for row in rows if row["side"] == side]
    if not ends or len(ends) != len(set(ends)):
        return None
    if any(classify(row, ports, clock_ports)[:2] == (group, figure) for row in rows
           if row["side"] == side and classify(row, ports, clock_ports)):
        return None
    return (f"sign-off's report keeps the worst path to each of its {len(ends)} endpoints, and none of them starts "
            f"in this group, so each endpoint that the group reaches has a worse {figure} path from elsewhere; the "
            f"model's figure ({model_row['slack']:.1f} ps) is not compared")


# Differences over the tolerance that are understood: (group, figure, corners, test). A test gives the reason when
# the difference fits it, and a row over the tolerance with no reason fails the run.
EXPLAINED = (
    ("resets", "recovery", ("SS", "FF"), reset_exception),
    ("resets", "recovery", ("SS", "FF"), blocked_endpoint),
)


def explanation(context, group, figure, corner, model_row, signoff_row, difference):
    for known_group, known_figure, corners, test in EXPLAINED:
        if (known_group, known_figure) == (group, figure) and corner in corners:
            reason = test(context, corner, model_row, signoff_row, difference)
            if reason:
                return reason
    return None


# Clock insertion

def table_values(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def clock_tree_paths(model):
    """Rise tables of the min and max clock tree path of each clock pin of a model, as {pin: {kind: (index, values)}}."""
    text = open(model).read()
    templates = {name: table_values(index) for name, index in
                 re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]*)\"\)", text)}
    found = {}
    for pin, body in re.findall(r"pin\(\"(\w+)\"\)\s*\{(.*?)\n    \}", text, flags=re.S):
        for kind, template, values in re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*"
                                                 r"values\(\"([^\"]*)\"\)", body):
            if template not in templates:
                raise CorrelationError(f"{model}: {pin} uses the undefined template {template}")
            found.setdefault(pin, {})[kind] = (templates[template], table_values(values))
    return found


def interpolate(index, values, point):
    if len(index) != len(values) or len(index) < 2:
        raise CorrelationError("a clock tree table's index and values differ in length")
    low = 0
    while low < len(index) - 2 and point > index[low + 1]:
        low += 1
    return values[low] + (values[low + 1] - values[low]) * (point - index[low]) / (index[low + 1] - index[low])


# Headers and parasitics

def header(path):
    """Nominal voltage and temperature of a Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    found = {}
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-\d.]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or re.match(r"\s*cell\s*\(", line):
                break
    if len(found) != 2:
        raise CorrelationError(f"{path} gives no nominal voltage and temperature")
    return found["voltage"], found["temperature"]


def total_capacitance(path):
    """Sum of the nets' total capacitance in a SPEF, in pF."""
    total = 0.0
    unit = None
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    total += float(line.split()[2])
                elif line.startswith("*C_UNIT"):
                    words = line.split()
                    unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
    except (OSError, ValueError, KeyError, IndexError) as error:
        raise CorrelationError(f"can't read the capacitance of {path}: {error}")
    if unit is None or total == 0:
        raise CorrelationError(f"{path} gives no unit or no nets")
    return total * unit


# A fault to plant: the setup arcs of the sec_ inputs made this much longer in a copy of a model
PLANT_PORTS = "sec_"
PLANT_PS = 50.0


def plant(model, out):
    text = open(model).read()
    shifted = 0

    def shift(match):
        nonlocal shifted
        shifted += 1
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + PLANT_PS:.2f}", match.group(2))
        return match.group(1) + values

    def pin(match):
        if not match.group(1).startswith(PLANT_PORTS) or "direction : input" not in match.group(0):
            return match.group(0)
        return re.sub(r"(timing_type : setup_rising;.*?values\()([^)]*)", shift, match.group(0), flags=re.S)

    text = re.sub(r"pin\(\"([^\"]+)\"\)\s*\{.*?\n    \}", pin, text, flags=re.S)
    if not shifted:
        raise CorrelationError(f"{model} has no setup arc on a {PLANT_PORTS} input")
    with open(out, "w") as handle:
        handle.write(text)
    report(f"correlation: {shifted} setup arcs of the {PLANT_PORTS} inputs made {PLANT_PS:g} ps longer in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", help="sign-off folder of the block, holding timing/, parasitics/ and report.json")
    parser.add_argument("--views", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slow-lib", help="slow model, instead of the one in the views")
    parser.add_argument("--fast-lib", help="fast model, instead of the one in the views")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lib/NLDM"))
    parser.add_argument("--work")
    parser.add_argument("--out")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--plant", help="write a copy of the slow model with a planted fault here and stop")
    args = parser.parse_args()
    lines = []

    def say(line=""):
        report(line)
        lines.append(line)

    try:
        chosen = {"SS": args.slow_lib, "FF": args.fast_lib}
        models = {corner: chosen[corner] or os.path.join(args.views, f"coronet_pua_{name}.lib")
                  for corner, name in CORNERS.items()}
        if args.plant:
            plant(models["SS"], args.plant)
            return 0
        if not (args.signoff and args.work and args.out):
            raise CorrelationError("--signoff, --work and --out are needed")
        netlist = os.path.join(args.views, "coronet_pua.v")
        summary = os.path.join(args.signoff, "report.json")
        try:
            figures = json.load(open(summary))["figures"]
        except (OSError, ValueError, KeyError) as error:
            raise CorrelationError(f"can't read the figures of {summary}: {error}")
        say(f"correlation: models in {args.views}, sign-off in {args.signoff}, {args.mode} mode, "
            f"tolerance {args.tolerance:g} ps on slack")

        context = {"insertion": {}}
        mismatches = 0
        results = []
        insertions = []
        for corner, model in models.items():
            folder = os.path.join(args.signoff, "timing", args.mode, corner)
            report(f"correlation: {corner}: reading {folder}")

            # Check the model's corner against the kit's
            kit = os.path.join(args.kit, f"asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz")
            model_header, kit_header = header(model), header(kit)
            say(f"  {corner} {os.path.basename(model)}: {model_header[0]:g} V, {model_header[1]:g} C; kit "
                f"{kit_header[0]:g} V, {kit_header[1]:g} C")
            if model_header != kit_header:
                say(f"  FAIL {os.path.basename(model)} is written for another corner than the kit's {corner}")
                mismatches += 1

            # Compare the parasitics that the model and sign-off were timed on
            views_spef = os.path.join(args.views, f"coronet_pua_{CORNERS[corner]}.spef")
            capacitance = (total_capacitance(views_spef), total_capacitance(os.path.join(args.signoff, "parasitics",
                                                                                         f"{corner}.spef")))
            say(f"  {corner} wire capacitance: views {capacitance[0]:.2f} pF, sign-off {capacitance[1]:.2f} pF")
            if abs(capacitance[0] / capacitance[1] - 1) > 0.01:
                say(f"  FAIL the views' parasitics differ from sign-off's by over 1% of wire capacitance")
                mismatches += 1

            environment = read_environment(os.path.join(folder, "effective.sdc"))
            arrivals = reference_arrivals(folder)
            for clock, arrival in arrivals.items():
                say(f"  {corner} {clock} reference pin {arrival['pin']}: early {arrival['early']:.1f} ps, "
                    f"mean {arrival['mean']:.1f} ps, late {arrival['late']:.1f} ps")
            _, signoff_rows = read_facts(os.path.join(folder, "sta.tsv"))
            report(f"correlation: {corner}: timing {os.path.basename(model)} alone")
            model_rows, pins, ports = time_model(os.path.join(args.work, corner), corner, model, netlist, args.kit,
                                                 environment, arrivals)
            clock_ports = {port for clock in environment["clocks"].values() for port in clock["ports"]}
            model_worst, model_ports = worst(model_rows, ports, clock_ports)
            signoff_worst, signoff_ports = worst(signoff_rows, ports, clock_ports)
            context.setdefault("signoff_rows", {})[corner] = (signoff_rows, ports, clock_ports)
            report(f"correlation: {corner}: {len(model_rows)} model paths, {len(signoff_rows)} sign-off paths")

            # Take the clock pins' insertion from the model's clock tree tables at the pin's slew
            trees = clock_tree_paths(model)
            for clock, data in environment["clocks"].items():
                port = data["ports"][0]
                pin = pins.get(clock)
                mean = figures.get(f"clock_arrival_{clock}_{args.mode}_{corner}_ns")
                if pin is None or port not in trees or set(trees[port]) != {"min", "max"} or mean is None:
                    raise CorrelationError(f"no insertion figures for {clock} at {corner}")
                low = pin["early"] + interpolate(*trees[port]["min"], pin["slew"])
                high = pin["late"] + interpolate(*trees[port]["max"], pin["slew"])
                context["insertion"][(corner, clock)] = (low, high)
                insertions.append((corner, clock, low, high, ns_to_ps(mean), pin["slew"]))

            for group, _ in GROUPS:
                for figure in FIGURES:
                    key = (group, figure)
                    if key in model_worst or key in signoff_worst:
                        results.append((corner, group, figure, model_worst.get(key), signoff_worst.get(key),
                                        widest_port(key, model_ports, signoff_ports)))

        # Slack table
        say()
        say(f"{'group':<14} {'figure':<20} {'corner':<6} {'model':>8} {'sign-off':>8} {'diff':>7}  {'within':<10} "
            f"widest port difference")
        failures = mismatches
        notes = []
        for corner, group, figure, model_row, signoff_row, widest in results:
            model_text = f"{model_row['slack']:8.1f}" if model_row else f"{'-':>8}"
            signoff_text = f"{signoff_row['slack']:8.1f}" if signoff_row else f"{'-':>8}"
            within = False
            difference_text = f"{'-':>7}"
            if model_row and signoff_row:
                difference = model_row["slack"] - signoff_row["slack"]
                within = abs(difference) <= args.tolerance
                difference_text = f"{difference:+7.1f}"
            verdict = "yes" if within else "no"
            if not within:
                if model_row and signoff_row:
                    reason = explanation(context, group, figure, corner, model_row, signoff_row, difference)
                elif model_row:
                    reason = unlisted_in_signoff(context, corner, group, figure, model_row)
                else:
                    reason = None
                if reason:
                    notes.append(f"{group}, {figure}, {corner}: {reason}")
                    verdict = f"no, note {len(notes)}"
                else:
                    failures += 1
            widest_text = f"{widest[0]:+.1f} {widest[1]}" if widest else "-"
            say(f"{group:<14} {figure:<20} {corner:<6} {model_text} {signoff_text} {difference_text}  {verdict:<10} "
                f"{widest_text}")
        for number, note in enumerate(notes, 1):
            say(f"note {number}: {note}")

        # Insertion table
        say()
        say(f"{'clock':<10} {'corner':<6} {'pin slew':>8} {'model min':>9} {'model max':>9} {'middle':>7} "
            f"{'sign-off mean':>13}  within")
        for corner, clock, low, high, mean, slew in insertions:
            within = low <= mean <= high
            failures += 0 if within else 1
            say(f"{clock:<10} {corner:<6} {slew:8.1f} {low:9.1f} {high:9.1f} {(low + high) / 2:7.1f} {mean:13.1f}  "
                f"{'yes' if within else 'no'}")
    except CorrelationError as error:
        print(f"correlation: FAIL can't run: {error}")
        return 1

    compared = sum(1 for row in results if row[3] and row[4])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failures:
        print(f"correlation: FAIL {failures} figures outside the tolerance without a known reason, of {compared} "
              f"slack figures and {len(insertions)} insertions")
        return 1
    print(f"correlation: PASS {compared} slack figures and {len(insertions)} insertions, {len(notes)} explained")
    return 0


if __name__ == "__main__":
    sys.exit(main())
