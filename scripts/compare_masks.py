import argparse
import sys
from collections import Counter

import klayout.db as db


def layer_names(layout, tech_names):
    names = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        names[index] = tech_names.get(key, f"{info.layer}/{info.datatype}")
    return names


# Every cell under the top that is placed whole: standard cells, memories and
# blocks. What the top draws itself, and the vias that it places, is wiring.
def split_top(layout, top, wiring_cells):
    placed = Counter()
    wiring = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name in wiring_cells:
            for index in layout.layer_indexes():
                region = wiring.setdefault(index, db.Region())
                region.insert(db.Region(cell.begin_shapes_rec(index)).transformed(instance.cplx_trans))
        else:
            placed[(cell.name, str(instance.cplx_trans), instance.na, instance.nb)] += 1
    for index in layout.layer_indexes():
        region = wiring.setdefault(index, db.Region())
        region.insert(db.Region(top.shapes(index)))
    return placed, wiring


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"compare_masks: {path} has no cell {top_name}")
    return layout, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--via-prefix", action="append", default=["via", "VIA"],
                        help="cells that the router places as vias")
    parser.add_argument("--metal", action="append", default=[], metavar="NAME=LAYER/DATATYPE",
                        help="a metal or via layer, which may change; any other layer must not")
    args = parser.parse_args()

    tech_names = {}
    for entry in args.metal:
        name, number = entry.split("=")
        layer, datatype = number.split("/")
        tech_names[(int(layer), int(datatype))] = name

    before, before_top = load(args.before, args.top)
    after, after_top = load(args.after, args.top)

    def vias(layout):
        return {cell.name for cell in layout.each_cell() if cell.name.startswith(tuple(args.via_prefix))}

    placed_before, wiring_before = split_top(before, before_top, vias(before))
    placed_after, wiring_after = split_top(after, after_top, vias(after))

    failures = []
    if placed_before != placed_after:
        gone = placed_before - placed_after
        new = placed_after - placed_before
        failures.append(f"placed cells differ: {sum(gone.values())} gone, {sum(new.values())} new, "
                        f"for example {next(iter(gone or new))}")
    print(f"placed cells: {sum(placed_before.values())} before, {sum(placed_after.values())} after, "
          f"{'the same' if placed_before == placed_after else 'different'}")

    # both layouts index their layers by number and datatype
    def by_number(layout, wiring):
        return {(layout.get_info(index).layer, layout.get_info(index).datatype): region
                for index, region in wiring.items()}

    regions_before = by_number(before, wiring_before)
    regions_after = by_number(after, wiring_after)
    print(f"{'layer':<10} {'shapes before':>14} {'shapes after':>13} {'changed um2':>12}  mask")
    changed = []
    for key in sorted(set(regions_before) | set(regions_after)):
        first = regions_before.get(key, db.Region())
        second = regions_after.get(key, db.Region())
        difference = (first ^ second).merged()
        area = difference.area() * before.dbu * before.dbu
        name = tech_names.get(key, f"{key[0]}/{key[1]}")
        if first.is_empty() and second.is_empty():
            continue
        state = "changes" if not difference.is_empty() else "same"
        if state == "changes":
            changed.append(name)
            if key not in tech_names:
                failures.append(f"layer {name}, no metal or via layer, changes by {area:.3f} um2")
        print(f"{name:<10} {first.count():>14} {second.count():>13} {area:>12.3f}  {state}")
    print(f"masks that change: {', '.join(changed) if changed else 'none'}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
