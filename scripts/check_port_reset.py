#!/usr/bin/env python3
"""Reset assertion paths to the gated ports"""

import argparse
import gzip
import itertools
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import ReadError, read_def  # noqa: E402

MAX_SUPPORT = 20


class CheckError(Exception):
    pass


def finish(verdict, text):
    print(f"port_reset: {verdict} {text}")
    sys.exit(0 if verdict == "PASS" else 1)


# Liberty: pin directions and output functions of every cell

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    pending = []

    # Take the simple attributes of a statement, since some lines end without a semicolon
    def attributes(tokens):
        cell = cell_of(stack)
        if not (cell and stack[-1][0] in ("pin", "bus")):
            return
        for index in range(len(tokens) - 2):
            if tokens[index + 1] == ":" and tokens[index] in ("direction", "function"):
                cells[cell]["pins"][stack[-1][1]][tokens[index]] = tokens[index + 2].strip('"')

    for token in LIBERTY_TOKEN.findall(text):
        if token == "{":
            if len(pending) < 3 or pending[-1] != ")" or "(" not in pending:
                raise CheckError(f"{path}: unparsed group head {' '.join(pending[:6])}")
            opening = len(pending) - 1 - pending[::-1].index("(")
            attributes(pending[:opening - 1])
            kind = pending[opening - 1]
            name = "".join(pending[opening + 1:-1]).strip('"')
            stack.append((kind, name))
            pending = []
            cell = cell_of(stack)
            if kind == "cell" and len(stack) == 2:
                cells[name] = {"pins": {}, "state": False}
            elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank", "memory") and cell:
                cells[cell]["state"] = True
            elif kind in ("pin", "bus") and cell and len(stack) >= 3:
                cells[cell]["pins"].setdefault(name, {"direction": None, "function": None})
        elif token in ("}", ";"):
            attributes(pending)
            pending = []
            if token == "}":
                if not stack:
                    raise CheckError(f"{path}: unbalanced brace")
                stack.pop()
        else:
            pending.append(token)
    if stack:
        raise CheckError(f"{path}: {len(stack)} groups left open")


def cell_of(stack):
    return stack[1][1] if len(stack) >= 2 and stack[1][0] == "cell" else None


# Liberty functions as Python closures over a dict of pin values

TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"unparsed function '{text}' at '{text[position:]}'")
        tokens.append(match.group(1))
        position = match.end()
    names = set()
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else (lambda values, terms=terms: any(term(values) for term in terms))

    def exclusive():
        term = product()
        while peek() == "^":
            take()
            left, right = term, product()
            term = (lambda values, left=left, right=right: left(values) != right(values))
        return term

    def product():
        factors = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(unary())
        return factors[0] if len(factors) == 1 else (lambda values, factors=factors: all(f(values) for f in factors))

    def unary():
        if peek() == "!":
            take()
            inner = unary()
            return lambda values, inner=inner: not inner(values)
        term = atom()
        while peek() == "'":
            take()
            term = (lambda values, inner=term: not inner(values))
        return term

    def atom():
        token = take() if peek() is not None else None
        if token == "(":
            inner = either()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
            return inner
        if token in ("0", "1"):
            return lambda values, constant=(token == "1"): constant
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"unparsed function '{text}'")
        names.add(token)
        return lambda values, name=token: values[name]

    function = either()
    if index[0] != len(tokens):
        raise CheckError(f"unparsed function '{text}'")
    return function, names


# Cone of a port back to the ports and the outputs of sequential cells

