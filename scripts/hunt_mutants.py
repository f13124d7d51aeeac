#!/usr/bin/env python3
"""Hunt checks on the sources: the packer stall in the hunt, and mutants of the hunt logic"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import write_models  # noqa: E402

STARTED = re.compile(r"^test \S+ from \S+", re.M)
HUNT_LINE = re.compile(r"^PROBE hunt (\d+): (\d+) cycles, (\d+) with the packer stalled", re.M)
HUNT_COUNT = re.compile(r"^PROBE hunts (\d+)$", re.M)
EARLY_WAIT = re.compile(r"^PROBE first early sec_last waited (\d+) cycles for a stalled packer, (\d+) at most in a row",
                        re.M)


class Undecided(Exception):
    pass


def read_design(path, source_root):
    design = json.load(open(path))
    files = design["files"] + design["bench"]["files"]
    for name in files:
        if not os.path.isfile(name):
            raise Undecided(f"{name}, named by {path}, is missing")
    if not files or not design["bench"]["plusargs"]:
        raise Undecided(f"{path} names no files or no bench runs")
    # Run at the first clock's period, as the sign-off bench does
    period = design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split() + [f"+period_ns={period}"]
        test = dict(word[1:].split("=", 1) for word in words if word.startswith("+") and "=" in word)
        name = test.get("test", "?") + (f"_{test['seed']}" if "seed" in test else "")
        runs.append((name, words))
    return files, runs


def write_sources(path, models, files, probe):
    with open(path, "w") as handle:
        handle.write("\n".join([models] + files + [probe]) + "\n")


def run_bench(command, sources, plusargs, log, timeout):
    """Run one bench run and return (started, passed, text)."""
    words = shlex.split(command) + ["-f", sources] + plusargs
    try:
        result = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
        open(log, "w").write(text + f"\nhunt_mutants: time limit of {timeout} s reached\n")
        raise Undecided(f"{log}: the run reached the time limit of {timeout} s")
    open(log, "w").write(result.stdout)
    started = bool(STARTED.search(result.stdout))
    passed = started and result.returncode == 0 and "BENCH PASS" in result.stdout \
        and "BENCH FAIL" not in result.stdout
    return started, passed, result.stdout


def run_all(command, sources, runs, folder, timeout, jobs):
    """Run every bench run of one design; return {run: (passed, text)}, or raise Undecided."""
    os.makedirs(folder, exist_ok=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_bench, command, sources, words, os.path.join(folder, f"{name}.log"),
                               timeout): name for name, words in runs}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            started, passed, text = future.result()
            if not started:
                raise Undecided(f"run {name} did not start the bench, see {os.path.join(folder, name + '.log')}")
            results[name] = (passed, text)
    return results


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    models = os.path.abspath(os.path.join(args.out, "cells.v"))
    write_models(models)
    files, runs = read_design(args.design, args.source)
    if args.runs:
        chosen = args.runs.split(",")
        runs = [run for run in runs if run[0] in chosen]
        if len(runs) != len(chosen):
            raise Undecided(f"not every run of {args.runs} is in {args.design}")
    sources = os.path.join(args.out, "sources.f")
    write_sources(sources, models, files, os.path.abspath(args.probe))
    return models, files, runs, sources


def stall(args):
    _, _, runs, sources = prepare(args)
    results = run_all(args.command, sources, runs, os.path.join(args.out, "stall"), args.timeout, args.jobs)
    failed = [name for name, (passed, _) in results.items() if not passed]
    for name, _ in runs:
        text = results[name][1]
        hunts = [tuple(map(int, match.groups())) for match in HUNT_LINE.finditer(text)]
        stalled = sum(1 for _, cycles, stalls in hunts if 2 * stalls >= cycles)
        print(f"hunt_stall: run {name}: {'passed' if results[name][0] else 'FAILED'}, {len(hunts)} hunts, "
              f"{sum(h[1] for h in hunts)} hunt cycles, {stalled} hunts with the packer stalled in half their "
              f"cycles or more")
    if failed:
        print(f"hunt_stall: FAIL the bench failed in {', '.join(sorted(failed))}")
        return 1

    # Runs without a slip must not hunt
    allowed = args.hunt_runs.split(",")
    strays = []
    for name, _ in runs:
        counted = HUNT_COUNT.search(results[name][1])
        if not counted:
            raise Undecided(f"the probe printed no hunt count in run {name}")
        if int(counted.group(1)) and name not in allowed:
            strays.append(name)
    if strays:
        print(f"hunt_stall: FAIL runs without a slip hunted: {', '.join(strays)}")
        return 1
    print(f"hunt_stall: no hunt outside {', '.join(allowed)}")

    if args.stalled_run not in results:
        raise Undecided(f"run {args.stalled_run} is not among the runs")
    text = results[args.stalled_run][1]
    counted = HUNT_COUNT.search(text)
    if not counted:
        raise Undecided(f"the probe printed no hunt count in run {args.stalled_run}")
    hunts = [tuple(map(int, match.groups())) for match in HUNT_LINE.finditer(text)]
    if len(hunts) != int(counted.group(1)):
        raise Undecided(f"run {args.stalled_run}: {len(hunts)} hunt lines for {counted.group(1)} hunts")
    for index, cycles, stalls in hunts:
        print(f"hunt_stall: {args.stalled_run} hunt {index}: {cycles} cycles, {stalls} with the packer stalled")
    short = [index for index, cycles, stalls in hunts if 2 * stalls < cycles]
    if len(hunts) < args.min_hunts:
        print(f"hunt_stall: FAIL run {args.stalled_run} has {len(hunts)} hunts, fewer than {args.min_hunts}")
        return 1
    if short:
        print(f"hunt_stall: FAIL in run {args.stalled_run} the packer stalled in less than half of hunts "
              f"{', '.join(map(str, short))}")
        return 1
    waited = EARLY_WAIT.search(text)
    if not waited:
        raise Undecided(f"the probe printed no early sec_last wait in run {args.stalled_run}")
    longest = int(waited.group(2))
    print(f"hunt_stall: {args.stalled_run}: a first early sec_last waited {waited.group(1)} cycles for a stalled "
          f"packer, {longest} at most in a row")
    if longest < args.min_early_wait:
        print(f"hunt_stall: FAIL in run {args.stalled_run} no first early sec_last waited {args.min_early_wait} "
              f"cycles in a row for a stalled packer")
        return 1
    print(f"hunt_stall: PASS run {args.stalled_run}: {len(hunts)} hunts, each with the packer stalled in half "
          f"its cycles or more, and a first early sec_last held {longest} cycles by a stalled packer")
    return 0


def mutate(mutant, source_root, folder):
    for key in ("name", "file", "find", "replace", "breaks"):
        if not isinstance(mutant.get(key), str) or not mutant[key]:
            raise Undecided(f"a mutant lacks '{key}': {mutant}")
    unknown = set(mutant) - {"name", "file", "find", "replace", "breaks", "proof", "why"}
    if unknown:
        raise Undecided(f"mutant {mutant['name']} has unknown keys {sorted(unknown)}")
    original = os.path.join(source_root, mutant["file"])
    text = open(original).read()
    count = text.count(mutant["find"])
    if count != 1:
        raise Undecided(f"mutant {mutant['name']}: the text occurs {count} times in {original}, not once")
    os.makedirs(folder, exist_ok=True)
    mutated = os.path.join(folder, os.path.basename(mutant["file"]))
    open(mutated, "w").write(text.replace(mutant["find"], mutant["replace"]))
    return os.path.normpath(original), os.path.abspath(mutated)


def run_mutant(mutant, args, models, files, runs, folder):
    """Write the mutant's file into its folder and run every bench run on it; return {run: (passed, text)}."""
    original, mutated = mutate(mutant, args.source, folder)
    mutated_files = [mutated if os.path.normpath(name) == original else name for name in files]
    if mutated not in mutated_files:
        raise Undecided(f"mutant {mutant['name']}: {original} is not among the design's files")
    mutant_sources = os.path.join(folder, "sources.f")
    write_sources(mutant_sources, models, mutated_files, os.path.abspath(args.probe))
    return run_all(args.command, mutant_sources, runs, folder, args.timeout, args.jobs)


