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
    unknown = set(recipe) - {"except", "invariants", "depth"}
    if unknown:
        raise Refused(f"recipe {name} in {path} has unknown keys {sorted(unknown)}")
    excepted = recipe.get("except", [])
    invariants = recipe.get("invariants", [])
    if not all(isinstance(x, str) and x for x in excepted + invariants):
        raise Refused(f"recipe {name} in {path}: 'except' and 'invariants' must be lists of strings")
    depth = recipe.get("depth")
    if depth is not None and (not isinstance(depth, int) or depth < 1):
        raise Refused(f"recipe {name} in {path}: depth must be a positive integer")
    return name in recipes, excepted, invariants, depth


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


def write_copies(source, mutant, out):
    """Write the original and the mutated module under new names; return (module, file, copy a, copy b)."""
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
    copies = []
    for suffix, body in ((COPY_A, text), (COPY_B, mutated)):
        renamed, count = MODULE.subn(lambda m: m.group(1) + f"{module}_fv_{suffix}", body, count=1)
        renamed = re.sub(rf"\bendmodule\s*:\s*{module}\b", f"endmodule : {module}_fv_{suffix}", renamed)
        if count != 1 or len(MODULE.findall(renamed)) != 1:
            raise Refused(f"can't rename module {module} in the copy {suffix}")
        path = os.path.join(out, f"{module}_fv_{suffix}.sv")
        open(path, "w").write(renamed)
        copies.append(path)
    return module, original, copies[0], copies[1]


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
        result[suffix] = (ports, registers)
    return result


def reference(copy, wire):
    """A hierarchical reference to a register of a copy, which may sit in a generate block or an instance."""
    parts = wire.split(".")
    for part in parts:
        if not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])*", part):
            raise Refused(f"can't refer to register {wire}")
    return f"{copy}.{wire}"


def write_miter(out, module, ports, registers, excepted, invariants):
    """Write the miter; return its path and {line: what the assertion on that line says}.

    Both copies get the same free inputs, clock and reset, with scan_en low. The miter holds no assume: every
    register equality and invariant is asserted, so a wrong one can only make the proof fail."""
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
    for name, width in outputs:
        lines.append(f"  logic [{width - 1}:0] {COPY_A}_{name}, {COPY_B}_{name};")
    for suffix in (COPY_A, COPY_B):
        connections = [f".{CLOCK}({CLOCK})", f".{RESET}({RESET})"] + [f".{name}(1'b0)" for name in TIED_LOW]
        connections += [f".{name}({name})" for name, _ in free]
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
        claim(f"{COPY_A}_{name} == {COPY_B}_{name}", f"output {name} equal")
    for wire in sorted(registers):
        # A register that is an output is compared as one already
        if wire not in excepted and wire not in dict(outputs):
            claim(f"{reference(COPY_A, wire)} == {reference(COPY_B, wire)}", f"register {wire} equal")
    for expression in invariants:
        claim(expression, f"invariant {expression}")
    lines += ["    end", "  end", "endmodule", ""]
    path = os.path.join(out, "fv_miter.sv")
    open(path, "w").write("\n".join(lines))
    return path, claims


def write_sby(out, files, depth, timeout):
    basenames = [os.path.basename(path) for path in files]
    if len(set(basenames)) != len(basenames):
        raise Refused("two source files share a name, and sby copies them into one folder")
    environment = os.path.join(out, "fv_env.v")
    open(environment, "w").write(ENVIRONMENT)
    text = "\n".join([
        "[options]", "mode prove", f"depth {depth}", "multiclock on", f"timeout {timeout}", "",
        "[engines]", "smtbmc yices", "",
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


def judge(out, code, text, claims, miter):
    """Return (passed, reason).

    Yosys may merge an assertion with an equal one, so a PASS counts only where the model still holds every
    assertion line of the miter."""
    failed = []
    for file, line in FAILED_ASSERT.findall(text):
        if os.path.basename(file) == os.path.basename(miter):
            failed.append(claims.get(int(line), f"{file}:{line}"))
        else:
            failed.append(f"{file}:{line}")
    failed = list(dict.fromkeys(failed))
    done = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
    status = done.group(1) if done else None
    if status == "PASS" and code == 0 and "successful proof by k-induction" in text:
        model = os.path.join(out, "proof", "model", "design_smt2.smt2")
        if not os.path.isfile(model):
            return False, f"sby reports PASS but {model}, in which the assertions are counted, is missing"
        found = {int(line) for file, line in SMT_ASSERT.findall(open(model).read())
                 if os.path.basename(file) == os.path.basename(miter)}
        lost = [claims[line] for line in sorted(set(claims) - found)]
        if lost:
            return False, f"sby reports PASS, but the model lacks {len(lost)} of the miter's {len(claims)} " \
                          f"assertions: {'; '.join(lost)}"
        return True, f"{len(claims)} assertions"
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
        has_recipe, excepted, invariants, depth = find_recipe(os.path.normpath(args.proofs), args.name)
        depth = args.depth or depth or 6
        files = design_files(args.source)
        module, original, copy_a, copy_b = write_copies(args.source, mutant, args.out)
        say(f"mutant {args.name} applied once to {original} (module {module})")
        open(os.path.join(args.out, "fv_cells.sv"), "w").write(CELL_MODEL)
        netlists = read_netlists(files, (copy_a, copy_b), module, args.out, 300)
        ports, registers = netlists[COPY_A]
        ports_b, registers_b = netlists[COPY_B]
        if ports != ports_b:
            raise Refused("the mutant changes the module's ports")
        shared = {wire: width for wire, width in registers.items() if registers_b.get(wire) == width}
        for wire in sorted(set(registers) ^ set(registers_b)):
            say(f"register {wire} is in one copy only, and is left out of the register equalities")
        missing = [pattern for pattern in excepted if not fnmatch.filter(shared, pattern)]
        if missing:
            raise Refused(f"the recipe leaves out {', '.join(missing)}, which match no register of both copies")
        left_out = sorted(wire for wire in shared if any(fnmatch.fnmatchcase(wire, p) for p in excepted))
        say(f"{len(shared)} registers in both copies, each asserted equal"
            + (f" except {', '.join(left_out)}" if left_out else "") + " (registers that are outputs as outputs)")
        say(f"recipe: {'[proof.' + args.name + '] of ' + os.path.normpath(args.proofs) if has_recipe else 'none'}"
            f", {len(invariants)} invariants")
        for expression in invariants:
            say(f"  invariant {expression}")
        miter, claims = write_miter(args.out, module, ports, shared, left_out, invariants)
        sby = write_sby(args.out, files + [os.path.join(args.out, "fv_cells.sv"), copy_a, copy_b, miter], depth,
                        args.timeout)
        say(f"miter {miter}: {len(claims)} assertions; sby file {sby}, depth {depth} steps, multiclock")
        code, text = run_sby(args.out, sby, args.timeout)
        passed, reason = judge(args.out, code, text, claims, miter)
        elapsed = time.monotonic() - started
        if passed:
            say(f"PASS {args.name} proved equivalent to {module} at its ports from reset by k-induction "
                f"(depth {depth} steps, {reason}, {elapsed:.0f} s)")
            return 0
        say(f"FAIL {args.name}: {reason} ({elapsed:.0f} s, see {os.path.join(args.out, 'sby.log')})")
        return 1
    except Refused as reason:
        say(f"FAIL {args.name}: {reason}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