class Netlist:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.driver = {}
        self.inputs_of = {}
        for net_name, net in design.nets.items():
            for instance, pin in net["connections"]:
                if instance == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net_name] = ("PIN", pin)
                    continue
                master = design.components.get(instance, {}).get("master")
                direction = self.pin_direction(master, pin)
                if direction == "output":
                    self.driver[net_name] = (instance, pin)
                elif direction == "input":
                    self.inputs_of.setdefault(instance, {})[pin] = net_name
        self.port_nets = {}
        for net_name, net in design.nets.items():
            for instance, pin in net["connections"]:
                if instance == "PIN":
                    self.port_nets[pin] = net_name

    def pin_direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            return None
        entry = cell["pins"].get(pin) or cell["pins"].get(re.sub(r"\[\d+\]$", "", pin))
        return entry["direction"] if entry else None

    def output_function(self, instance, pin):
        """The function of a combinational output, or None for a sequential one."""
        master = self.design.components[instance]["master"]
        cell = self.cells[master]
        entry = cell["pins"].get(pin) or cell["pins"].get(re.sub(r"\[\d+\]$", "", pin))
        if not entry or not entry["function"]:
            return None
        function, names = parse_function(entry["function"])
        inputs = {name for name, item in cell["pins"].items() if item["direction"] == "input"}
        if not names <= inputs:
            return None
        return function, sorted(names)

    def cone(self, net):
        """Cells of the port's combinational cone in evaluation order, and its free variables."""
        order = []
        variables = {}
        seen = set()

        def visit(net):
            if net in seen:
                return
            seen.add(net)
            if net not in self.driver:
                raise CheckError(f"net {net} in the cone has no driver that the Liberty files name")
            instance, pin = self.driver[net]
            if instance == "PIN":
                variables[net] = ("port", pin)
                return
            found = self.output_function(instance, pin)
            if found is None:
                variables[net] = ("state", f"{instance}/{pin}")
                return
            function, names = found
            connected = self.inputs_of.get(instance, {})
            missing = [name for name in names if name not in connected]
            if missing:
                raise CheckError(f"{instance} has no net on {', '.join(missing)}")
            for name in names:
                visit(connected[name])
            order.append((net, instance, pin, function, {name: connected[name] for name in names}))

        visit(net)
        return order, variables


def evaluate(order, values):
    nets = dict(values)
    for net, instance, pin, function, inputs in order:
        nets[net] = function({name: nets[source] for name, source in inputs.items()})
    return nets