def read_mutants(path):
    listing = tomllib.load(open(path, "rb"))
    if set(listing) != {"mutant"} or not listing["mutant"]:
        raise Undecided(f"{path} must hold [[mutant]] tables and nothing else")
    names = [mutant.get("name") for mutant in listing["mutant"]]
    if len(set(names)) != len(names):
        raise Undecided(f"{path} repeats a mutant name")
    return listing["mutant"]


def run_proof(mutant, commands, args, folder):
    """Run the proof that a mutant names; return (passed, its last line). Only exit 0 is a proof."""
    kind = mutant["proof"]
    if kind not in commands:
        raise Undecided(f"mutant {mutant['name']} names proof '{kind}', for which make gives no command")
    words = shlex.split(commands[kind]) + ["--source", args.source, "--mutants", args.mutants, "--name",
                                           mutant["name"], "--out", os.path.join(folder, "proof")]
    log = os.path.join(folder, "proof.log")
    try:
        result = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.proof_timeout)
    except subprocess.TimeoutExpired:
        return False, f"proof '{kind}' reached the time limit of {args.proof_timeout} s"
    open(log, "w").write(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    return result.returncode == 0, f"proof '{kind}': {lines[-1] if lines else 'no output'}"


def prove(mutant, commands, args, folder):
    """Run the proof that a mutant names; True only where the proof command exits 0."""
    passed, reason = run_proof(mutant, commands, args, folder)
    print(f"hunt_mutants:     {reason}")
    return passed


def apply(args):
    for mutant in read_mutants(args.mutants):
        if mutant.get("name") == args.name:
            _, mutated = mutate(mutant, args.source, args.out)
            print(f"hunt_mutants: {args.name} written to {mutated}")
            return 0
    raise Undecided(f"{args.mutants} has no mutant {args.name}")


def mutants(args):
    models, files, runs, sources = prepare(args)
    listing = {"mutant": read_mutants(args.mutants)}
    commands = dict(entry.split("=", 1) for entry in args.prove)

    # The unmutated design must pass every run, or no kill means anything
    baseline = run_all(args.command, sources, runs, os.path.join(args.out, "unmutated"), args.timeout, args.jobs)
    failed = sorted(name for name, (passed, _) in baseline.items() if not passed)
    if failed:
        raise Undecided(f"the unmutated design fails {', '.join(failed)}")
    print(f"hunt_mutants: the unmutated design passes all {len(runs)} runs")

    survivors = []
    proved = []
    rows = []
    for mutant in listing["mutant"]:
        folder = os.path.join(args.out, mutant["name"])
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        results = run_mutant(mutant, args, models, files, runs, folder)
        killers = [name for name, _ in runs if not results[name][0]]
        rows.append((mutant["name"], killers))
        verdict = f"killed by {len(killers)} of {len(runs)} runs: {', '.join(killers)}" if killers else "SURVIVED"
        print(f"hunt_mutants: {mutant['name']}: {verdict}")
        if killers:
            continue
        print(f"hunt_mutants:     it breaks: {mutant['breaks']}")
        if "proof" in mutant:
            print(f"hunt_mutants:     listed as equivalent: {' '.join(mutant.get('why', 'no reason given').split())}")
            if prove(mutant, commands, args, folder):
                proved.append(mutant["name"])
                continue
        survivors.append(mutant["name"])

    with open(os.path.join(args.out, "table.csv"), "w") as handle:
        handle.write("mutant," + ",".join(name for name, _ in runs) + "\n")
        for name, killers in rows:
            handle.write(name + "," + ",".join("killed" if run in killers else "" for run, _ in runs) + "\n")
    if survivors:
        print(f"hunt_mutants: FAIL {len(survivors)} of {len(rows)} mutants survived without a proof of equivalence: "
              f"{', '.join(survivors)}")
        return 1
    killed = len(rows) - len(proved)
    extra = f", {len(proved)} proved equivalent ({', '.join(proved)})" if proved else ""
    print(f"hunt_mutants: PASS {killed} of {len(rows)} mutants killed{extra}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command_name", required=True)
    applying = commands.add_parser("apply", help="write one mutant's file, for a proof of equivalence")
    applying.add_argument("--source", required=True)
    applying.add_argument("--mutants", required=True)
    applying.add_argument("--name", required=True)
    applying.add_argument("--out", required=True)
    helps = {
        "stall": "only the slip runs hunt, and the stalled run's hunts and early sec_last meet a stalled packer",
        "mutants": "the unmutated design passes, and each mutant fails a run or passes the proof it names",
    }
    for name in ("stall", "mutants"):
        sub = commands.add_parser(name, help=helps[name])
        sub.add_argument("--command", required=True, help="simulator command, without file list and plusargs")
        sub.add_argument("--design", required=True, help="design description")
        sub.add_argument("--source", required=True, help="root of the sources")
        sub.add_argument("--probe", required=True)
        sub.add_argument("--out", required=True)
        sub.add_argument("--runs", help="comma-separated run names, default every run")
        sub.add_argument("--jobs", type=int, default=4)
        sub.add_argument("--timeout", type=int, default=300, help="seconds for one run")
        if name == "stall":
            sub.add_argument("--stalled-run", required=True)
            sub.add_argument("--min-hunts", type=int, required=True)
            sub.add_argument("--min-early-wait", type=int, required=True,
                             help="cycles in a row that a first early sec_last must wait for a stalled packer")
            sub.add_argument("--hunt-runs", required=True, help="comma-separated runs that may hunt")
        else:
            sub.add_argument("--mutants", required=True)
            sub.add_argument("--prove", action="append", default=[],
                             help="KIND=COMMAND for mutants whose proof is KIND")
            sub.add_argument("--proof-timeout", type=int, default=1200, help="seconds for one proof")
    args = parser.parse_args()
    label = "hunt_stall" if args.command_name == "stall" else "hunt_mutants"
    try:
        if args.command_name == "apply":
            return apply(args)
        return stall(args) if args.command_name == "stall" else mutants(args)
    except Undecided as reason:
        print(f"{label}: FAIL can't run: {reason}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
