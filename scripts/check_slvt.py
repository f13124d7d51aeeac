#!/usr/bin/env python3
"""SLVT share of a netlist"""

import argparse
import re
import sys

MAX_SHARE = 0.35
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "reg")


class NetlistError(Exception):
    pass


def statements(path):
    """Statements of a structural Verilog netlist, without comments."""
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"can't read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # Hide escaped names, which may hold any character, behind plain ones
    names = []

    def hide(match):
        names.append(match.group(1))
        return f" escaped_name_{len(names) - 1} "

    text = re.sub(r"\\(\S+)\s", hide, text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def count_cells(path, macros):
    modules = 0
    cells = 0
    slvt = 0
    skipped = {"macros": 0, "physical": 0}
    for statement in statements(path):
        words = statement.split()
        if words[0] == "module":
            modules += 1
            if modules > 1:
                raise NetlistError(f"{path} holds more than one module, so it is not a flat netlist")
            continue
        if words[0] == "endmodule":
            if len(words) > 1:
                words = words[1:]
            else:
                continue
        if words[0] in DECLARATIONS:
            continue
        match = re.match(r"^(\w+)\s+(escaped_name_\d+|\w+)\s*\(", statement)
        if not match:
            raise NetlistError(f"unparsed statement in {path}: {statement[:80]}")
        master = match.group(1)
        if master in macros:
            skipped["macros"] += 1
            continue
        flavor = CELL.match(master)
        if not flavor:
            raise NetlistError(f"{path} instantiates {master}, which is neither a kit cell nor a macro")
        if PHYSICAL.match(master):
            skipped["physical"] += 1
            continue
        cells += 1
        slvt += flavor.group(2) == "SL"
    if modules != 1:
        raise NetlistError(f"{path} holds no module")
    return cells, slvt, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--macros", default="fakeram_256x128 fakeregfile_128x64")
    args = parser.parse_args()
    macros = set(args.macros.split())

    results = []
    for path in args.netlist:
        print(f"slvt: reading {path}")
        try:
            cells, slvt, skipped = count_cells(path, macros)
        except NetlistError as error:
            print(f"slvt: FAIL can't run: {error}")
            return 1
        if cells == 0:
            print(f"slvt: FAIL {path} has no cells")
            return 1
        share = slvt / cells
        print(f"  {cells} cells, {slvt} SLVT, share {share:.3f} "
              f"({skipped['macros']} macros and {skipped['physical']} taps, fillers and decaps not counted)")
        results.append((path, share))

    worst = max(results, key=lambda result: result[1])
    figures = ", ".join(f"{path} {share:.3f}" for path, share in results)
    if worst[1] > MAX_SHARE:
        print(f"slvt: FAIL SLVT share over {MAX_SHARE:.2f}: {figures}")
        return 1
    print(f"slvt: PASS SLVT share at most {MAX_SHARE:.2f}: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
