import argparse
import collections
import re
import struct
import sys

import klayout.db as db

ENDLIB = 0x04
BGNSTR = 0x05
STRNAME = 0x06

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def structure_names(path):
    with open(path, "rb") as stream:
        data = stream.read()
    names = []
    position = 0
    in_structure = False
    while True:
        if position + 4 > len(data):
            raise ValueError(f"{path} ends at byte {position} without ENDLIB")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path} has a bad record of {length} bytes at byte {position}")
        if record == ENDLIB:
            return names
        if record == BGNSTR:
            in_structure = True
        elif record == STRNAME and in_structure:
            names.append(data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace"))
            in_structure = False
        position += length


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def shape_counts(cell):
    layout = cell.layout()
    counts = collections.Counter()
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] += size
    return counts


def contents(cell):
    layout = cell.layout()
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes.extend((info.layer, info.datatype, shape.to_s()) for shape in cell.shapes(index).each())
    instances = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        instances.append((layout.cell(array.cell_index).name, array.cplx_trans.to_s(), array.a.to_s(),
                          array.b.to_s(), array.na, array.nb, instance.prop_id))
    return sorted(shapes), sorted(instances)


def compare(cell, source_cell):
    counts = shape_counts(cell)
    source_counts = shape_counts(source_cell)
    shapes = sum(counts.values())
    source_shapes = sum(source_counts.values())
    instances = cell.child_instances()
    source_instances = source_cell.child_instances()
    if instances != source_instances:
        return f"{instances} instances against {source_instances}", False
    if counts != source_counts:
        doubled = bool(source_counts) and counts == collections.Counter(
            {layer: 2 * size for layer, size in source_counts.items()})
        return f"{shapes} shapes against {source_shapes}" + (", every shape twice" if doubled else ""), doubled
    if contents(cell) != contents(source_cell):
        return f"{shapes} shapes, as many as the source, but not the same ones", False
    return None, False


def placements(layout, top_index):
    count = collections.Counter({top_index: 1})
    for index in layout.each_cell_top_down():
        if count[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] += count[index] * instance.size()
    return count


def flat_counts(layout, top_index):
    total = collections.Counter()
    for index, times in placements(layout, top_index).items():
        for layer, size in shape_counts(layout.cell(index)).items():
            total[layer] += times * size
    return total


def millions(count):
    return f"{count / 1e6:.2f} M"


def check(arguments):
    try:
        names = structure_names(arguments.gds)
    except (OSError, ValueError) as error:
        fail(f"cannot parse the stream: {error}")
        return
    repeated = {name: times for name, times in collections.Counter(names).items() if times > 1}
    for name, times in sorted(repeated.items()):
        fail(f"structure {name} is defined {times} times in {arguments.gds}")

    layout = read_layout(arguments.gds)
    defined = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()}
    if set(names) != defined:
        fail(f"the stream defines {len(set(names))} structures, the reader found {len(defined)} cells")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"top cell {arguments.top} is missing")
        return
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            fail(f"cell {cell.name} is placed nowhere under {arguments.top}")

    allow_empty = re.compile(arguments.allow_empty)
    for cell in layout.each_cell():
        if not cell.is_empty():
            continue
        state = "placed but not defined" if cell.is_ghost_cell() else "defined empty"
        if arguments.allow_empty and allow_empty.match(cell.name):
            print(f"cell {cell.name} is {state}, as --allow-empty permits")
        else:
            fail(f"cell {cell.name} is {state}")

    sources = []
    for path in arguments.cells:
        sources.append((path, read_layout(path)))
    blocks = []
    for item in arguments.block:
        name, path = item.split("=", 1)
        block_layout = read_layout(path)
        sources.append((path, block_layout))
        if block_layout.cell(name) is None:
            fail(f"block cell {name} is missing from {path}")
        elif layout.cell(name) is None:
            fail(f"block cell {name} is missing")
        else:
            blocks.append((name, path, block_layout))

    differing = set()
    doubled = set()
    compared = 0
    for path, source in sources:
        for source_cell in source.each_cell():
            cell = layout.cell(source_cell.name)
            if cell is None:
                continue
            compared += 1
            difference, twice = compare(cell, source_cell)
            if difference:
                fail(f"cell {cell.name} differs from {path}: {difference}")
                differing.add(cell.name)
            if twice:
                doubled.add(cell.name)

    stored = sum(sum(shape_counts(cell).values()) for cell in layout.each_cell())
    placed = sum(flat_counts(layout, top.cell_index()).values())
    print(f"{arguments.gds}: {len(names)} structures, {stored} shapes stored, {placed} shapes placed "
          f"({millions(placed)}) under {arguments.top}")
    print(f"{compared} cells compared with their source GDS, {len(differing)} differ, {len(doubled)} hold every shape twice")

    for name, path, block_layout in blocks:
        block = layout.cell(name)
        block_source = block_layout.cell(name)
        tree = {layout.cell(index).name for index in block.called_cells()} | {name}
        source_tree = {block_layout.cell(index).name for index in block_source.called_cells()} | {name}
        for extra in sorted(tree - source_tree):
            fail(f"cell {extra} is under {name} but not under it in {path}")
        for missing in sorted(source_tree - tree):
            fail(f"cell {missing} is under {name} in {path} but missing here")

        counts = flat_counts(layout, block.cell_index())
        source_counts = flat_counts(block_layout, block_source.cell_index())
        for layer in sorted(set(counts) | set(source_counts)):
            if counts[layer] != source_counts[layer]:
                fail(f"block {name} holds {counts[layer]} shapes on {layer[0]}/{layer[1]}, "
                     f"{path} {source_counts[layer]}")
        total = sum(counts.values())
        source_total = sum(source_counts.values())
        instances = [parent.child_inst() for parent in block.each_parent_inst()]
        for instance in instances:
            label = instance.property(1) or instance.to_s()
            print(f"block {name} {label}: {total} shapes ({millions(total)}), {path} {source_total} ({millions(source_total)})")
        if not instances:
            print(f"block {name}: {total} shapes ({millions(total)}), {path} {source_total} ({millions(source_total)})")


def main():
    parser = argparse.ArgumentParser(description="read back a GDS and compare its cells with their sources")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="*", default=[], help="kit cell GDS files")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--allow-empty", default="", help="cells that may be empty or undefined, as a regex matched at the start")
    arguments = parser.parse_args()
    try:
        check(arguments)
    except Exception as error:
        fail(f"check_gds could not finish: {type(error).__name__}: {error}")
    if failures:
        print(f"check_gds: FAIL, {len(failures)} finding{'' if len(failures) == 1 else 's'}")
        return 1
    print("check_gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