def read_case_analysis(path):
    constants = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip().startswith("set_case_analysis"):
            continue
        match = re.fullmatch(r"\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\[\] ]+?)\}?\]\s*", line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed case analysis: {line.strip()}")
        for port in match.group(2).split():
            constants[port] = match.group(1) == "1"
    return constants


# Find, for each port and reset pin, the gate inputs through which the pin closes the port

def gate_of(netlist, order, port_net):
    """The first cell back from the port with more than one input in the cone, through buffers and inverters."""
    drivers = {net: (instance, pin, inputs) for net, instance, pin, function, inputs in order}
    net = port_net
    while net in drivers:
        instance, pin, inputs = drivers[net]
        if len(set(inputs.values())) > 1:
            return instance, inputs
        net = next(iter(inputs.values()))
    return None, {}


def closing_paths(netlist, port, resets, constants):
    port_net = netlist.port_nets.get(port)
    if port_net is None:
        raise CheckError(f"no port {port} in the layout")
    order, variables = netlist.cone(port_net)
    free = sorted(net for net, (kind, name) in variables.items() if not (kind == "port" and name in constants))
    if len(free) > MAX_SUPPORT:
        raise CheckError(f"{port} has {len(free)} free inputs in its cone, more than {MAX_SUPPORT} to enumerate")
    fixed = {net: constants[name] for net, (kind, name) in variables.items() if kind == "port" and name in constants}
    gate, gate_inputs = gate_of(netlist, order, port_net)
    reset_nets = {netlist.port_nets[reset]: reset for reset in resets if reset in netlist.port_nets}
    states = sorted(name for kind, name in variables.values() if kind == "state")
    print(f"port_reset: {port}: {len(order)} cells in the cone, {len(free)} free inputs, "
          f"{len(states)} of them sequential ({', '.join(states)}), gate {gate}")

    results = {}
    for reset in resets:
        reset_net = netlist.port_nets[reset]
        if reset_net not in variables:
            results[reset] = {"reached": False, "through": set(), "reached_pins": set()}
            continue
        others = [net for net in free if net != reset_net]
        through = set()
        closes = 0
        for bits in itertools.product((False, True), repeat=len(others)):
            values = dict(fixed)
            values.update(zip(others, bits))
            high = evaluate(order, {**values, reset_net: True})
            low = evaluate(order, {**values, reset_net: False})
            if not (high[port_net] and not low[port_net]):
                continue
            closes += 1
            for name, source in gate_inputs.items():
                if high[source] != low[source]:
                    through.add(f"{gate}/{name}")

        # Gate inputs that the pin reaches at all, whether or not it can change them
        reached_pins = set()
        for name, source in gate_inputs.items():
            sub_order, sub_variables = netlist.cone(source)
            if reset_net in sub_variables:
                reached_pins.add(f"{gate}/{name}")
        results[reset] = {"reached": True, "through": through, "reached_pins": reached_pins, "closes": closes,
                          "assignments": 2 ** len(others)}
    return gate, gate_inputs, variables, results


# Timing of each closing path through its gate input

def time_paths(args, requests, grade, period):
    os.makedirs(args.out, exist_ok=True)
    request_file = os.path.join(args.out, f"requests_{grade}.txt")
    report_file = os.path.join(args.out, f"timing_{grade}.txt")
    log_file = os.path.join(args.out, f"timing_{grade}.log")
    with open(request_file, "w") as handle:
        for port, reset, pin in requests:
            handle.write(f"{port} {reset} {pin}\n")
    if os.path.exists(report_file):
        os.remove(report_file)
    environment = dict(os.environ, PORT_RESET_DEF=args.def_file, PORT_RESET_SPEF=args.spef,
                       PORT_RESET_REQUESTS=request_file, PORT_RESET_REPORT=report_file, CORE_PERIOD_PS=str(period))
    command = args.timing_command.split() + [args.timing_script]
    with open(log_file, "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(report_file):
        raise CheckError(f"the timing run of the {grade} grade ended with status {status}, see {log_file}")
    return parse_reports(open(report_file).read(), requests, report_file)


def parse_reports(text, requests, path):
    blocks = re.findall(r"^request (\S+) (\S+) (\S+)\n(.*?)^end request$", text, re.S | re.M)
    if len(blocks) != len(requests):
        raise CheckError(f"{path} holds {len(blocks)} reports for {len(requests)} requests")
    found = {}
    for port, reset, pin, body in blocks:
        if "No paths found" in body:
            found[(port, reset, pin)] = None
            continue
        start = re.search(r"^Startpoint: (\S+)", body, re.M)
        end = re.search(r"^Endpoint: (\S+)", body, re.M)
        bound = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+max_delay\s*$", body, re.M)
        output_delay = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+output external delay\s*$", body, re.M)
        arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time\s*$", body, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$", body, re.M)
        levels = len(re.findall(r"^\s*-?[\d.]+\s+-?[\d.]+ [v^] \S+/\S+ \(", body, re.M))
        if not (start and end and bound and arrival and slack):
            raise CheckError(f"{path}: unparsed report for {port} from {reset} through {pin}")
        if start.group(1) != reset or end.group(1) != port:
            raise CheckError(f"{path}: the report for {port} from {reset} runs from {start.group(1)} to {end.group(1)}")
        found[(port, reset, pin)] = {"bound": float(bound.group(1)), "arrival": float(arrival.group(1)),
                                     "slack": float(slack.group(1)), "levels": levels,
                                     "output_delay": -float(output_delay.group(1)) if output_delay else 0.0}
    return found


def plant(args, netlist, gates):
    """Write a copy of the layout whose port gates take a synchronizer flop's output instead of the pins."""
    text = open(args.def_file).read()
    nets_at = text.index("\nNETS ")
    source_net = None
    for net_name, (instance, pin) in netlist.driver.items():
        if instance != "PIN" and instance.replace("\\", "").startswith(args.plant_source + "$") and pin in ("Q", "QN"):
            source_net = net_name
    if source_net is None:
        raise CheckError(f"no output of {args.plant_source} to plant")
    moved = []
    for pin_name in sorted(gates):
        instance, pin = pin_name.rsplit("/", 1)
        old_net = netlist.inputs_of[instance][pin]
        connection = f"( {instance} {pin} )"
        old = re.compile(r"^(\s*- " + re.escape(old_net) + r" .*?;)", re.S | re.M).search(text, nets_at)
        if not old or connection not in old.group(1):
            raise CheckError(f"no connection {connection} on net {old_net}")
        text = text[:old.start()] + old.group(1).replace(" " + connection, "", 1) + text[old.end():]
        new = re.compile(r"^(\s*- " + re.escape(source_net) + r" )", re.M).search(text, nets_at)
        text = text[:new.end()] + connection + " " + text[new.end():]
        moved.append(f"{pin_name} from {old_net} to {source_net}")
    with open(args.plant, "w") as handle:
        handle.write(text)
    print(f"port_reset: planted {args.plant}: {'; '.join(moved)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--sdc", required=True, help="functional constraints, for their case analysis")
    parser.add_argument("--reset", action="append", required=True)
    parser.add_argument("--port", action="append", required=True, help="PORT=BOUND_PS, or PORT=period")
    parser.add_argument("--grade", action="append", default=[], help="NAME=CORE_PERIOD_PS")
    parser.add_argument("--spef")
    parser.add_argument("--timing-command")
    parser.add_argument("--timing-script")
    parser.add_argument("--out")
    parser.add_argument("--plant", help="write a copy of the layout with the port gates fed by --plant-source")
    parser.add_argument("--plant-source", default="u_unit_reset.reset_stage2")
    args = parser.parse_args()

    try:
        if not args.liberty:
            raise CheckError("no Liberty file given")
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        print(f"port_reset: {len(cells)} cells in {len(args.liberty)} Liberty files")
        constants = read_case_analysis(args.sdc)
        print(f"port_reset: functional mode, case analysis {', '.join(f'{k}={int(v)}' for k, v in constants.items())}")
        design = read_def(args.def_file, routing=False)
        netlist = Netlist(design, cells)
        unknown = sorted({c["master"] for c in design.components.values() if c["master"] not in cells})
        print(f"port_reset: {len(design.components)} instances in {args.def_file}; masters without Liberty, "
              f"left out of every cone: {', '.join(unknown) or 'none'}")

        ports = []
        for item in args.port:
            port, _, bound = item.partition("=")
            if not bound or not (bound == "period" or bound.isdigit()):
                raise CheckError(f"unparsed --port {item}")
            ports.append((port, bound))

        failures = []
        worst = {}
        requests = []
        planted = set()
        for port, bound in ports:
            gate, gate_inputs, variables, results = closing_paths(netlist, port, args.reset, constants)
            for reset in args.reset:
                result = results[reset]
                if not result["reached"]:
                    failures.append(f"{reset} does not reach {port} through any combinational path")
                    print(f"port_reset: {port} from {reset}: no combinational path")
                    continue
                reached = ", ".join(sorted(result["reached_pins"])) or "none"
                if not result["through"]:
                    failures.append(f"{reset} reaches {port} through {reached} but can't close it with the "
                                    f"sequential inputs held, so the port closes only through a flop's clear")
                    print(f"port_reset: {port} from {reset}: reaches gate inputs {reached}; closes the port in "
                          f"0 of {result['assignments']} held states")
                    continue
                print(f"port_reset: {port} from {reset}: reaches gate inputs {reached}; closes the port in "
                      f"{result['closes']} of {result['assignments']} held states, through "
                      f"{', '.join(sorted(result['through']))}")
                planted |= result["through"]
                for pin in sorted(result["through"]):
                    requests.append((port, reset, pin))

        if args.plant:
            if not planted:
                raise CheckError("no closing gate input to plant a fault on")
            plant(args, netlist, planted)
            return

        if not (args.grade and args.spef and args.timing_command and args.timing_script and args.out):
            raise CheckError("timing needs --grade, --spef, --timing-command, --timing-script and --out")
        for item in args.grade:
            grade, _, period = item.partition("=")
            if not period.isdigit():
                raise CheckError(f"unparsed --grade {item}")
            timed = time_paths(args, requests, grade, int(period)) if requests else {}
            for port, bound in ports:
                expected = float(period) if bound == "period" else float(bound)
                for (request_port, reset, pin), path in sorted(timed.items()):
                    if request_port != port:
                        continue
                    if path is None:
                        failures.append(f"{grade}: no timed path from {reset} through {pin} to {port}")
                        print(f"port_reset: {grade} {port} from {reset} through {pin}: no timed path")
                        continue
                    print(f"port_reset: {grade} {port} from {reset} through {pin}: {path['levels']} cells, "
                          f"arrival {path['arrival']:.1f} ps, max delay {path['bound']:.0f} ps less "
                          f"{path['output_delay']:.0f} ps output delay, slack {path['slack']:+.1f} ps")
                    key = (grade, port)
                    worst[key] = min(worst.get(key, path["slack"]), path["slack"])
                    if abs(path["bound"] - expected) > 0.5:
                        failures.append(f"{grade}: {port} is held to {path['bound']:.0f} ps, not {expected:.0f} ps")
                    if path["slack"] < 0:
                        failures.append(f"{grade}: {port} from {reset} misses by {-path['slack']:.1f} ps")
    except (CheckError, ReadError, OSError) as error:
        finish("FAIL", f"can't run: {error}")

    if failures:
        finish("FAIL", "; ".join(failures))
    slacks = ", ".join(f"{grade} {port} {slack:+.1f} ps" for (grade, port), slack in sorted(worst.items()))
    finish("PASS", f"every reset pin closes {', '.join(port for port, _ in ports)} through a timed gate input "
           f"within its bound, worst slack {slacks}")


if __name__ == "__main__":
    main()
