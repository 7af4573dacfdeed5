#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from def_reader import LayoutError, is_fill, is_tap, read_lef_masters

CLASSES = ("flip-flops", "clock gates", "logic", "logic rebuilt by repair", "buffers and inverters of synthesis",
           "repair buffers", "repair inverters", "port buffers", "hold buffers", "clock tree", "taps and ties")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[^\s(]+)\s*\(")


def cell_class(name, master):
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flip-flops"
    if master.startswith("ICG"):
        return "clock gates"
    if is_tap(master) or master.startswith("TIE"):
        return "taps and ties"
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("input", "output")):
        return "port buffers"
    buffer = master.startswith("BUF")
    inverter = master.startswith("INV")
    if name.startswith(("rebuffer", "split", "wire", "load", "max_cap", "max_length", "fanout")):
        return "repair inverters" if inverter else "repair buffers"
    if name.startswith("remap"):
        return "logic rebuilt by repair"
    if buffer or inverter:
        return "buffers and inverters of synthesis"
    return "logic"


def read_netlist(path, level):
    """(name, master) of each cell instance in the level's module of a netlist"""
    cells = []
    inside = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            inside = re.split(r"[(;\s]", words[1])[0] == level
            continue
        if words[0] == "endmodule":
            inside = False
            continue
        if inside:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
                cells.append((match.group(2).replace("\\", ""), match.group(1)))
    if not cells:
        raise LayoutError(f"{path}: no cells in module {level}")
    return cells


def read_components(path):
    """(name, master) of each component of a DEF, placed or not"""
    cells = []
    declared = None
    with Path(path).open() as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif declared is not None and line.lstrip().startswith("- "):
                words = line.split()
                cells.append((words[1].replace("\\", ""), words[2]))
    if declared is None or declared != len(cells):
        raise LayoutError(f"{path}: {declared} components declared, {len(cells)} read")
    return cells


def tally(cells, masters):
    area = defaultdict(float)
    count = Counter()
    for name, master in cells:
        if is_fill(master):
            continue
        if master not in masters:
            raise LayoutError(f"no LEF size for {master} ({name})")
        kind, width, height = masters[master]
        if kind.startswith("BLOCK"):
            continue
        group = cell_class(name, master)
        area[group] += width * height
        count[group] += 1
    return area, count


def resizing(before, after, masters):
    """up, down and Vt changes of the cells that both stages hold"""
    changes = Counter()
    for name, master in after.items():
        old = before.get(name)
        if old is None or old == master:
            continue
        old_area = masters[old][1] * masters[old][2]
        new_area = masters[master][1] * masters[master][2]
        if VT.sub("", old) == VT.sub("", master):
            changes["vt"] += 1
        elif new_area > old_area + 1e-9:
            changes["up"] += 1
        elif new_area < old_area - 1e-9:
            changes["down"] += 1
        else:
            changes["same size"] += 1
    return changes


def main():
    parser = argparse.ArgumentParser(description="standard-cell area of a level by stage and by class")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", help="the synthesized netlist, before the scan swap")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    try:
        masters = read_lef_masters(arguments.lef)
        stages = []
        if arguments.netlist:
            stages.append(("synthesis", read_netlist(arguments.netlist, arguments.level)))
        for entry in arguments.stage:
            name, _, path = entry.partition("=")
            stages.append((name, read_components(path)))
        results = [(name, *tally(cells, masters), {cell: master for cell, master in cells if not is_fill(master)})
                   for name, cells in stages]
    except LayoutError as error:
        print(f"area_by_stage: cannot run: {error}")
        return 2
    if not results:
        print("area_by_stage: cannot run: no stage given")
        return 2

    width = max(len(name) for name, *_ in results)
    print(f"{'class':<36}" + "".join(f"{name:>{max(width, 10) + 2}}" for name, *_ in results))
    for group in CLASSES:
        print(f"{group:<36}" + "".join(f"{area[group]:>{max(width, 10) + 2}.1f}" for _, area, *_ in results))
    print(f"{'standard cells (um2)':<36}" + "".join(f"{sum(area.values()):>{max(width, 10) + 2}.1f}" for _, area, *_ in results))
    print()
    for group in CLASSES:
        print(f"{group + ' (cells)':<36}" + "".join(f"{count[group]:>{max(width, 10) + 2}d}" for _, _, count, _ in results))
    print(f"{'standard cells (cells)':<36}" + "".join(f"{sum(count.values()):>{max(width, 10) + 2}d}" for _, _, count, _ in results))
    print()
    for (before, *_, cells_before), (after, *_, cells_after) in zip(results, results[1:]):
        changes = resizing(cells_before, cells_after, masters)
        added = len(set(cells_after) - set(cells_before))
        removed = len(set(cells_before) - set(cells_after))
        print(f"{before} to {after}: {changes['up']} up, {changes['down']} down, {changes['vt']} Vt, "
              f"{added} cells added, {removed} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
