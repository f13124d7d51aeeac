#!/usr/bin/env python3
"""Manifest of the hand-off views"""

import argparse
import hashlib
import os
import subprocess
import sys


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+", help="the deliverables, by name within the views folder")
    args = parser.parse_args()

    # Refuse a missing deliverable and any other file in the folder
    name = os.path.basename(args.out)
    present = sorted(entry for entry in os.listdir(args.views) if entry != name)
    missing = [entry for entry in args.files if entry not in present]
    extra = [entry for entry in present if entry not in args.files]
    if missing or extra:
        print(f"manifest: FAIL {args.views} lacks {', '.join(missing) or 'nothing'} "
              f"and holds {', '.join(extra) or 'nothing'} besides the deliverables")
        return 1

    # Name the commit, and mark a work tree that differs from it
    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"manifest: FAIL can't read the commit: {error}")
        return 1
    modified = sum(1 for line in changed if not line.startswith("??"))
    untracked = len(changed) - modified
    state = "clean" if not changed else f"DIRTY ({modified} changed and {untracked} untracked files)"

    verdict = ""
    rules = os.path.join(args.views, "layout_rules.txt")
    if os.path.isfile(rules):
        verdicts = [line.strip() for line in open(rules) if line.startswith("layout_rules: ")]
        verdict = verdicts[-1] if verdicts else "layout_rules: no verdict"

    lines = ["coronet_pua hand-off views", "",
             f"Commit      {commit}", f"Work tree   {state}"]
    if verdict:
        lines.append(f"Rules       {verdict.split(': ', 1)[1]}")
    lines += ["", f"{'File':<26} {'Bytes':>12}  SHA-256"]
    for entry in args.files:
        path = os.path.join(args.views, entry)
        print(f"manifest: hashing {entry}", flush=True)
        lines.append(f"{entry:<26} {os.path.getsize(path):>12}  {sha256(path)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if changed:
        print(f"manifest: the views come from a work tree that differs from {commit[:12]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
