#!/usr/bin/env python3
"""Simulation models of the cells that the given netlists use.

The kit ships models of the RVT cells alone. Every threshold flavour behaves
alike, so each cell used is written as a renamed copy of its RVT model. Cells
that the project models itself (--skip) are left out.
"""

import argparse
import glob
import os
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", re.M)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^`ifdef (_udp_def_\w+)\s.*?^`endif", re.M | re.S)
DEFINED = re.compile(r"^\s*module\s+(\w+)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--skip", action="append", default=[], help="model file of the project's own")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # ORFS's dff.v replaces the flops by plain always blocks without QN timing
    sources = [path for path in sorted(glob.glob(os.path.join(args.kit, "*.v")))
               if os.path.basename(path) != "dff.v"]
    if not sources:
        print(f"cell models: no model files in {args.kit}")
        return 1

    models = {}
    primitives = {}
    for path in sources:
        text = open(path).read()
        for match in MODULE.finditer(text):
            models.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))

    skipped = set()
    for path in args.skip:
        try:
            skipped.update(DEFINED.findall(open(path).read()))
        except OSError as error:
            print(f"cell models: cannot read {path}: {error}")
            return 1

    used = set()
    for path in args.netlists:
        try:
            used.update(CELL.findall(open(path).read()))
        except OSError as error:
            print(f"cell models: cannot read {path}: {error}")
            return 1

    missing = []
    written = 0
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text + "\n")
        for cell in sorted(used - skipped):
            base, flavour = re.match(r"(\w+)_ASAP7_75t_(\w+)$", cell).groups()
            if base not in models:
                missing.append(cell)
                continue
            body = models[base].replace(f"{base}_ASAP7_75t_R", cell, 1)
            out.write(f"`celldefine\n{body}\n`endcelldefine\n")
            written += 1
    if missing:
        print(f"cell models: no model for {', '.join(missing)}")
        return 1
    print(f"cell models: {written} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
