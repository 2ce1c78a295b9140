# GDS of the top, streamed by KLayout, and the L assembled with the partitions' own GDS
import glob
import os
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

level = "copp_top"
build = f"build/{level}"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
partitions = ("copp_slice", "copp_agg")


def partition_lef(partition):
    # The same choice of views as the flow's, from flow/partition_views_top.tcl
    command = f"source flow/partition_views_top.tcl; puts [lindex [partition_views {partition} slow] 0]"
    return subprocess.run(["tclsh"], input=command, capture_output=True, text=True, check=True).stdout.strip()


# Layer map and LEF
# The technology file names its LEF relative to the flow's folder, so the list is given in full here.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.join(platform, "lef", "fakeregfile_64x64.lef")]
    + [os.path.abspath(partition_lef(partition)) for partition in partitions]
)
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(f"{build}/7_eco.def", options)
top_index = layout.cell(level).cell_index()

# Cells take their contents from the library GDS, and the partitions and the memory stay empty here.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(path)

top_only = db.Layout()
top_only.dbu = layout.dbu
top_only.create_cell(level).copy_tree(layout.cell(level))
top_only.write(f"{build}/7_top.gds")
print(f"assemble: {build}/7_top.gds with the partitions as empty cells")

# Assembly
# Each partition's GDS replaces its empty cell. Its standard cells are the same library's, so they
# overwrite equal cells.
missing = [partition for partition in partitions if not os.path.exists(f"build/{partition}/7_eco.gds")]
assembled = db.Layout()
assembled.dbu = layout.dbu
assembled.create_cell(level).copy_tree(layout.cell(level))
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for partition in partitions:
    if partition not in missing:
        assembled.read(f"build/{partition}/7_eco.gds", merge)
errors = []
for cell in assembled.each_cell():
    if cell.name != level and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is an orphan")
    if cell.is_empty() and not cell.name.startswith("fake") and cell.name not in missing:
        errors.append(f"cell {cell.name} has no layout")
if errors:
    for error in errors:
        print(f"assemble: ERROR {error}")
    sys.exit(1)
assembled.write(f"{build}/7_eco.gds")
if missing:
    print(f"assemble: {build}/7_eco.gds lacks the GDS of {' '.join(missing)}, whose cells stay empty")
else:
    print(f"assemble: {build}/7_eco.gds holds the top and the GDS of {' '.join(partitions)}")

# Picture of the L
view = lay.LayoutView()
view.load_layout(f"{build}/7_eco.gds", True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(f"{build}/7_eco.png", 1600, 800)
print(f"assemble: {build}/7_eco.png")
