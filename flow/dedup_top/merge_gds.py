# dedup_top GDS: the final DEF streamed with the kit's cells and the engine's own GDS
#
# Run as: klayout -zz -rd top_def=DEF -rd engine_gds=GDS -rd out_gds=GDS -r merge_gds.py
#
# Every cell keeps its library name, so a standard cell that the engine
# also uses has one layout only, and so does a via that both levels draw
# alike. A cell of the engine's GDS whose name the top already uses for
# other shapes gets the engine's prefix.

import os
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
platform = os.path.join(flow_home, "platforms", "asap7")
top_name = "dedup_top"
engine_name = "dedup_engine"
empty_allowed = ("fakeram7_256x32", "fakeram_256x128")


# KLayout ends with status 0 on sys.exit(message), so failures print and exit 1.
def fail(message):
    print(f"merge: {message}", file=sys.stderr)
    sys.exit(1)


# technology and LEF views
# The LEF paths are given whole, since the technology file's own paths
# count from the DEF's folder and vias are lost without a warning.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "SL")]
lefs += [os.path.abspath(os.path.join(os.environ.get("ENGINE_VIEWS", "build/dedup_engine/views"), "dedup_engine.lef"))]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(top_def, options)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {top_def}")

# Cells made from LEF are emptied; their layouts come from the GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

kit = pya.Layout()
for tag in ("L", "SL"):
    kit.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))
engine = pya.Layout()
engine.read(engine_gds)
if engine.cell(engine_name) is None:
    fail(f"no cell {engine_name} in {engine_gds}")


def copy_shapes(source_layout, source, target):
    for layer_index in source_layout.layer_indexes():
        info = source_layout.get_info(layer_index)
        target.shapes(layout.layer(info)).insert(source.shapes(layer_index))


# The top's vias are drawn already.
filled = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA")}


copied = {}


def same_shapes(source_layout, source, target):
    """Whether a flat cell of another layout draws exactly what a merged cell does."""
    if source.child_instances() or target.child_instances():
        return False
    layers = set()
    for layer_index in source_layout.layer_indexes():
        info = source_layout.get_info(layer_index)
        layers.add((info.layer, info.datatype))
    for layer_index in layout.layer_indexes():
        if not target.shapes(layer_index).is_empty():
            info = layout.get_info(layer_index)
            layers.add((info.layer, info.datatype))
    for number, datatype in layers:
        ours = pya.Region()
        theirs = pya.Region()
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            if (info.layer, info.datatype) == (number, datatype):
                ours.insert(target.shapes(layer_index))
        for layer_index in source_layout.layer_indexes():
            info = source_layout.get_info(layer_index)
            if (info.layer, info.datatype) == (number, datatype):
                theirs.insert(source.shapes(layer_index))
        if not (ours ^ theirs).is_empty():
            return False
    return True


def target_for(source_layout, child):
    """The merged layout's cell for a child of a copied cell."""
    key = (id(source_layout), child.cell_index())
    if key in copied:
        return copied[key]
    name = child.name
    kit_cell = kit.cell(name)
    target = layout.cell(name)
    if kit_cell is not None:
        # a kit cell stands once, with the kit's layout
        if target is None:
            target = layout.create_cell(name)
        if target.cell_index() not in filled:
            fill(kit, kit_cell, target)
    elif target is not None and same_shapes(source_layout, child, target):
        # the same via drawn by both levels stands once
        pass
    else:
        # any other clash with the top's cells gets the engine's prefix
        if target is not None:
            name = layout.unique_cell_name(f"{engine_name}_{name}")
        target = layout.create_cell(name)
        fill(source_layout, child, target)
    copied[key] = target
    return target


def fill(source_layout, source, target):
    """Copy a cell and its tree by name into the merged layout."""
    copy_shapes(source_layout, source, target)
    filled.add(target.cell_index())
    for instance in source.each_inst():
        child = target_for(source_layout, source_layout.cell(instance.cell_index))
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)


# engine first, then the top's own cells from the kit
fill(engine, engine.cell(engine_name), layout.cell(engine_name))
missing = []
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.cell_index() in filled:
        continue
    kit_cell = kit.cell(cell.name)
    if kit_cell is None:
        missing.append(cell.name)
        continue
    fill(kit, kit_cell, cell)

# checks
for cell in layout.each_cell():
    if cell.is_empty() and cell.name not in empty_allowed and not cell.name.startswith("VIA"):
        if cell.parent_cells() or cell.cell_index() == top.cell_index():
            missing.append(cell.name)
if missing:
    fail(f"no layout for {sorted(set(missing))}")

# only the top's tree is written
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)
merged.write(out_gds)
print(f"merge: wrote {out_gds}, {merged.cells()} cells")
