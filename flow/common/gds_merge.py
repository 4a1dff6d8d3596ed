# Merge the layouts of a level's macros into its streamed layout
#
# Run as: klayout -zz -r gds_merge.py, with BUILD (the level's build folder) and MACRO_GDS (the macros'
# GDS files) in the environment. It reads BUILD/6_stream.gds and writes BUILD/final.gds and the report
# BUILD/reports/6_stream.rpt.
#
# The layout stage streams the routed level with the standard cells' layouts and leaves every macro as
# an empty cell. This script fills each macro from its own GDS file (the kit's SRAM files, and at the
# top the slice's final GDS), so that every cell is defined once:
# - a cell of a macro's file whose name is free is copied under its own name;
# - one whose name is taken by a cell with the same shapes, properties and child instances is shared;
# - one whose name is taken by a different cell is copied under a new name (NAME$N), so that no two
#   files' contents are ever added into one cell.
# The kit's SRAM files share 76 cell names, and the slice's GDS holds the same standard cells, vias and
# SRAMs as the top; adding same-named cells into one (as the stream stage does when it merges several
# files) draws each shared cell two or three times over.
#
# The script fails, writing nothing, where:
# - a file's top cell is not an empty cell of the streamed layout, or the streamed layout has an empty
#   cell that no file fills (a macro without a layout);
# - the files and the streamed layout differ in database unit;
# - the merged layout's flat shape count of any macro, or of the level, differs from the count
#   that its parts give (the macro's own file, the level's own shapes), layer by layer.

import os
import sys

import klayout.db as db


def fail(message):
    sys.stderr.write("gds_merge: " + message + "\n")
    sys.exit(1)


def flat_counts(layout, memo, cell_index):
    # Flat shape count per (layer, datatype) of a cell, from the hierarchy
    if cell_index in memo:
        return memo[cell_index]
    cell = layout.cell(cell_index)
    counts = {}
    for layer_index in layout.layer_indexes():
        count = cell.shapes(layer_index).size()
        if count:
            info = layout.get_info(layer_index)
            key = (info.layer, info.datatype)
            counts[key] = counts.get(key, 0) + count
    for inst in cell.each_inst():
        array = inst.cell_inst
        repeat = array.size()
        for key, count in flat_counts(layout, memo, array.cell_index).items():
            counts[key] = counts.get(key, 0) + repeat * count
    memo[cell_index] = counts
    return counts


def layer_map(source, target):
    # Index of each source layer in the target, created where missing
    return {li: target.layer(source.get_info(li)) for li in source.layer_indexes()}


def shape_keys(layout, cell, layer_index):
    keys = []
    for shape in cell.shapes(layer_index).each():
        properties = sorted(layout.properties(shape.prop_id)) if shape.prop_id else []
        keys.append((shape.to_s().split(" props=")[0], str(properties)))
    return sorted(keys)


def instance_keys(layout, cell, child_map):
    keys = []
    for inst in cell.each_inst():
        array = inst.cell_inst
        child = child_map[array.cell_index] if child_map is not None else array.cell_index
        transform = str(array.cplx_trans) if array.is_complex() else str(array.trans)
        properties = sorted(layout.properties(inst.prop_id)) if inst.prop_id else []
        keys.append((child, transform, str(array.a), str(array.b), array.na, array.nb, str(properties)))
    return sorted(keys)


def same_cell(source, source_cell, target, target_cell, child_map, layers):
    # True where the target cell has exactly the source cell's shapes, properties and instances
    if instance_keys(source, source_cell, child_map) != instance_keys(target, target_cell, None):
        return False
    target_layers = {}
    for li in target.layer_indexes():
        if not target_cell.shapes(li).is_empty():
            info = target.get_info(li)
            target_layers[(info.layer, info.datatype)] = li
    source_layers = {}
    for li in source.layer_indexes():
        if not source_cell.shapes(li).is_empty():
            info = source.get_info(li)
            source_layers[(info.layer, info.datatype)] = li
    if set(source_layers) != set(target_layers):
        return False
    for key, li in source_layers.items():
        if shape_keys(source, source_cell, li) != shape_keys(target, target_cell, target_layers[key]):
            return False
    return True


def fill_cell(source, source_cell, target, target_cell, child_map, layers):
    # Copy the source cell's shapes and instances, with their properties, into the target cell
    for li, target_li in layers.items():
        shapes = source_cell.shapes(li)
        if shapes.is_empty():
            continue
        into = target_cell.shapes(target_li)
        for shape in shapes.each():
            new = into.insert(shape)
            if shape.prop_id:
                new.prop_id = target.properties_id(source.properties(shape.prop_id))
    for inst in source_cell.each_inst():
        array = inst.cell_inst.dup()
        array.cell_index = child_map[array.cell_index]
        if inst.prop_id:
            target_cell.insert(array, target.properties_id(source.properties(inst.prop_id)))
        else:
            target_cell.insert(array)


