#!/usr/bin/env python3
"""Cell models for gate-level simulation"""

import argparse
import os
import re
import sys

# The kit ships functional models for its RVT cells only. The LVT and SLVT cells share their logic,
# so the models are copied under each flavor's suffix.
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVORS = ["L", "SL"]


def models_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")


def write_models(path):
    """Write every kit model once for each flavor and return the module count."""
    source_dir = models_dir()
    modules = 0
    primitives = {}
    cells = []
    for name in MODEL_FILES:
        source = os.path.join(source_dir, name)
        if not os.path.isfile(source):
            raise SystemExit(f"cell_models: {source} is missing")
        text = open(source).read()

        # Keep the user primitives once, since they carry no flavor suffix
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        count = len(re.findall(r"^module\s+\w+_ASAP7_75t_R\b", text, re.M))
        if not count:
            raise SystemExit(f"cell_models: no RVT module in {source}")
        for flavor in FLAVORS:
            cells.append(f"// {name}, {flavor} cells\n" + re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
        modules += count * len(FLAVORS)

    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(primitives.values()) + "\n" + "\n".join(cells))
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    modules = write_models(args.out)
    print(f"cell_models: {modules} modules written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
