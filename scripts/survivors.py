#!/usr/bin/env python3
"""Sign-off's surviving mutants, each settled by a proof of equivalence or by a trace of the ports

Sign-off's mutant check counts a mutant whose proof it can't decide as a survivor. This check stands in for those
proofs and nothing else: each mutant of the listing names how it is settled, and the check fails where that
does not hold.
  proof = KIND     the proof command of KIND (scripts/mutant_proof.py for "induction") must prove it equal
  trace = "equal"  every bench run passes with it, and its outputs equal the design's in every cycle of every run
  trace = "differs"  every bench run passes with it, and its outputs differ from the design's in some cycle; where
                   the mutant gives differs_only, every differing trace line of both designs matches it
A trace is evidence from the bench runs only, never a proof."""

import argparse
import concurrent.futures
import difflib
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hunt_mutants import Undecided, prepare, read_mutants, run_all, run_mutant, run_proof  # noqa: E402

LABEL = "survivors"
TRACE_LINE = re.compile(r"^TRACE (core|unit) .*$", re.M)
TRACE_END = re.compile(r"^TRACE end (\d+) core lines, (\d+) unit lines$", re.M)
KEYS = {"name", "file", "find", "replace", "breaks", "proof", "why", "trace", "differs_only", "signoff"}


def say(text):
    print(f"{LABEL}: {text}", flush=True)


def traces(results):
    """Return {run: [trace lines]} from the runs' output, or raise Undecided where a trace is cut."""
    lines = {}
    for name, (_, text) in results.items():
        end = TRACE_END.search(text)
        found = [match.group(0) for match in TRACE_LINE.finditer(text)]
        if not end:
            raise Undecided(f"run {name} printed no trace end, so its trace may be cut")
        if int(end.group(1)) + int(end.group(2)) != len(found):
            raise Undecided(f"run {name}: {len(found)} trace lines for the {end.group(1)} + {end.group(2)} counted")
        if not found:
            raise Undecided(f"run {name} traced no output")
        lines[name] = found
    return lines


def differences(before, after):
    """Lines of each side that the other lacks, in order."""
    removed, added = [], []
    matcher = difflib.SequenceMatcher(None, before, after, autojunk=False)
    for tag, i1, i2, j1, j2 in matcher.get_opcodes():
        if tag != "equal":
            removed += before[i1:i2]
            added += after[j1:j2]
    return removed, added


