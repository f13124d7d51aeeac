#!/usr/bin/env python3
"""Netlist copy without some of its ports"""

import argparse
import re
import sys


def remove_port(text, port):
    """Drop a port from the module header and keep its net as a wire."""
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise SystemExit("remove_ports: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"remove_ports: {port} is not a port")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)(input|output|inout)(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3)}{port};", text)
    if count != 1:
        raise SystemExit(f"remove_ports: {port} is declared {count} times")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()
    for port in args.port:
        text = remove_port(text, port)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"remove_ports: {', '.join(args.port)} taken off {args.netlist}")


if __name__ == "__main__":
    sys.exit(main())
