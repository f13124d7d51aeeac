#!/usr/bin/env python3
"""Worst paths of a sign-off run, by unit"""

import argparse
import csv
import os
import re
import sys

PATH_LINE = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+){0,2}(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    print(f"worst_paths: FAIL {message}")
    sys.exit(1)


def read_units(path):
    units = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            units[row["instance"].replace("\\", "")] = row["unit"]
    if not units:
        fail(f"no instances in {path}")
    return units


def read_paths(path):
    """Split a report into paths with start, end, group, slack and the data path's stages"""
    if not os.path.exists(path):
        fail(f"missing report {path}")
    paths = []
    block = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            block = {"start": line.split()[1], "lines": []}
            paths.append(block)
        elif block is None:
            continue
        elif line.startswith("Endpoint:"):
            block["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            block["group"] = line.split(":", 1)[1].strip()
        else:
            block["lines"].append(line.rstrip("\n"))
            match = SLACK_LINE.match(line)
            if match:
                block["slack"] = float(match.group(1))
    for block in paths:
        if "slack" not in block or "end" not in block or "group" not in block:
            fail(f"unreadable path from {block['start']} in {path}")
        block["stages"] = data_stages(block, path)
    return paths


def data_stages(block, path):
    """Stages from the launch point to the data arrival, each as (delay, instance, pin)"""
    lines = block["lines"]
    try:
        arrival = next(index for index, line in enumerate(lines) if "data arrival time" in line)
    except StopIteration:
        fail(f"no data arrival for {block['start']} in {path}")
    begin = None
    for index, line in enumerate(lines[:arrival]):
        match = PATH_LINE.match(line)
        if "input external delay" in line or (match and match.group(4).startswith(block["start"] + "/")):
            begin = index + 1
            break
    if begin is None:
        fail(f"no launch point for {block['start']} in {path}")
    stages = []
    for line in lines[begin:arrival]:
        match = PATH_LINE.match(line)
        if not match:
            continue
        point = match.group(4)
        instance, _, pin = point.rpartition("/")
        stages.append((float(match.group(1)), instance or point, pin))
    return stages


def unit_of(instance, units):
    if instance in units:
        return units[instance]
    if "/" not in instance and not instance.startswith("_"):
        return "port"
    return "unknown"


def describe(block, units, scale):
    """Logic levels between the registers, delay share by unit and the unit that holds most of the delay"""
    totals = {}
    levels = []
    for delay, instance, pin in block["stages"]:
        unit = unit_of(instance, units)
        totals[unit] = totals.get(unit, 0.0) + delay
        if pin and instance not in (block["start"], block["end"]) and instance not in levels:
            levels.append(instance)
    depth = len(levels)
    total = sum(totals.values())
    top = max(totals, key=totals.get) if totals else "none"
    share = 100.0 * totals.get(top, 0.0) / total if total else 0.0
    return {
        "start": block["start"], "end": block["end"], "group": block["group"],
        "slack_ns": block["slack"] * scale, "depth": depth, "data_ns": total * scale,
        "unit": top, "share": share,
    }


def table(rows, title):
    header = ["Group", "Startpoint", "Endpoint", "Slack (ns)", "Data (ns)", "Levels", "Most delay in"]
    body = [[row["group"], row["start"], row["end"], f"{row['slack_ns']:+.3f}", f"{row['data_ns']:.3f}",
             str(row["depth"]), f"{row['unit']} ({row['share']:.0f}%)"] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in body]
    return lines + [rule, ""]


def read_slacks(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    rows = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            fail(f"short slack row in {path}: {line.strip()}")
        rows.append({"kind": fields[2], "slack_ns": float(fields[4]), "end": fields[5], "start": fields[6]})
    if not rows:
        fail(f"no slack rows in {path}")
    return rows


def crossings(rows):
    """Worst slack of each bounded crossing and reset path"""
    kinds = [
        ("Gray write pointer to clk_unit", r"^u_fifo\.write_gray", r"^u_fifo\.u_sync_write\.sync_stage1"),
        ("Gray read pointer to clk_core", r"^u_fifo\.read_gray", r"^u_fifo\.u_sync_read\.sync_stage1"),
        ("FIFO flag column to rd_last", r"^u_fifo\.last_flags", r"^u_fifo\.rd_last"),
        ("rst_core_n to sec_ready", r"^rst_core_n$", r"^sec_ready$"),
        ("rst_core_n to map_valid", r"^rst_core_n$", r"^map_valid$"),
        ("rst_core_n to unit_valid", r"^rst_core_n$", r"^unit_valid$"),
        ("Reset pins to synchronizers (recovery)", r"^rst_(core|unit)_n$", r"reset_stage\d.*/RESETN$"),
        ("rst_unit_n, worst endpoint", r"^rst_unit_n$", r"."),
    ]
    found = []
    for title, start, end in kinds:
        matches = [row for row in rows if re.search(start, row["start"]) and re.search(end, row["end"])
                   and row["kind"] in ("setup", "recovery", "output setup")]
        if not matches:
            found.append((title, None))
            continue
        found.append((title, min(matches, key=lambda row: row["slack_ns"])))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the block")
    parser.add_argument("--units", required=True, help="instance to unit table from cell_units.py")
    parser.add_argument("--loops", help="folder of loop path reports")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    units = read_units(args.units)
    timing = os.path.join(args.signoff, "timing")
    out = []

    # Setup at SS and hold at FF, by mode and path group
    for corner, report, title in (("SS", "setup.rpt", "Setup at SS"), ("FF", "hold.rpt", "Hold at FF")):
        for mode in ("func", "shift"):
            path = os.path.join(timing, mode, corner, report)
            print(f"worst_paths: reading {path}", file=sys.stderr)
            paths = read_paths(path)
            groups = {}
            for block in paths:
                groups.setdefault(block["group"], []).append(block)
            rows = []
            for group in sorted(groups):
                chosen = sorted(groups[group], key=lambda block: block["slack"])[:args.count]
                rows += [describe(block, units, 1.0) for block in chosen]
            out += table(rows, f"{title}, mode {mode}")

    # Bounded crossings and reset paths at SS
    slacks = read_slacks(os.path.join(timing, "func", "SS", "sta.tsv"))
    out += ["Bounded crossings and reset paths, mode func, SS", ""]
    lines = []
    for title, row in crossings(slacks):
        if row is None:
            lines.append([title, "none found", "", ""])
        else:
            lines.append([title, row["start"], row["end"], f"{row['slack_ns']:+.3f}"])
    header = ["Path", "Startpoint", "Endpoint", "Slack (ns)"]
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out += [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    out += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in lines] + [rule, ""]
    if any(row is None for _, row in crossings(slacks)):
        print("\n".join(out))
        fail("a bounded crossing has no timed path")

    # One-cycle loops, from the loop reports in ps
    if args.loops:
        rows = []
        for name in sorted(os.listdir(args.loops)):
            if name.endswith(".rpt"):
                for block in read_paths(os.path.join(args.loops, name)):
                    row = describe(block, units, 0.001)
                    row["group"] = name[:-4]
                    rows.append(row)
        if not rows:
            fail(f"no loop reports in {args.loops}")
        out += table(rows, "One-cycle loops at SS (loop: register to itself; into: worst path into it)")

    print("\n".join(out))


if __name__ == "__main__":
    sys.exit(main())