def check_listing(listing):
    for mutant in listing:
        unknown = set(mutant) - KEYS
        if unknown:
            raise Undecided(f"mutant {mutant.get('name')} has unknown keys {sorted(unknown)}")
        ways = [key for key in ("proof", "trace") if key in mutant]
        if len(ways) != 1:
            raise Undecided(f"mutant {mutant.get('name')} must name a proof or a trace, and not both")
        if "trace" in mutant and mutant["trace"] not in ("equal", "differs"):
            raise Undecided(f"mutant {mutant['name']}: trace must be 'equal' or 'differs'")
        if "differs_only" in mutant and mutant.get("trace") != "differs":
            raise Undecided(f"mutant {mutant['name']}: differs_only belongs to trace = 'differs'")
        if not isinstance(mutant.get("why"), str) or not mutant["why"].strip():
            raise Undecided(f"mutant {mutant['name']} gives no reason ('why')")
        # Copy the mutant without the keys that hunt_mutants.mutate does not take
        yield mutant, {key: value for key, value in mutant.items()
                       if key not in ("trace", "differs_only", "signoff")}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--command", required=True, help="simulator command, without file list and plusargs")
    parser.add_argument("--design", required=True, help="design description")
    parser.add_argument("--source", required=True, help="root of the sources")
    parser.add_argument("--probe", required=True, help="the trace probe")
    parser.add_argument("--mutants", required=True, help="TOML list of [[mutant]] tables")
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", help="comma-separated run names, default every run")
    parser.add_argument("--only", help="comma-separated mutant names, default every mutant")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("--prove", action="append", default=[], help="KIND=COMMAND for mutants whose proof is KIND")
    parser.add_argument("--proof-timeout", type=int, default=1800, help="seconds for one proof")
    parser.add_argument("--proof-jobs", type=int, default=3, help="proofs side by side, two threads each")
    args = parser.parse_args()
    try:
        listing = list(check_listing(read_mutants(args.mutants)))
        if args.only:
            chosen = args.only.split(",")
            listing = [entry for entry in listing if entry[0]["name"] in chosen]
            if len(listing) != len(chosen):
                raise Undecided(f"not every mutant of {args.only} is in {args.mutants}")
        commands = dict(entry.split("=", 1) for entry in args.prove)
        models, files, runs, sources = prepare(args)

        # Proofs run beside the bench runs, each in a folder of its own
        proofs = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.proof_jobs))
        pending = {}
        for mutant, _ in listing:
            if "proof" in mutant:
                folder = os.path.join(args.out, mutant["name"])
                if os.path.isdir(folder):
                    shutil.rmtree(folder)
                os.makedirs(folder)
                pending[mutant["name"]] = proofs.submit(run_proof, mutant, commands, args, folder)

        baseline = None
        if any("trace" in mutant for mutant, _ in listing):
            results = run_all(args.command, sources, runs, os.path.join(args.out, "unmutated"), args.timeout,
                              args.jobs)
            failed = sorted(name for name, (passed, _) in results.items() if not passed)
            if failed:
                raise Undecided(f"the unmutated design fails {', '.join(failed)}")
            baseline = traces(results)
            say(f"the unmutated design passes all {len(runs)} runs; "
                f"{sum(len(lines) for lines in baseline.values())} trace lines")

        misses = []
        for mutant, plain in listing:
            name = mutant["name"]
            folder = os.path.join(args.out, name)
            if "proof" in mutant:
                continue
            if os.path.isdir(folder):
                shutil.rmtree(folder)
            say(f"{name}: {' '.join(mutant['breaks'].split())}")

            results = run_mutant(plain, args, models, files, runs, folder)
            killers = [run for run, _ in runs if not results[run][0]]
            if killers:
                say(f"  killed by {', '.join(killers)}: it is no survivor of these runs")
                misses.append(f"{name} (killed by the bench, listed as surviving)")
                continue
            lines = traces(results)
            changed = {}
            for run, _ in runs:
                removed, added = differences(baseline[run], lines[run])
                if removed or added:
                    changed[run] = (removed, added)
            if mutant["trace"] == "equal":
                if changed:
                    run = sorted(changed)[0]
                    removed, added = changed[run]
                    say(f"  outputs differ in {len(changed)} runs, first in {run}: "
                        f"{(removed + ['-'])[0]} against {(added + ['-'])[0]}")
                    misses.append(f"{name} (outputs differ)")
                else:
                    say(f"  every run passes, and the outputs equal the design's in every cycle of all {len(runs)} "
                        f"runs (evidence from these runs, not a proof)")
                continue
            if not changed:
                say("  every run passes, and no output differs in any run")
                misses.append(f"{name} (no difference seen)")
                continue
            count = sum(len(removed) + len(added) for removed, added in changed.values())
            say(f"  every run passes; the outputs differ in {len(changed)} of {len(runs)} runs "
                f"({', '.join(sorted(changed))}), {count} trace lines")
            run = sorted(changed)[0]
            for line in changed[run][0][:2]:
                say(f"    {run} design: {line}")
            for line in changed[run][1][:2]:
                say(f"    {run} mutant: {line}")
            if "differs_only" in mutant:
                pattern = re.compile(mutant["differs_only"])
                strays = [line for removed, added in changed.values() for line in removed + added
                          if not pattern.search(line)]
                if strays:
                    say(f"  {len(strays)} differing lines do not match '{mutant['differs_only']}', first: {strays[0]}")
                    misses.append(f"{name} (differs elsewhere than listed)")
                    continue
                say(f"  every differing line matches '{mutant['differs_only']}'")

        for mutant, _ in listing:
            if "proof" in mutant:
                name = mutant["name"]
                passed, reason = pending[name].result()
                say(f"{name}: {' '.join(mutant['breaks'].split())}")
                say(f"  {reason}")
                if not passed:
                    misses.append(f"{name} (not proved)")
        proofs.shutdown()

        if misses:
            say(f"FAIL {len(misses)} of {len(listing)} mutants are not settled as listed: {', '.join(misses)}")
            return 1
        settled = ", ".join(f"{mutant['name']} ({'proved' if 'proof' in mutant else 'trace ' + mutant['trace']})"
                            for mutant, _ in listing)
        say(f"PASS {len(listing)} mutants settled as listed: {settled}")
        return 0
    except Undecided as reason:
        say(f"FAIL can't run: {reason}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