class Merge:
    def __init__(self, target):
        self.target = target
        self.shared = 0
        self.copied = 0
        self.renamed = []

    def import_file(self, path, placeholders):
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - self.target.dbu) > 1e-12:
            fail("%s has a database unit of %g, the streamed layout %g" % (path, source.dbu, self.target.dbu))
        layers = layer_map(source, self.target)
        tops = list(source.top_cells())
        if len(tops) != 1:
            fail("%s has %d top cells, not one" % (path, len(tops)))
        top = tops[0]
        if top.name not in placeholders:
            fail("%s defines %s, which is not an empty cell of the streamed layout" % (path, top.name))
        memo = {}
        order = []
        # Children before parents, so that each cell's child map is complete when it is placed
        for cell_index in source.each_cell_bottom_up():
            order.append(cell_index)
        for cell_index in order:
            cell = source.cell(cell_index)
            child_map = {child: memo[child] for child in cell.each_child_cell()}
            if cell_index == top.cell_index():
                target_cell = self.target.cell(top.name)
                fill_cell(source, cell, self.target, target_cell, child_map, layers)
                memo[cell_index] = target_cell.cell_index()
                continue
            if self.target.has_cell(cell.name):
                existing = self.target.cell(cell.name)
                if same_cell(source, cell, self.target, existing, child_map, layers):
                    memo[cell_index] = existing.cell_index()
                    self.shared += 1
                    continue
                name = self.target.unique_cell_name(cell.name)
                self.renamed.append((path, cell.name, name))
            else:
                name = cell.name
            target_cell = self.target.create_cell(name)
            fill_cell(source, cell, self.target, target_cell, child_map, layers)
            memo[cell_index] = target_cell.cell_index()
            self.copied += 1
        return top.name, flat_counts(source, {}, top.cell_index())


def main():
    build = os.environ["BUILD"]
    raw_path = os.path.join(build, "6_stream.gds")
    out_path = os.path.join(build, "final.gds")
    report = os.path.join(build, "reports", "6_stream.rpt")
    library_paths = os.environ["MACRO_GDS"].split()
    layout = db.Layout()
    layout.read(raw_path)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail("%s has %d top cells, not one" % (raw_path, len(tops)))
    level = tops[0]
    libname = layout.meta_info_value("libname")

    # The macros are the streamed layout's empty cells
    placeholders = {cell.name for cell in layout.each_cell()
                    if cell.cell_index() != level.cell_index() and cell.is_empty()
                    and cell.parent_cells() > 0}
    own_counts = flat_counts(layout, {}, level.cell_index())

    merge = Merge(layout)
    expected = {}
    for path in library_paths:
        name, counts = merge.import_file(path, placeholders)
        if name in expected:
            fail("%s is filled by two files" % name)
        expected[name] = counts
    unfilled = sorted(placeholders - set(expected))
    if unfilled:
        fail("no file fills the empty cells %s" % " ".join(unfilled))

    # Each macro's flat shapes equal its own file's, and the level's equal its own plus the macros'
    memo = {}
    for name, counts in expected.items():
        merged = flat_counts(layout, memo, layout.cell(name).cell_index())
        if merged != counts:
            fail("the merged %s has other flat shape counts than its file" % name)
    instances = {}
    for inst in level.each_inst():
        name = layout.cell(inst.cell_inst.cell_index).name
        instances[name] = instances.get(name, 0) + inst.cell_inst.size()
    total = dict(own_counts)
    for name, counts in expected.items():
        for key, count in counts.items():
            total[key] = total.get(key, 0) + instances.get(name, 0) * count
    merged_total = flat_counts(layout, memo, level.cell_index())
    if merged_total != total:
        fail("the merged level has other flat shape counts than its parts")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    if libname:
        options.gds2_libname = str(libname)
    layout.write(out_path, options)

    lines = ["layout stream merge of %s" % level.name,
             "streamed layout %s" % raw_path]
    for name in sorted(expected):
        lines.append("macro %s: %d placed, %d flat shapes each" % (
            name, instances.get(name, 0), sum(expected[name].values())))
    lines.append("cells copied %d, shared with an equal cell %d, renamed %d" % (
        merge.copied, merge.shared, len(merge.renamed)))
    lines.append("flat shapes of %s: %d" % (level.name, sum(merged_total.values())))
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
