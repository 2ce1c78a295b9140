# GDS of a routed partition, streamed by KLayout from the final DEF and the cell libraries
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

level = os.environ["LEVEL"]
build = f"build/{level}"
source = os.environ.get("INPUT", f"{build}/6_final.def")
output = os.environ.get("OUTPUT", f"{build}/6_final.gds")
picture = os.path.splitext(output)[0] + ".png"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macro_masters = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")

# Layer map and LEF from the platform
# The technology file names its LEF relative to the flow's own folder, so the list is given in full here.
# A missing LEF costs the DEF its vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.join(platform, "lef", f"{name}.lef") for name in macro_masters]
)
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(source, options)
top_index = layout.cell(level).cell_index()

# Cell views
# Cells keep their DEF instances and take their contents from the library GDS. Via cells stay as the DEF
# made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(level)
top.copy_tree(layout.cell(level))

# The fake memories have no layout, so they stay empty black boxes.
errors = []
allowed = re.compile(r"^fake(ram|regfile)_")
for cell in final.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != level and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is an orphan")
if errors:
    for error in errors:
        print(f"gds: ERROR {error}")
    sys.exit(1)

final.write(output)
print(f"gds: {output}, {sum(1 for _ in final.each_cell())} cells")

# Picture
view = lay.LayoutView()
view.load_layout(output, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.set_config("text-visible", "false")
view.max_hier()
# Metal from M2 up; the cell outlines and front-end layers would cover the routing.
shown = {20, 30, 40, 50, 25, 35, 45}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(picture, 1200, 1200)
print(f"gds: {picture}")
