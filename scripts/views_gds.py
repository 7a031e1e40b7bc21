#!/usr/bin/env python3
"""usage: views_gds.py merge|check MERGED FLOW_GDS TOP SOURCE..."""
import collections
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def layer_keys(layout):
    return {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


# a cell as multisets of its shapes by layer and of its placements, so that
# a shape or instance read twice counts twice
def content(layout, cell, keys):
    shapes = collections.Counter()
    for index, key in keys.items():
        for shape in cell.shapes(index).each():
            shapes[(key, str(shape))] += 1
    instances = collections.Counter()
    for inst in cell.each_inst():
        array = inst.cell_inst
        regular = (str(array.a), str(array.b), array.na, array.nb) if array.is_regular_array() else ()
        instances[(layout.cell(inst.cell_index).name, str(array.cplx_trans)) + regular] += 1
    return shapes, instances


def repeats(counter):
    return sum(count - 1 for count in counter.values())


def merge(merged_path, flow_path, top, sources):
    layout = load(flow_path)
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for source in sources:
        layout.read(source, options)
        print(f"read {source} over existing cells")

    # the standard-cell library brings every cell it defines, so only the
    # top's tree is written
    written = db.Layout()
    written.dbu = layout.dbu
    written.create_cell(top).copy_tree(layout.cell(top))
    written.write(merged_path)
    print(f"wrote {merged_path}: {written.cells()} cells")


def check(merged_path, flow_path, top, sources):
    errors = []
    merged, flow = load(merged_path), load(flow_path)
    merged_keys, flow_keys = layer_keys(merged), layer_keys(flow)

    tops = [cell.name for cell in merged.top_cells()]
    if tops != [top]:
        errors.append(f"top cells {tops}, expected [{top}]")
    names = {cell.name for cell in merged.each_cell()}
    flow_names = {cell.name for cell in flow.each_cell()}
    if names != flow_names:
        errors.append(f"cells differ from {flow_path}: {len(names - flow_names)} added, first {sorted(names - flow_names)[:5]}, "
                      f"{len(flow_names - names)} missing, first {sorted(flow_names - names)[:5]}")

    # each cell's own definition is that of the last source defining it
    owner, definitions = {}, collections.defaultdict(list)
    source_layouts = {}
    for source in sources:
        layout = load(source)
        source_layouts[source] = (layout, layer_keys(layout))
        for cell in layout.each_cell():
            if cell.is_ghost_cell() or cell.is_empty():
                continue
            owner[cell.name] = source
            definitions[cell.name].append(source)

    # a cell that two sources define differently would depend on the order
    conflicts = 0
    for name, where in definitions.items():
        if len(where) < 2:
            continue
        first = content(source_layouts[where[0]][0], source_layouts[where[0]][0].cell(name), source_layouts[where[0]][1])
        for other in where[1:]:
            layout, keys = source_layouts[other]
            if content(layout, layout.cell(name), keys) != first:
                conflicts += 1
                errors.append(f"{name}: {where[0]} and {other} define it differently")

    flow_repeats = merged_repeats = source_repeats = 0
    rows = collections.Counter()
    for cell in merged.each_cell():
        shapes, instances = content(merged, cell, merged_keys)
        merged_repeats += repeats(shapes) + repeats(instances)
        flow_cell = flow.cell(cell.name)
        if flow_cell is None:
            continue
        flow_shapes, flow_instances = content(flow, flow_cell, flow_keys)
        flow_repeats += repeats(flow_shapes) + repeats(flow_instances)

        # geometry and placements as the flow's layout has them, repeats aside
        if set(shapes) != set(flow_shapes):
            layers = sorted({key[0] for key in set(shapes) ^ set(flow_shapes)})
            errors.append(f"{cell.name}: shapes differ from {flow_path} on {', '.join(f'{layer}/{datatype}' for layer, datatype in layers[:10])}")
        if set(instances) != set(flow_instances):
            errors.append(f"{cell.name}: instances differ from {flow_path}")

        # and each shape and instance as often as its own definition has it
        source = owner.get(cell.name)
        if source is None:
            reference_shapes, reference_instances = flow_shapes, flow_instances
            source = flow_path
        else:
            layout, keys = source_layouts[source]
            reference_shapes, reference_instances = content(layout, layout.cell(cell.name), keys)
        source_repeats += repeats(reference_shapes) + repeats(reference_instances)
        extra = sum((shapes - reference_shapes).values()) + sum((instances - reference_instances).values())
        missing = sum((reference_shapes - shapes).values()) + sum((reference_instances - instances).values())
        rows[source] += 1
        if extra or missing:
            errors.append(f"{cell.name}: {extra} shapes or instances more and {missing} fewer than in {source}")

    print(f"{'definition from':100} {'cells':>6}")
    for source, count in rows.items():
        print(f"{source:100} {count:>6}")
    print(f"cells defined by more than one source: {sum(len(where) > 1 for where in definitions.values())}, "
          f"defined differently: {conflicts}")
    print(f"repeated shapes and instances within a cell: {flow_repeats} in {flow_path}, {merged_repeats} in {merged_path}, "
          f"{source_repeats} in the cells' own definitions")
    if merged_repeats != source_repeats:
        errors.append(f"{merged_repeats - source_repeats} repeated shapes or instances beyond the cells' own definitions")

    for error in errors[:20]:
        print(f"error: {error}")
    if len(errors) > 20:
        print(f"error: {len(errors) - 20} more")
    return 1 if errors else 0


if len(sys.argv) < 6 or sys.argv[1] not in ("merge", "check"):
    sys.exit(__doc__)
action, merged_path, flow_path, top, sources = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]
if action == "merge":
    merge(merged_path, flow_path, top, sources)
else:
    sys.exit(check(merged_path, flow_path, top, sources))
