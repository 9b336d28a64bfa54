# Engine GDS: the final DEF streamed over the kit's cell layouts, with KLayout
#
# Run as: klayout -zz -rd def_file=DEF -rd gds_file=GDS -r merge_gds.py
# The kit ships no layout for the fakeram macros, so they stay empty cells,
# which sign-off reads as black boxes. Any other cell without a layout is
# an error.
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")
black_boxes = re.compile(r"fakeram")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# The technology's own LEF path counts from the DEF's folder, which loses
# the vias when the DEF lies elsewhere, so every LEF is named in full.
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_256x32.lef",
        "fakeram_256x128.lef",
    )
]

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821 (given by -rd)
top_name = "dedup_engine"
top_index = layout.cell(top_name).cell_index()

# cells from the LEF abstracts give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(gds_dir, name))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(layout.cell(top_name))

errors = 0
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
for name in empty:
    if black_boxes.match(name):
        print(f"merge: {name} has no layout in the kit and stays a black box")
    else:
        print(f"merge: ERROR {name} has no layout")
        errors += 1
for cell in merged.each_cell():
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"merge: ERROR orphan cell {cell.name}")
        errors += 1

merged.write(gds_file)  # noqa: F821 (given by -rd)
print(f"merge: {merged.cells()} cells written to {gds_file}")  # noqa: F821
sys.exit(1 if errors else 0)
