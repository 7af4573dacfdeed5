#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from def_reader import LayoutError, is_fill, is_tap, pending_keys, read_def

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def count_cells(path):
    """standard cells by flavour, and instances of every other master"""
    flavours = {}
    others = {}
    for _, master, *_ in read_def(path)["components"]:
        match = STANDARD_CELL.search(master)
        if match and not is_fill(master) and not is_tap(master):
            flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
        elif not match:
            others[master] = others.get(master, 0) + 1
    return flavours, others


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells, per level and in all")
    parser.add_argument("--top", required=True, metavar="NAME=DEF")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DEF")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    levels = []
    for text in [arguments.top] + arguments.block:
        if "=" not in text:
            sys.exit(f"slvt_share: cannot run: {text} is not NAME=DEF")
        levels.append(tuple(text.split("=", 1)))

    counts = {}
    try:
        for name, path in levels:
            counts[name] = count_cells(path)
    except LayoutError as error:
        print(f"slvt_share: cannot run: {error}")
        return 2

    top = levels[0][0]
    copies = {top: 1}
    for name, _ in levels[1:]:
        copies[name] = counts[top][1].get(name, 0)
        if not copies[name]:
            print(f"slvt_share: cannot run: the top {top} holds no {name}")
            return 2

    rows = []
    whole_slvt = whole_cells = 0
    for name, _ in levels:
        flavours, others = counts[name]
        cells = sum(flavours.values())
        slvt = flavours.get("SL", 0)
        if not cells:
            print(f"slvt_share: cannot run: no standard cell in the layout of {name}")
            return 2
        rows.append((name, copies[name], cells, slvt))
        whole_cells += copies[name] * cells
        whole_slvt += copies[name] * slvt
        left_out = ", ".join(f"{count} {master}" for master, count in sorted(others.items()))
        print(f"{name}: not counted: {left_out or 'nothing'}, nor fill, decap or tap cells")
    rows.append(("design", 1, whole_cells, whole_slvt))

    listed = pending_keys(Path(arguments.pending))
    failures = []
    print(f"\n{'level':<14} {'copies':>6} {'cells':>9} {'SLVT':>8} {'share':>7}")
    for name, count, cells, slvt in rows:
        share = 100.0 * slvt / cells
        print(f"{name:<14} {count:>6} {cells:>9} {slvt:>8} {share:>6.2f}%")
        key = f"slvt_share_{name}"
        if share > arguments.limit_pct:
            if key in listed:
                print(f"     over {arguments.limit_pct:g}%, listed as {key}")
            else:
                failures.append(f"{name}: SLVT share {share:.2f}% is over {arguments.limit_pct:g}%, and {key} is not in {arguments.pending}")
    print()
    for failure in failures:
        print("FAIL " + failure)
    print("slvt_share: " + (f"FAIL, {len(failures)} findings" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
