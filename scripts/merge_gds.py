import re
import sys

import pya


# klayout ends with status 0 on sys.exit with a message, so the message is
# printed and the status given as a number.
def stop(message):
    print(f"ERROR {message}")
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        stop(f"missing setting {name} (-rd {name}=...)")
    return value


design = setting("design")
def_file = setting("def_file")
tech_file = setting("tech_file")
out_file = setting("out_file")
cell_files = setting("cell_gds", "").split()
block_files = dict(item.split("=", 1) for item in setting("blocks", "").split())
allow_empty = re.compile(setting("allow_empty", ""))
errors = []

# routed design
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    stop(f"{def_file} holds no cell {design}")

# The reader makes a ghost cell for each LEF macro. Any abstract drawn there
# is cleared and the cell is filled from the cell and block GDS. Via and fill
# cells hold the DEF's own geometry and are kept.
via_prefix = options.lefdef_config.via_cellname_prefix
defined = {top.cell_index()}
placeholders = set()
for cell in layout.each_cell():
    index = cell.cell_index()
    if index == top.cell_index():
        continue
    if cell.name.startswith(via_prefix) or cell.name.endswith("_DEF_FILL"):
        defined.add(index)
    else:
        cell.clear()
        placeholders.add(index)

# sources
def read_source(path):
    source = pya.Layout()
    try:
        source.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    if abs(source.dbu - layout.dbu) > 1e-12:
        stop(f"{path} has a database unit of {source.dbu} um, the design {layout.dbu} um")
    return source


source_paths = {}
kit_cells = {}
for path in cell_files:
    source = read_source(path)
    source_paths[id(source)] = path
    for cell in source.each_cell():
        if cell.name in kit_cells:
            errors.append(f"cell {cell.name} is in {source_paths[id(kit_cells[cell.name][0])]} and in {path}")
        kit_cells[cell.name] = (source, cell.cell_index())

block_cells = {}
for name, path in block_files.items():
    source = read_source(path)
    source_paths[id(source)] = path
    if source.cell(name) is None:
        stop(f"{path} holds no cell {name}")
    block_cells[name] = (source, source.cell(name).cell_index())

# copying
layers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index
          for index in layout.layer_indexes()}
layer_mappings = {}


def layer_mapping(source):
    if id(source) not in layer_mappings:
        mapping = pya.LayerMapping()
        for index in source.layer_indexes():
            info = source.get_info(index)
            key = (info.layer, info.datatype)
            if key not in layers:
                layers[key] = layout.layer(info.layer, info.datatype)
            mapping.map(index, layers[key])
        layer_mappings[id(source)] = mapping
    return layer_mappings[id(source)]


# The DEF reader draws via rectangles as polygons and the stream reader as
# boxes, so every rectangle is compared as a box.
def shape_key(shape):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        return (polygon.bbox() if polygon.is_box() else polygon).to_s(), shape.prop_id
    return shape.to_s(), shape.prop_id


def contents(cell):
    source = cell.layout()
    shapes = []
    for index in source.layer_indexes():
        info = source.get_info(index)
        shapes.extend((info.layer, info.datatype, shape_key(shape)) for shape in cell.shapes(index).each())
    instances = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        instances.append((source.cell(array.cell_index).name, array.cplx_trans.to_s(), array.a.to_s(),
                          array.b.to_s(), array.na, array.nb, instance.prop_id))
    return sorted(shapes), sorted(instances)


def same(cell, source_cell):
    return contents(cell) == contents(source_cell)


# Every source cell is adopted once. A cell whose name is taken by a cell of
# other contents stops the merge rather than being renamed, because a renamed
# copy would hide a block built on other cells than the kit's or the DEF's.
adopted = {}


def adopt(source, index):
    key = (id(source), index)
    if key in adopted:
        return adopted[key]
    cell = source.cell(index)
    name = cell.name
    path = source_paths[id(source)]

    if name in kit_cells and kit_cells[name][0] is not source:
        target_index = adopt(*kit_cells[name])
        if not same(layout.cell(target_index), cell):
            errors.append(f"cell {name} in {path} differs from the kit's")
        adopted[key] = target_index
        return target_index

    target = layout.cell(name)
    if target is not None and target.cell_index() in defined:
        if not same(target, cell):
            errors.append(f"cell {name} in {path} differs from the cell of that name in {design}")
        adopted[key] = target.cell_index()
        return target.cell_index()

    children = {child: adopt(source, child) for child in cell.each_child_cell()}
    if target is None:
        target = layout.create_cell(name)
    target.copy_shapes(cell, layer_mapping(source))
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = children[array.cell_index]
        target.insert(array, instance.prop_id)
    # A memory without layout stays a ghost cell, which the writer leaves
    # undefined as the source does, so its layout can be merged in later.
    target.ghost_cell = cell.is_ghost_cell()
    defined.add(target.cell_index())
    adopted[key] = target.cell_index()
    return target.cell_index()


placed = set(top.called_cells())
for name in block_files:
    if layout.cell(name) is None or layout.cell(name).cell_index() not in placed:
        errors.append(f"block {name} is not placed in {design}")

for index in sorted(placeholders & placed):
    name = layout.cell(index).name
    if name in block_cells:
        adopt(*block_cells[name])
    elif name in kit_cells:
        adopt(*kit_cells[name])

# empty cells
written = set(top.called_cells()) | {top.cell_index()}
for index in sorted(written):
    cell = layout.cell(index)
    if not cell.is_empty():
        continue
    if allow_empty.pattern and allow_empty.match(cell.name):
        print(f"WARNING cell {cell.name} is empty, as allow_empty permits")
    else:
        errors.append(f"cell {cell.name} has no layout in the GDS files and is empty")

if errors:
    for error in errors:
        print(f"ERROR {error}")
    sys.exit(1)

# Only the top's tree is written, so cells of the DEF or the kit that are
# placed nowhere cannot turn up as orphans. Timestamps are left out so that
# the same inputs give the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
save_options.select_cell(top.cell_index())
layout.write(out_file, save_options)
structures = sum(1 for index in written if not layout.cell(index).is_ghost_cell())
shapes = sum(layout.cell(index).shapes(layer).size() for index in written for layer in layout.layer_indexes())
print(f"wrote {out_file}: {structures} structures, {shapes} shapes")
