#!/usr/bin/env python3
"""Proof that a mutant of the ingress equals the ingress from reset"""

import argparse
import fnmatch
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
import tomllib

LABEL = "mutant_proof"
CLOCK = "clk"
RESET = "rst_n"
TIED_LOW = ("scan_en",)
COPY_A = "a"
COPY_B = "b"

# Yosys cells that hold state, clock-gate latches included
STATE_CELLS = {"$ff", "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
               "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}

MODULE = re.compile(r"^(\s*module\s+)([A-Za-z_]\w*)\b", re.M)
FAILED_ASSERT = re.compile(r"failed assertion \S+ at (\S+?):(\d+)\.")
SMT_ASSERT = re.compile(r"^; yosys-smt2-assert \d+ \S+ (\S+?):(\d+)\.", re.M)
# A $check cell of the model that the property-directed engine reads, with its source line and name
IL_CHECK = re.compile(r'^\s*attribute \\src "(\S+?):(\d+)\.[^"]*"\n\s*attribute \\hdlname "([^"]+)"\n\s*cell \$check ',
                      re.M)
INDUCTION_PASS = "successful proof by k-induction"
PDR_PASS = re.compile(r"engine_\d+ \(abc pdr\) returned PASS")

CELL_MODEL = """\
// Functional model of the kit's clock gate, for the proof only. The latch is transparent while CLK is low and
// holds ENA | SE; GCLK is CLK gated by the latch.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic en_l;

  always_latch begin
    if (!CLK) begin
      en_l <= ENA | SE;
    end
  end

  assign GCLK = CLK & en_l;
endmodule
"""

# Read by Yosys's own front end, which has $global_clock: the clock toggles on every solver step, the reset is
# low in steps 0 and 1 (the rising edge of step 1 samples it), and the checks hold from step 1 on.
ENVIRONMENT = """\
module fv_env (input rst_free, output reg clk, output rst_n, output check);
  reg [1:0] step = 2'd0;
  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
    if (step != 2'd3) step <= step + 2'd1;
  end

  assign rst_n = (step >= 2'd2) ? rst_free : 1'b0;
  assign check = (step != 2'd0);
endmodule
"""


# With registered_inputs, the reset and the free inputs change only in the step in which the clock rises, as the
# outputs of registers on that clock do; the flops of the copies sample them at the next rising edge, and the
# clock gates' latches see the same values in the low phase between
ENVIRONMENT_HELD = """\
module fv_env (input rst_free, output reg clk, output rst_n, output check);
  reg [1:0] step = 2'd0;
  reg rst_held;
  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
    if (!clk) rst_held <= rst_free;
    if (step != 2'd3) step <= step + 2'd1;
  end

  assign rst_n = (step >= 2'd2) ? rst_held : 1'b0;
  assign check = (step != 2'd0);
endmodule

module fv_hold #(parameter WIDTH = 1) (input clk, input [WIDTH-1:0] free, output reg [WIDTH-1:0] held);
  always @($global_clock) begin
    if (!clk) held <= free;
  end
endmodule
"""


class Refused(Exception):
    pass


def say(text):
    print(f"{LABEL}: {text}", flush=True)


def load_toml(path):
    if not os.path.isfile(path):
        raise Refused(f"{path} is missing")
    try:
        return tomllib.load(open(path, "rb"))
    except tomllib.TOMLDecodeError as error:
        raise Refused(f"{path} is not valid TOML: {error}")


def find_mutant(path, name):
    listing = load_toml(path)
    chosen = [m for m in listing.get("mutant", []) if isinstance(m, dict) and m.get("name") == name]
    if len(chosen) != 1:
        raise Refused(f"{path} holds {len(chosen)} mutants named {name}, not one")
    mutant = chosen[0]
    for key in ("file", "find", "replace"):
        if not isinstance(mutant.get(key), str):
            raise Refused(f"mutant {name} lacks '{key}'")
    if not mutant["find"] or mutant["find"] == mutant["replace"]:
        raise Refused(f"mutant {name} changes nothing")
    return mutant


def find_recipe(path, name):
    if not os.path.isfile(path):
        raise Refused(f"{path} is missing")
    recipes = load_toml(path).get("proof", {})
    recipe = recipes.get(name, {})
    unknown = set(recipe) - {"except", "invariants", "depth", "same_start", "outputs_when", "registered_inputs",
                             "cut"}
    if unknown:
        raise Refused(f"recipe {name} in {path} has unknown keys {sorted(unknown)}")
    excepted = recipe.get("except", [])
    invariants = recipe.get("invariants", [])
    if not all(isinstance(x, str) and x for x in excepted + invariants):
        raise Refused(f"recipe {name} in {path}: 'except' and 'invariants' must be lists of strings")
    depth = recipe.get("depth")
    if depth is not None and (not isinstance(depth, int) or depth < 1):
        raise Refused(f"recipe {name} in {path}: depth must be a positive integer")
    same_start = recipe.get("same_start", False)
    if not isinstance(same_start, bool):
        raise Refused(f"recipe {name} in {path}: same_start must be true or false")
    outputs_when = recipe.get("outputs_when", {})
    if not isinstance(outputs_when, dict) or not all(isinstance(v, str) and v for v in outputs_when.values()):
        raise Refused(f"recipe {name} in {path}: outputs_when must map outputs to conditions")
    registered_inputs = recipe.get("registered_inputs", False)
    if not isinstance(registered_inputs, bool):
        raise Refused(f"recipe {name} in {path}: registered_inputs must be true or false")
    cut = recipe.get("cut", [])
    if not isinstance(cut, list) or not all(isinstance(x, str) and re.fullmatch(r"[A-Za-z_]\w*", x) for x in cut):
        raise Refused(f"recipe {name} in {path}: cut must be a list of instance names")
    return name in recipes, excepted, invariants, depth, same_start, outputs_when, registered_inputs, cut


def design_files(source):
    listing = os.path.join(source, "rtl", "files.f")
    if not os.path.isfile(listing):
        raise Refused(f"{listing} is missing")
    files = []
    for line in open(listing):
        line = line.split("//")[0].split("#")[0].strip()
        if line:
            path = os.path.normpath(os.path.join(source, line))
            if not os.path.isfile(path):
                raise Refused(f"{path}, named by {listing}, is missing")
            files.append(path)
    if not files:
        raise Refused(f"{listing} names no files")
    return files


PORT = re.compile(r"\b(input|output)\s+(?:logic\s*)?(\[[^\]]+\]\s*)?([A-Za-z_]\w*)")


def cut_instances(files, texts, cut, out):
    """Cut each named instance (a RAM wrapper) out of both copies, so that both see one RAM.

    In copy a the instance keeps its module, under a new name. In copy b its outputs are those of copy a's
    instance, so both copies read one RAM, and each input pin of the two instances is claimed equal: pins that
    are equal in every cycle would give two real RAMs, started alike, the same outputs. Return the texts of the
    copies, the new files and {instance: [input ports]}."""
    sources = {}
    for path in files:
        for match in MODULE.finditer(open(path).read()):
            sources[match.group(2)] = path
    extra = []
    inputs = {}
    texts = dict(texts)
    for instance in cut:
        pattern = re.compile(rf"^(\s*)([A-Za-z_]\w*)(\s+){re.escape(instance)}(\s*\()", re.M)
        found = pattern.findall(texts[COPY_A])
        if len(found) != 1:
            raise Refused(f"instance {instance} to cut occurs {len(found)} times in the module, not once")
        wrapper = found[0][1]
        if wrapper not in sources:
            raise Refused(f"module {wrapper} of instance {instance} is in no source file")
        body = open(sources[wrapper]).read()
        header = re.search(rf"\bmodule\s+{wrapper}\s*\((.*?)\);", body, re.S)
        if not header:
            raise Refused(f"can't read the port list of module {wrapper}")
        ports = PORT.findall(header.group(1))
        if not ports or not any(direction == "output" for direction, _, _ in ports):
            raise Refused(f"module {wrapper} has no ports that can be read")
        inputs[instance] = [name for direction, _, name in ports if direction == "input"]
        names = {suffix: f"fv_cut_{instance}_{suffix}" for suffix in (COPY_A, COPY_B)}
        copy_a = re.sub(rf"\bmodule\s+{wrapper}\b", f"module {names[COPY_A]}", body, count=1)
        outputs = [f"  assign {name} = fv_miter.{COPY_A}.{instance}.{name};"
                   for direction, _, name in ports if direction == "output"]
        copy_b = "\n".join([f"// {instance} cut out of copy b: its outputs are copy a's, written by scripts/mutant_proof.py",
                            f"module {names[COPY_B]} ({header.group(1)});"] + outputs + ["endmodule", ""])
        # The copies are first elaborated alone, to list their registers, where copy a's instance can't be named
        listing = "\n".join([f"// {instance} cut out of copy b, for the register listing only",
                             f"module {names[COPY_B]} ({header.group(1)});"]
                            + [f"  assign {name} = '0;" for direction, _, name in ports if direction == "output"]
                            + ["endmodule", ""])
        open(os.path.join(out, f"{names[COPY_B]}_listing.sv"), "w").write(listing)
        for suffix, text in ((COPY_A, copy_a), (COPY_B, copy_b)):
            path = os.path.join(out, f"{names[suffix]}.sv")
            open(path, "w").write(text)
            extra.append(path)
            texts[suffix] = pattern.sub(lambda m: m.group(1) + names[suffix] + m.group(3) + instance + m.group(4),
                                        texts[suffix], count=1)
    return texts, extra, inputs


def write_copies(source, mutant, out, files=(), cut=()):
    """Write the original and the mutated module under new names; return (module, file, copy a, copy b, files of
    the cut instances, {cut instance: its inputs})."""
    original = os.path.normpath(os.path.join(source, mutant["file"]))
    if not os.path.isfile(original):
        raise Refused(f"{original}, the mutant's file, is missing")
    text = open(original).read()
    count = text.count(mutant["find"])
    if count != 1:
        raise Refused(f"the mutant's text occurs {count} times in {original}, not once")
    mutated = text.replace(mutant["find"], mutant["replace"])
    modules = MODULE.findall(text)
    if len(modules) != 1:
        raise Refused(f"{original} declares {len(modules)} modules, not one")
    module = modules[0][1]
    texts, extra, cut_inputs = cut_instances(files, {COPY_A: text, COPY_B: mutated}, cut, out)
    copies = []
    for suffix, body in ((COPY_A, texts[COPY_A]), (COPY_B, texts[COPY_B])):
        renamed, count = MODULE.subn(lambda m: m.group(1) + f"{module}_fv_{suffix}", body, count=1)
        renamed = re.sub(rf"\bendmodule\s*:\s*{module}\b", f"endmodule : {module}_fv_{suffix}", renamed)
        if count != 1 or len(MODULE.findall(renamed)) != 1:
            raise Refused(f"can't rename module {module} in the copy {suffix}")
        path = os.path.join(out, f"{module}_fv_{suffix}.sv")
        open(path, "w").write(renamed)
        copies.append(path)
    return module, original, copies[0], copies[1], extra, cut_inputs


def run_logged(words, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise Refused(f"{' '.join(words[:2])} reached the time limit of {timeout} s, see {log}")
        except OSError as error:
            raise Refused(f"can't run {words[0]}: {error}")
    return result.returncode


def read_netlists(files, copies, module, out, timeout):
    """Elaborate both copies with Yosys; return {copy: (ports, registers)} from its JSON netlist."""
    cells = os.path.join(out, "fv_cells.sv")
    netlist = os.path.join(out, "copies.json")
    tops = " ".join(f"--top {module}_fv_{suffix}" for suffix in (COPY_A, COPY_B))
    sources = " ".join(shlex.quote(path) for path in files + [cells] + list(copies))
    script = f"read_slang {sources} {tops}; opt_clean; write_json {shlex.quote(netlist)}"
    log = os.path.join(out, "copies.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    if run_logged(["yosys", "-q", "-p", script], log, timeout) != 0 or not os.path.isfile(netlist):
        raise Refused(f"Yosys could not elaborate the two copies, see {log}")
    design = json.load(open(netlist))["modules"]
    result = {}
    for suffix in (COPY_A, COPY_B):
        name = f"{module}_fv_{suffix}"
        if name not in design:
            raise Refused(f"{netlist} lacks module {name}")
        body = design[name]
        ports = [(port, info["direction"], len(info["bits"])) for port, info in body["ports"].items()]
        state = set()
        for cell in body["cells"].values():
            if cell["type"] in STATE_CELLS:
                state.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
        # A register that drives an output port as it is gets claimed as that output (opt_clean joins their names)
        output_bits = {tuple(info["bits"]) for info in body["ports"].values() if info["direction"] == "output"}
        # Claim each register once, under the first of its names
        registers = {}
        claimed = set(output_bits)
        for wire, info in sorted(body["netnames"].items()):
            bits = info["bits"]
            if not info.get("hide_name") and bits and all(bit in state for bit in bits) \
                    and tuple(bits) not in claimed:
                registers[wire] = len(bits)
                claimed.add(tuple(bits))
        # Memories (the RAM models) are claimed word by word, since their contents are state as well
        memories = {name: (info["start_offset"], info["size"], info["width"])
                    for name, info in body.get("memories", {}).items() if not info.get("hide_name")}
        hidden = [name for name, info in body.get("memories", {}).items() if info.get("hide_name")]
        if hidden:
            raise Refused(f"module {name} holds memories without a name, which can't be claimed: {hidden}")
        result[suffix] = (ports, registers, memories)
    return result


def reference(copy, wire):
    """A hierarchical reference to a register of a copy, which may sit in a generate block or an instance."""
    parts = wire.split(".")
    for part in parts:
        if not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])*", part):
            raise Refused(f"can't refer to register {wire}")
    return f"{copy}.{wire}"


def write_miter(out, module, ports, registers, memories, excepted, invariants, same_start, outputs_when,
                registered_inputs):
    """Write the miter; return its path and {line: what the assertion on that line says}.

    Both copies get the same free inputs, clock and reset, with scan_en low. Every register equality and
    invariant is asserted, so a wrong one can only make the proof fail. The only assume is that of same_start,
    in step 0: both copies start from one state, every register and memory word equal, which no later step
    can meet again since the step counter only counts up."""
    inputs = [(name, width) for name, direction, width in ports if direction == "input"]
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    others = [name for name, direction, _ in ports if direction not in ("input", "output")]
    if others:
        raise Refused(f"module {module} has ports that are neither inputs nor outputs: {', '.join(others)}")
    names = [name for name, _ in inputs]
    for needed in (CLOCK, RESET) + TIED_LOW:
        if needed not in names:
            raise Refused(f"module {module} has no input {needed}")
    if not outputs:
        raise Refused(f"module {module} has no outputs")
    unknown = sorted(set(outputs_when) - {name for name, _ in outputs})
    if unknown:
        raise Refused(f"outputs_when names {', '.join(unknown)}, which are not outputs of {module}")
    free = [(name, width) for name, width in inputs if name not in (CLOCK, RESET) + TIED_LOW]

    lines = ["// Miter of the original module (a) and the mutant (b), written by scripts/mutant_proof.py", "",
             "(* blackbox *)",
             "module fv_env (input logic rst_free, output logic clk, output logic rst_n, output logic check);",
             "endmodule", "",
             "module fv_miter ("]
    header = ["  input logic rst_free"] + [f"  input logic [{width - 1}:0] {name}" for name, width in free]
    lines += [entry + ("," if index < len(header) - 1 else "") for index, entry in enumerate(header)]
    lines += [");", "  logic clk, rst_n, check;", "",
              "  fv_env u_env (.rst_free(rst_free), .clk(clk), .rst_n(rst_n), .check(check));", ""]
    if registered_inputs and free:
        total = sum(width for _, width in free)
        bus = ", ".join(name for name, _ in free)
        held = ", ".join(f"{name}_held" for name, _ in free)
        lines[lines.index("module fv_miter (") - 1:lines.index("module fv_miter (") - 1] = [
            "(* blackbox *)",
            "module fv_hold #(parameter WIDTH = 1) (input logic clk, input logic [WIDTH-1:0] free,",
            "                                       output logic [WIDTH-1:0] held);",
            "endmodule", ""]
        lines += [f"  logic [{width - 1}:0] {name}_held;" for name, width in free]
        lines += [f"  fv_hold #(.WIDTH({total})) u_hold (.clk(clk), .free({{{bus}}}), .held({{{held}}}));", ""]
    for name, width in outputs:
        lines.append(f"  logic [{width - 1}:0] {COPY_A}_{name}, {COPY_B}_{name};")
    for suffix in (COPY_A, COPY_B):
        connections = [f".{CLOCK}({CLOCK})", f".{RESET}({RESET})"] + [f".{name}(1'b0)" for name in TIED_LOW]
        connections += [f".{name}({name}_held)" if registered_inputs else f".{name}({name})" for name, _ in free]
        connections += [f".{name}({suffix}_{name})" for name, _ in outputs]
        lines += ["", f"  {module}_fv_{suffix} {suffix} ("]
        lines += [f"    {entry}" + ("," if index < len(connections) - 1 else "")
                  for index, entry in enumerate(connections)]
        lines.append("  );")
    lines += ["", "  always_comb begin", "    if (check) begin"]
    claims = {}

    def claim(expression, what):
        lines.append(f"      assert ({expression});")
        claims[len(lines)] = what

    for name, _ in outputs:
        if name in outputs_when:
            condition = outputs_when[name]
            claim(f"!({condition}) || ({COPY_A}_{name} == {COPY_B}_{name})", f"output {name} equal where {condition}")
        else:
            claim(f"{COPY_A}_{name} == {COPY_B}_{name}", f"output {name} equal")
    for wire in sorted(registers):
        # A register that is an output is compared as one already
        if wire not in excepted and wire not in dict(outputs):
            claim(f"{reference(COPY_A, wire)} == {reference(COPY_B, wire)}", f"register {wire} equal")
    for memory, (start, size, _) in sorted(memories.items()):
        if memory not in excepted:
            for word in range(start, start + size):
                claim(f"{reference(COPY_A, f'{memory}[{word}]')} == {reference(COPY_B, f'{memory}[{word}]')}",
                      f"memory {memory} word {word} equal")
    for expression in invariants:
        claim(expression, f"invariant {expression}")
    lines += ["    end"]
    if same_start:
        lines += ["    else begin"]
        for wire in sorted(registers):
            lines.append(f"      assume ({reference(COPY_A, wire)} == {reference(COPY_B, wire)});")
        for memory, (start, size, _) in sorted(memories.items()):
            for word in range(start, start + size):
                lines.append(f"      assume ({reference(COPY_A, f'{memory}[{word}]')} == "
                             f"{reference(COPY_B, f'{memory}[{word}]')});")
        lines += ["    end"]
    lines += ["  end", "endmodule", ""]
    path = os.path.join(out, "fv_miter.sv")
    open(path, "w").write("\n".join(lines))
    return path, claims


def write_sby(out, files, depth, timeout, registered_inputs=False):
    basenames = [os.path.basename(path) for path in files]
    if len(set(basenames)) != len(basenames):
        raise Refused("two source files share a name, and sby copies them into one folder")
    environment = os.path.join(out, "fv_env.v")
    open(environment, "w").write(ENVIRONMENT_HELD if registered_inputs else ENVIRONMENT)
    text = "\n".join([
        "[options]", "mode prove", f"depth {depth}", "multiclock on", f"timeout {timeout}", "",
        # Two engines side by side, and the first result ends the run: k-induction on the miter's assertions and
        # invariants, and property-directed reachability, which needs no depth and no invariant. Both prove every
        # assertion from reset for any number of cycles; k-induction took from 6 s to over 840 s on these proofs,
        # with the time of the encoder's proof varying most between machines and loads.
        "[engines]", "smtbmc yices", "abc pdr", "",
        "[script]",
        "read_slang " + " ".join(basenames) + " --top fv_miter",
        "read_verilog -formal fv_env.v",
        "prep -top fv_miter", "",
        "[files]"] + [os.path.abspath(path) for path in files + [environment]] + [""])
    path = os.path.join(out, "proof.sby")
    open(path, "w").write(text)
    return path


def run_sby(out, sby, timeout):
    """Run sby, print its progress lines; return (return code, text)."""
    log = os.path.join(out, "sby.log")
    words = ["sby", "-f", "-j", "2", os.path.basename(sby)]
    say(f"running {' '.join(words)} in {out}, log {log}")
    text = []
    try:
        process = subprocess.Popen(words, cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        raise Refused(f"can't run sby: {error}")

    # sby stops itself at its own time limit; this one ends its process group if it does not
    late = []

    def stop():
        late.append(True)
        os.killpg(process.pid, signal.SIGKILL)

    watchdog = threading.Timer(timeout + 60, stop)
    watchdog.start()
    try:
        with open(log, "w") as handle:
            for line in process.stdout:
                handle.write(line)
                handle.flush()
                text.append(line)
                if re.search(r"Checking (assertions|induction)|Status|summary:|DONE|ERROR", line):
                    say("  " + line.rstrip())
        code = process.wait()
    finally:
        watchdog.cancel()
    if late:
        raise Refused(f"sby ran past the time limit of {timeout} s and was stopped, see {log}")
    return code, "".join(text)


def model_assertions(out, method, miter):
    """Return the miter's assertion lines that the model of the engine that proved it still holds, or a reason."""
    model = os.path.join(out, "proof", "model")
    if method == "k-induction":
        path = os.path.join(model, "design_smt2.smt2")
        if not os.path.isfile(path):
            return None, f"sby reports PASS but {path}, in which the assertions are counted, is missing"
        return {int(line) for file, line in SMT_ASSERT.findall(open(path).read())
                if os.path.basename(file) == os.path.basename(miter)}, None
    netlist, witness = os.path.join(model, "design.il"), os.path.join(model, "design_aiger.ywa")
    for path in (netlist, witness):
        if not os.path.isfile(path):
            return None, f"sby reports PASS but {path}, in which the assertions are counted, is missing"
    try:
        asserted = {" ".join(name.lstrip("\\") for name in path) for path in json.load(open(witness))["asserts"]}
    except (ValueError, KeyError, TypeError) as error:
        return None, f"sby reports PASS but {witness} can't be read: {error}"
    checks = {name: (file, int(line)) for file, line, name in IL_CHECK.findall(open(netlist).read())}
    unknown = sorted(asserted - set(checks))
    if unknown:
        return None, f"sby reports PASS but {len(unknown)} assertions of {witness} have no source line, such as " \
                     f"{unknown[0]}"
    return {line for name, (file, line) in checks.items()
            if name in asserted and os.path.basename(file) == os.path.basename(miter)}, None


def judge(out, code, text, claims, miter):
    """Return (passed, reason).

    Yosys may merge an assertion with an equal one, so a PASS counts only where the model of the engine that
    proved it still holds every assertion line of the miter."""
    failed = []
    for file, line in FAILED_ASSERT.findall(text):
        if os.path.basename(file) == os.path.basename(miter):
            failed.append(claims.get(int(line), f"{file}:{line}"))
        else:
            failed.append(f"{file}:{line}")
    failed = list(dict.fromkeys(failed))
    done = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
    status = done.group(1) if done else None
    methods = [method for method, proved in (("k-induction", INDUCTION_PASS in text),
                                             ("PDR", PDR_PASS.search(text) is not None)) if proved]
    if status == "PASS" and code == 0 and methods:
        found, reason = model_assertions(out, methods[0], miter)
        if found is None:
            return False, reason
        lost = [claims[line] for line in sorted(set(claims) - found)]
        if lost:
            return False, f"sby reports PASS, but the model lacks {len(lost)} of the miter's {len(claims)} " \
                          f"assertions: {'; '.join(lost)}"
        return True, (methods[0], f"{len(claims)} assertions")
    if re.search(r"returned FAIL for basecase|Status returned by engine for basecase: FAIL", text) \
            or status == "FAIL":
        ports = [what for what in failed if what.startswith("output ")]
        kind = "the outputs differ, so the mutant is not equivalent" if ports else \
            "a strengthening assertion is false from reset, so it must be refined"
        return False, f"counterexample from reset (base case): {kind}; failed: {'; '.join(failed) or '?'}"
    if re.search(r"returned FAIL for induction|Status returned by engine for induction: FAIL", text):
        return False, f"induction failed (not proved, no counterexample from reset); failed: {'; '.join(failed) or '?'}"
    if status:
        hint = ""
        log = os.path.join(out, "proof", "model", "design.log")
        if status == "ERROR" and os.path.isfile(log):
            errors = [line.strip() for line in open(log) if re.search(r"\berror\b", line, re.I)]
            hint = f": {errors[0]}" if errors else ""
        return False, f"sby ended with {status} (return code {code}){hint}"
    return False, f"no sby result could be read (return code {code})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--source", required=True, help="root of the sources, holding rtl/files.f")
    parser.add_argument("--mutants", required=True, help="TOML list of [[mutant]] tables")
    parser.add_argument("--name", required=True, help="the mutant to prove")
    parser.add_argument("--out", required=True, help="folder for the generated files and the sby run")
    parser.add_argument("--depth", type=int, help="steps of base case and induction (two steps a clock cycle)")
    parser.add_argument("--proofs", default=os.path.join(here, "..", "tests", "mutant_proofs.toml"),
                        help="TOML of proof recipes, default tests/mutant_proofs.toml")
    parser.add_argument("--timeout", type=int, default=840, help="seconds for the sby run")
    args = parser.parse_args()
    try:
        if args.depth is not None and args.depth < 1:
            raise Refused("--depth must be at least 1")
        started = time.monotonic()
        os.makedirs(args.out, exist_ok=True)
        mutant = find_mutant(args.mutants, args.name)
        has_recipe, excepted, invariants, depth, same_start, outputs_when, registered_inputs, cut = \
            find_recipe(os.path.normpath(args.proofs), args.name)
        depth = args.depth or depth or 6
        files = design_files(args.source)
        module, original, copy_a, copy_b, cut_files, cut_inputs = write_copies(args.source, mutant, args.out, files,
                                                                              cut)
        say(f"mutant {args.name} applied once to {original} (module {module})")
        open(os.path.join(args.out, "fv_cells.sv"), "w").write(CELL_MODEL)
        listing = [path[:-3] + "_listing.sv" if os.path.basename(path).startswith("fv_cut_")
                   and path.endswith(f"_{COPY_B}.sv") else path for path in cut_files]
        netlists = read_netlists(files + listing, (copy_a, copy_b), module, args.out, 300)
        ports, registers, memories = netlists[COPY_A]
        ports_b, registers_b, memories_b = netlists[COPY_B]
        if ports != ports_b:
            raise Refused("the mutant changes the module's ports")
        for instance in cut:
            for memory in [name for name in memories if name.startswith(instance + ".")]:
                say(f"memory {memory} is in copy a only: instance {instance} is cut, and both copies read it")
                del memories[memory]
        if memories != memories_b:
            raise Refused("the mutant changes the module's memories")
        for instance, pins in sorted(cut_inputs.items()):
            say(f"instance {instance} cut: copy b reads copy a's, and its input pins {', '.join(pins)} are "
                f"asserted equal in both")
            # One claim for all pins of the instance, since Yosys drops a claim of two nets that it can show equal
            # by structure, such as a clock pin, and the judge counts dropped claims as failures
            invariants = invariants + ["{" + ", ".join(f"{COPY_A}.{instance}.{pin}" for pin in pins) + "} == {"
                                       + ", ".join(f"{COPY_B}.{instance}.{pin}" for pin in pins) + "}"]
        shared = {wire: width for wire, width in registers.items() if registers_b.get(wire) == width}
        for wire in sorted(set(registers) ^ set(registers_b)):
            say(f"register {wire} is in one copy only, and is left out of the register equalities")
        missing = [pattern for pattern in excepted if not fnmatch.filter(list(shared) + list(memories), pattern)]
        if missing:
            raise Refused(f"the recipe leaves out {', '.join(missing)}, which match no register of both copies")
        left_out = sorted(wire for wire in list(shared) + list(memories)
                          if any(fnmatch.fnmatchcase(wire, p) for p in excepted))
        say(f"{len(shared)} registers in both copies, each asserted equal"
            + (f" except {', '.join(left_out)}" if left_out else "") + " (registers that are outputs as outputs)")
        say(f"recipe: {'[proof.' + args.name + '] of ' + os.path.normpath(args.proofs) if has_recipe else 'none'}"
            f", {len(invariants)} invariants")
        for expression in invariants:
            say(f"  invariant {expression}")
        if memories:
            say(f"{len(memories)} memories, each word asserted equal: "
                + ", ".join(f"{name} ({size} words)" for name, (_, size, _) in sorted(memories.items())))
        if same_start:
            say("both copies start from one state: every register and memory word equal in step 0 (assumed)")
        for output, condition in sorted(outputs_when.items()):
            say(f"output {output} asserted equal only where {condition}")
        if registered_inputs:
            say("the reset and the free inputs change only as the clock rises, as registers on it do")
        miter, claims = write_miter(args.out, module, ports, shared, memories, left_out, invariants, same_start,
                                    outputs_when, registered_inputs)
        sources = files + [os.path.join(args.out, "fv_cells.sv")] + cut_files + [copy_a, copy_b, miter]
        sby = write_sby(args.out, sources, depth, args.timeout, registered_inputs)
        say(f"miter {miter}: {len(claims)} assertions; sby file {sby}, depth {depth} steps, multiclock")
        code, text = run_sby(args.out, sby, args.timeout)
        passed, reason = judge(args.out, code, text, claims, miter)
        elapsed = time.monotonic() - started
        if passed:
            method, counted = reason
            detail = f"depth {depth} steps, " if method == "k-induction" else ""
            say(f"PASS {args.name} proved equivalent to {module} at its ports from reset by {method} "
                f"({detail}{counted}, {elapsed:.0f} s)")
            return 0
        say(f"FAIL {args.name}: {reason} ({elapsed:.0f} s, see {os.path.join(args.out, 'sby.log')})")
        return 1
    except Refused as reason:
        say(f"FAIL {args.name}: {reason}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
